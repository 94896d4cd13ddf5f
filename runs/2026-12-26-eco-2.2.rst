ECO of release 2.2: the committed set and the slot start, on release 2.1's layout
=================================================================================

Release 2.2 mends the copy of a committed set (specification,
Configuration): clk_core copied the set when a slot's first RE left the
two-entry input buffer, not when the port accepted it, so a slot whose
first RE was accepted before the COMMIT but waited in the buffer, for an
H-store location behind a stalled decoder or through a rate switch, ran on
the new set. The change is a metal-only engineering change order on
release 2.1's routed layout. The RTL and case changes stand in
``eco/slot_start.patch``, which make applies after ``eco/store_err.patch``
to a copy under build/eco3; rtl/, tb/ and tests/cases/ stay as the lock
holds them. The start is release 2.1's final DEF as make rebuilds it,
build/eco2/final/agusan_slrx.def, sha256
6158c14ff2cec0ff57bd8e2c7589cd04aa8528191079e1cd7a79459bc3495060, the
digest of release 2.1 (release 2.1 record), on release 2.0's DEF
d52bf0a70fc5816782799fa0532dd207a6037b3bd8a09c42cf104657a37b1a2b as
before. The ECO layout's DEF has sha256
65ba02e48e99678e0d9a30f7cb495268da7dc3e768e8c699215777e28308373b.

The change
----------

The input buffer (grid_skid) carries a flag beside each entry. grid_in
flags every RE that the port accepts with take, which is high from the
fourth clk_core edge after the request reaches the synchronizer until the
set is adopted; adopting clears the flag of the entry that becomes the
head. A slot adopts the set only when its first RE's flag is set (claim,
a register loaded with take's next state and the flag's), and a slot
without a set in force is dropped only on claim. expect_first, the symbol
that a slot's first RE is framed against, takes the pending set's first
symbol only when the head of the next cycle will claim it, so a slot that
started before the COMMIT is framed and counted on the set in force, and
the comparison at the slot start still reads a register. The model needs
no change, since it decodes each slot with the set that the generator
gives it.

Edit on spares
--------------

The plan by signatures counted 188 cells of the patched synthesis, which
had rebuilt the slot start's decisions. The edit is written in spare types
in ``eco/slot_start_edit.json`` and carried out by ``flow/eco_edit.py``,
which gained four things for it: a signal may be formed from the words of
registers' D nets (the buffer's load enable is the start net whose word is
set wherever a data register's next state differs from its value), may
name a register's D or QN net, and may be restricted to the copies nearest
the logic that makes them; and 'moves' hands a start register's loads,
except scan inputs, to a node of the edit. Release 2.1's two spare
registers stand for their RTL names in the compare (``--earlier``).

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 3 SDFHx1
     - the head's flag, the second entry's flag, claim (groups g060, g061)
   * - AO22, AOI22, AO22, AOI22, AOI22
     - the entry picked for the head, the head's flag next (kept unless
       the set is adopted, chosen by the load enable), the second entry's
       flag next
   * - NAND2, INV
     - claim from take's next state and the flag's
   * - NAND2, NOR2, AO22, AOI22; NOR2 (2), NAND2, INV
     - the pending set's first symbol for the head after a pop, and for a
       held head
   * - 4 AOI22, 4 AOI22, 4 AO22
     - expect_first's next state after a pop, for a held head, and the
       choice by the load enable
   * - 2 BUF
     - the load enable and its complement, beside their drivers, to the
       new gates

take's two loads (adoption and the start without a set) move to claim's
output. 3 registers and 29 gates are used in groups g050, g051, g060,
g061, g062, g070, g071 and g072, at 0.8 to 21.9 um from their neighbours'
centre. Before anything is written, the edited start is compared with the
patched synthesis register by register and port by port: all 14,542
registers and every output agree. ``flow/eco_spares.py`` takes 95 inputs
off their tie nets, moves 6 start pins (the four expect_first D pins and
take's two loads), creates 29 nets and asserts the instances, masters,
sites and orientations unchanged.

Four drafts were timed before routing with placement parasitics (``make
eco3-timing``), worst setup through the edit at fast SS:

.. list-table::
   :header-rows: 1

   * - Draft
     - Setup, ps
     - Cause
   * - a mux of the two first symbols by claim on the compare
     - -185.7
     - take, claim and the mux ahead of the comparison, into the buffer's
       enable
   * - expect_first's next state from the flag's next state
     - -97.0, -30.0
     - the load enable (arriving at about 1,150 ps) ahead of four gates
   * - the same, split by the load enable
     - -21.8
     - take's heavier load and the claim gate ahead of adoption
   * - claim registered, the enable through a buffer
     - +7.7
     - adoption read from the last copy of a buffer chain
   * - adoption read from the copy nearest its logic
     - +71.2
     -

Nets and route
--------------

69 nets change their connections and are routed again, every other net
held: 29 new nets; 14 tie nets that the used inputs leave; the three used
registers' QN nets; the four old D nets of expect_first, which the change
cuts; take's QN net; and 18 start signal nets that gain an input. The
list, as ``flow/eco_spares.py`` writes it (build/eco3/place/nets.txt)::

    _009239_ _009240_ _009241_ _009242_ _009243_ _009244_ _009245_
    _009246_ _014431_ _014449_ _014450_ _017846_ _017847_ _029234_
    _029235_ _029426_ _039579_ _039580_ _039581_ _039582_ _040182_
    _065066_ eco3_claim_next eco3_claim_next_n eco3_en_buf
    eco3_expect0_hold eco3_expect0_next eco3_expect0_pop
    eco3_expect1_hold eco3_expect1_next eco3_expect1_pop
    eco3_expect2_hold eco3_expect2_next eco3_expect2_pop
    eco3_expect3_hold eco3_expect3_next eco3_expect3_pop eco3_first_hold
    eco3_first_hold_n eco3_first_pop eco3_first_pop_n eco3_fresh_hold
    eco3_head_next eco3_kept_n eco3_nen_buf eco3_open eco3_pick
    eco3_pick_n eco3_requested eco3_requested_n eco3_spare_next
    net152967 net23260 net5545 net9220 spare_g050_lo spare_g051_lo
    spare_g060_hi spare_g060_lo spare_g060_sdfh_1_scan_q spare_g061_hi
    spare_g061_lo spare_g061_sdfh_0_scan_q spare_g061_sdfh_1_scan_q
    spare_g062_hi spare_g062_lo spare_g070_hi spare_g071_lo spare_g072_lo

The route holds every other net as special wiring, the nets of the
start's setup paths within 10 ps at fast SS a track wider (378 paths,
1,838 nets) and an M2 track over each of the 2,503 free spare outputs, as
for release 2.1. The first check found 13 end-of-line violations on 9
nets against held wires; the cleanup routed 4 nets again as ordinary nets
and the second check found none. ``flow/eco_wires.py``: 40 start nets and
29 new nets rerouted, none outside the list, no clock net moved. No fill
changes; the final stage gives the 2,962 free spare cells their
dont_touch again.

Timing
------

The change's own paths on the routed layout and its extracted parasitics
(``make eco3-timing-final``, the flow's timer): setup at least +89.9 ps at
fast SS, +511.9 ps at fast FF and +1,139.6 ps at slow SS; hold at least
+25.9 ps at FF and +70.2 ps at SS. The whole design's worst slack in the
flow's timer is release 2.1's in every scene (fast SS setup +0.3 ps, FF
hold +13.3 ps), fast FF setup 0.2 ps lower (+261.7 ps). Sign-off's figures
are in the release record.

clk_core skew
-------------

check-layout now judges the skew over every clk_core sink, the 26 memory
clock pins included (``flow/clock_report.tcl``, ``flow/check_floorplan.py``,
seen failing on copies of the report with 60.4 ps and with 25 memory
pins). On the ECO layout it is 36.5 ps at SS in both functional modes over
13,719 flops and 26 memory clock pins; the memories arrive +5.2 to +26.0
ps after the flop mean, inside the flops' spread, so the flops alone give
the same figure. Release 2.1's layout gives 36.4 ps with the same spread.

Function and bench
------------------

The patch's cases (the twelve runs are sign-off's limit, so they join
existing runs):

- stall_llr: three slots of 64QAM with DMRS at 0 and 2 and llr_ready low,
  the third slot's first two REs taken and its first DMRS symbol waiting
  for an H-store location, then a QPSK set committed; STATUS read 200 hclk
  cycles later (CFG_PENDING set) and again once the third slot is in, then
  the next slot released and CFG_TAKEN awaited. Then a new set on a slot
  that ends after its first RE behind the same stall, so the next slot's
  grid_first waits as the second buffered RE, and a further set committed
  while the broken slot is completed.
- rate: the same three slots, RATE written once the two REs are taken and
  a QPSK set with DMRS at 1 and 3 committed during the switch.
- stall_grid: a slot that ends after its first RE, with a set committed
  while it is completed with zero REs.

On release 2.1's RTL and the new cases, the three runs fail::

    rate       BENCH FAIL at 49584.185 ns, op 1398: beat 3009 differs: count 8 last 0, expected count 24 last 0
    stall_llr  BENCH FAIL at 66391.252 ns, op 2158: beat 5110 differs: count 8 last 0, expected count 24 last 0
    stall_grid BENCH FAIL at 34700.124 ns, op 753: beat 3392 differs: count 8 last 0, expected count 16 last 0

(the third slot leaves as QPSK; in stall_grid the slot opened by the early
grid_first takes the later set). On the patched RTL all twelve runs pass.
Four hand-made faults of the new logic are each caught: no clear of the
flag on the path from the second entry to the head (stall_llr) or from the
port to the head (stall_grid), expect_first without the flag (rate: the
third slot is framed against DMRS 1 and dropped), claim without the flag
(stall_grid, stall_llr). Sign-off on the patched RTL and bench (``make
eco3-function``): coverage 99.25% of lines and 97.98% of branches,
mutants 28 of 30 and 18 of 20 with the same four survivors as before
(gridbuf_out, rate_seq, twice doppler_corr); the draw put no mutant into
the new logic. A second draw (``signoff run ... --only mutants --seed 2``,
run mutants-2.2-seed2) passed with 27 of 30 and 17 of 20 and the six
survivors of release 2.1's second draw (doppler_corr, clk_mux, grid_skid's
count reset value, grid_in's grid_last test in the framing toggle,
dmrs_smooth, llr_out); none lies in the new logic, and none is caught by
the new cases either.

Failures on the way
-------------------

- The edit's first compare failed at release 2.1's registers, whose spares
  keep their spare names in the layout (``--earlier``).
- The four drafts above, before routing.
- A first version of the cases had the second set differ from the first in
  the modulation only, so a fault that frames the waiting slot against the
  pending set passed; the rate case's set now starts at another symbol.
