ECO of release 2.3: a commit that hresetn drops, on release 2.2's layout
========================================================================

Release 2.3 mends the mark that release 2.2 puts on each RE that the port
accepts while clk_core sees a commit request (specification,
Configuration; interface specification, Requests that meet and Resets).
The mark was cleared only when a slot adopted the set, so when hresetn
dropped the request while a marked first RE waited in the input buffer,
the mark outlived it, and the slot claimed the next COMMIT, which came
after the slot had started. The change is a metal-only engineering change
order on release 2.2's routed layout. The RTL and case changes stand in
``eco/hresetn_commit.patch``, which make applies after
``eco/store_err.patch`` and ``eco/slot_start.patch`` to a copy under
build/eco4; rtl/, tb/ and tests/cases/ stay as the lock holds them. The
start is release 2.2's final DEF as make rebuilds it,
build/eco3/final/agusan_slrx.def, sha256
65ba02e48e99678e0d9a30f7cb495268da7dc3e768e8c699215777e28308373b, the
digest of release 2.2 (release 2.2 record).

The change
----------

The input buffer's two flags (the head's and the second entry's) clear in
any cycle with take low. take is high from the fourth clk_core edge after
the request reaches the synchronizer until the set is adopted or the
request falls, and only while it is high are accepted REs flagged, so a
flag now lives only as long as the request that set it: a slot claims a
set only with the request that clk_core had seen on the edge that accepted
its first RE. In the RTL, grid_skid gains the input flag_keep, tied to
take, and ANDs both flags' next states with it. claim, adoption and
expect_first read the flags as before. The model needs no change.

Edit on spares
--------------

``eco/hresetn_commit_edit.json``, carried out by ``flow/eco_edit.py``,
which now lets a recipe name an earlier ECO's registers by their RTL names
(release 2.2's flag registers stand on spares g060 and g061):

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Function
   * - INVx2
     - spare_g060_inv_0
     - the head flag's old next state (release 2.2's eco3_head_next), inverted
   * - NOR2x1
     - spare_g061_nor2_0
     - with take's QN: the head flag's D
   * - INVx2
     - spare_g071_inv_0
     - the second entry flag's old next state (eco3_spare_next), inverted
   * - NOR2x1
     - spare_g060_nor2_2
     - with take's QN: the second entry flag's D

The old next state still feeds claim's next state, so claim, adoption and
expect_first keep their release 2.2 paths. The edited start equals the
patched synthesis at all 14,542 registers and every output before
anything is written. ``flow/eco_spares.py``: 4 spares used, 6 inputs
taken off their ties, 2 register pins rewired, 4 nets created, base layers
unchanged (251,894 instances).

Timing before routing through the four gates, with placement parasitics
(``make eco4-timing``): setup +49.2 ps at fast SS, hold +63.5 ps at FF.

Nets and route
--------------

10 nets are routed again, every other net held: the 4 new nets, take's QN
net (_014431_), which gains two inputs, release 2.2's two next-state nets
(eco3_head_next, eco3_spare_next), which now feed an inverter instead of
a D pin, and the three tie nets (spare_g060_hi, spare_g061_hi,
spare_g071_hi) that the used inputs leave. The route holds the nets of
the start's setup paths within 10 ps at fast SS a track wider (383 paths,
1,861 nets) and an M2 track over each of the 2,499 free spare outputs.
The first check found 4 end-of-line violations on 2 nets against held
wires; the cleanup routed 1 net again and the second check found none.
``flow/eco_wires.py``: 6 start nets and 4 new nets rerouted, none outside
the list, no clock net moved. No fill changes; the final stage gives the
2,958 free spare cells their dont_touch again.

Timing after routing
--------------------

On the routed layout and its extracted parasitics (``make
eco4-timing-final``, the flow's timer), the paths through every used
spare (the three changes): setup at least +63.3 ps at fast SS (release
2.2: +89.9), +502.4 ps at fast FF and +1,113.0 ps at slow SS; hold at
least +26.0 ps at FF and +70.4 ps at SS. The whole design's worst slack in
the flow's timer is release 2.2's in every scene (fast SS setup +0.3 ps,
fast FF +261.7 ps, FF hold +13.3 ps). Sign-off's figures are in the
release record.

Function and bench
------------------

Two cases join stall_llr, since sign-off takes twelve runs:

- Two slots of one 64QAM set (10 RBs, DMRS 0 and 2) go in with llr_ready
  low; the same set is committed again; a third slot's first two REs are
  taken, after that COMMIT, before its first DMRS symbol waits for an H
  store location; hresetn is asserted for 150 ns; a QPSK set is committed;
  200 hclk cycles later and again once the third slot is in, STATUS must
  read CFG_PENDING set; then the next slot is released and CFG_TAKEN
  awaited. The third slot's LLRs are checked against the 64QAM set.
- The same, but the slot after the two ends after its first RE, which
  waits for an H store location; the same set is committed, and only then
  is the next slot's grid_first offered and taken as the second buffered
  RE; hresetn and the QPSK set follow as before. The slot opened by the
  early grid_first must run on the 64QAM set.

On release 2.2's RTL with the new cases (the simulator, seed 1)::

    stall_llr  BENCH FAIL at 80317.108 ns, op 2566: beat 5734 differs: count 8 last 0, expected count 24 last 0

(the third slot leaves as QPSK; the run ends on the watchdog). On the
patched RTL all twelve runs pass (sign-off's bench in ``make
eco4-function``). Each flag clear
taken out alone is caught: without the head's, as on release 2.2; without
the second entry's, by the second case::

    stall_llr  BENCH FAIL at 90807.196 ns, op 3169: beat 5934 differs: count 8 last 0, expected count 24 last 0

Sign-off on the patched RTL and bench (``make eco4-function``): coverage
99.25% of lines (1,865 of 1,879) and 97.97% of branches (967 of 987),
mutants 28 of 30 and 18 of 20 with the same four survivors (gridbuf_out,
rate_seq, twice doppler_corr). One mutant fell on the head flag's new
register statement (out_flag stuck at 1) and was caught (stall_grid). A
second draw (``signoff run signoff/agusan_slrx_eco4.toml --only mutants
--seed 2``, run mutants-2.3-seed2) passed with 27 of 30 and 17 of 20 and
the six survivors of releases 2.1's and 2.2's second draws (doppler_corr,
clk_mux, grid_skid's count reset value, grid_in's grid_last test in the
framing toggle, dmrs_smooth, llr_out); none lies in the new logic.

Failures on the way
-------------------

- A first version of the new case's third slot, with a new set calibrated
  again, had 91% of its LLRs at the limit, which the generator refuses;
  the set takes a fixed LLR_SHIFT of 0 and is committed unchanged.
- A first version had only the first case, and the second entry's clear
  could be taken out without a failure; the second case catches it.
- The second case's QPSK set at the first set's SNR had every LLR at the
  limit; it takes an SNR of 12 dB and a weight table of its own.
