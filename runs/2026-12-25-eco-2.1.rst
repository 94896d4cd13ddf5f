ECO of release 2.1: STORE_ERR on release 2.0's spares
=====================================================

Release 2.1 adds STATUS[8] STORE_ERR and IRQ_EN[8] (specification, Store
errors) as a metal-only engineering change order on release 2.0's routed
layout. The RTL, model, generator, cases and bench changes stand in
``eco/store_err.patch``, which make applies to a copy under build/eco2;
rtl/, tb/ and tests/cases/ stay as the lock holds them. The start is
release 2.0's final DEF as make rebuilds it, build/final/agusan_slrx.def,
sha256 d52bf0a70fc5816782799fa0532dd207a6037b3bd8a09c42cf104657a37b1a2b,
the digest of the clean clone of 4bdfdb7 that made release 2.0
(release 2.0 record).

Plan
----

The patched synthesis is compared with the start layout by simulated
signatures, as for release 1.3 (65,536 random cycles a net; registers,
latches, clock gates, macro outputs and ports keyed by name; the 116
groups' spare registers are left out of the comparison). Two registers
are new (u_ahb/store_err_flag and u_ahb/irq_en[8]) and two change their next
state (u_ahb/ahb_irq and u_ahb/ahb_hrdata[8]). The first plan counted 98
cells: a word that is almost always 0 or 1 (an address decode) was never
matched, so every decode in the fan-in was counted as new. Such words are
now matched where every input pattern of the union of both cones' sources
agrees (at most 20 sources, else built), which leaves 39 cells of the
patched synthesis:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - DFFHQNx1
     - 2
   * - NAND2xp33, NOR2xp33, AOI22xp33, OAI22xp33, AOI21xp33, OAI21xp33,
       INVxp33, AND2x2
     - 4, 3, 2, 3, 2, 2, 1, 1
   * - AOI31xp33, NAND3xp33, NOR3xp33, NAND4xp25, NOR4xp25, OR4x1, AND5x1
     - 3, 1, 1, 1, 1, 1, 1
   * - AO21x1, A2O1A1Ixp33, AOI211xp5, AOI221xp5, AOI321xp33, AOI322xp5,
       OAI211xp5, OAI221xp5, OAI311xp33, OAI322xp33
     - 1 each

Copied as release 1.3's plan copied them, they gave 34 cells with 4 branch
buffers, most of them functions that no spare group holds (AND5, AOI321,
AOI322, OAI322, NOR4): the synthesis had rebuilt read data bit 8's whole
read multiplexer and ahb_irq's whole OR of nine enabled bits.

Mapping onto spares
-------------------

The edit is written in spare types only, in ``eco/store_err_edit.json``,
and ``flow/eco_edit.py`` carries it out. Each start signal that it reads is
named by its function over registers and ports and found by query: the
start nets whose words equal the function's under two independent seeds.
The old next states of ahb_irq and read data bit 8 are kept as they are and
ORed with the new terms, which pass the synchronized bus reset (the reset
of the AHB slave is the synchronizer's output or hresetn itself in test
mode; the first recipe used the synchronizer alone and the compare below
failed at the four registers). The spare registers take the RTL's next
state at D, so QN carries the complement and no net is renamed.

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 2 SDFHx1
     - store_err_flag, irq_en[8] (group g063, hclk leaf, their chain
       places kept)
   * - NAND2, NOR2 (2), AO22, AOI22, INV
     - the set: a word store refused with core_ready low (request,
       default phase, word store, size and alignment), or a store that
       waits in P_STORE or in P_STORE_REQ without the acknowledge while
       core_ready is low
   * - NAND2, INV, NOR2, AO22
     - the flag's next state: set, or hold unless a STATUS write of 1,
       under the bus reset
   * - NOR2 (2), INV, AO22
     - IRQ_EN[8]'s next state under the bus reset
   * - NOR2, AO22
     - ahb_irq: the old next state, or STORE_ERR and IRQ_EN[8] under the
       bus reset
   * - OAI22, NAND2, INV, AO22
     - read data bit 8: the old next state, or STORE_ERR at STATUS and
       IRQ_EN[8] at IRQ_EN in a read under the bus reset

Registers are taken only in the four groups on hclk, and gates in the same
groups, the nearest to each cell's drivers and loads first, with two
exceptions. In the first ECO layout sign-off's slew check failed at two
start nets that the edit had lengthened: the size decode (_023574_, a
NAND3xp33 67 um from its new load in g074: 0.394 ns at SS) and the STATUS
write (_057850_, a NOR2xp33 whose new branch to g063 took it to 0.324 ns),
against 0.32 ns. The two gates that read them now stand beside their
drivers in the nearest groups of any clock (g106 and g062), and carry the
signal on from a spare output. 2 registers and 20 gates are used: g052 (2),
g062 (1), g063 (11), g074 (7) and g106 (1). Before anything is written,
the edited start is compared with the patched synthesis register by register and port by port: all
14,539 registers and every output agree. ``flow/eco_spares.py`` then makes
the connections on the start DEF: 52 inputs leave their tie nets, two
register D pins move to new nets, 20 nets are created, and the instances,
masters, sites and orientations are asserted unchanged.

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Distance from its neighbours' centre, um
   * - store_err_flag, irq_en[8]
     - spare_g063_sdfh_1, spare_g063_sdfh_0
     - 1.4, 1.7
   * - request_phase_n, request_wait, store_wait, store_end_n, flag_set
     - spare_g074 nand2_1, nor2_0, ao22_1, aoi22_1, nor2_1
     - 43.0, 6.8, 22.3, 38.9, 13.0
   * - good_size
     - spare_g106_inv_1 (beside its driver)
     - 3.1
   * - flag_clear_n, flag_clear, flag_hold, flag_next
     - spare_g062_nand2_2 (beside its driver), spare_g063 inv_0, nor2_1,
       ao22_1
     - 6.1, 17.7, 1.4, 2.9
   * - enable_write, enable_write_n, enable_mux_n, enable_next
     - spare_g063 nor2_0, inv_1, ao22_0, nor2_2
     - 10.7, 1.7, 6.0, 5.5
   * - flag_enabled, irq_new
     - spare_g052 nor2_0, ao22_1
     - 10.2, 26.0
   * - rdata8_bit, read_run_n, read_run, rdata8_new
     - spare_g063_oai22_0, spare_g074 nand2_0, inv_0, ao22_0
     - 11.9, 11.0, 2.0, 16.0

The long reaches (request_phase_n 43 um, store_end_n 39 um) follow the
start drivers of the phase bits and the size decode, which stand 30 to 50
um north of the hclk groups beside the bus's address-phase logic; on
hclk's 2,500 ps they cost little (timing below), and sign-off's slew check
passes on every net of the change.

Nets
----

51 nets change their connections and are routed again; every other net is
held: the 20 new nets; the tie nets that the used inputs leave
(spare_g052_hi, spare_g052_lo, spare_g062_lo, spare_g063_hi,
spare_g063_lo, spare_g074_hi, spare_g074_lo, spare_g106_hi);
the used registers' QN nets (spare_g063_sdfh_0_scan_q,
spare_g063_sdfh_1_scan_q), which gain loads beside the scan link; the old D
nets of ahb_irq and read data bit 8 (_046530_, _082506_), which the change
cuts; and 19 start signal nets that gain an input (the bus reset, its
complement, the phase bits, the synchronized core_ready and store
acknowledge, the store and size decodes, the STATUS write, hwdata[8] and its
complement, the IRQ_EN decode, the read phase). Sign-off's nets_rerouted
target is at most 51. The list, as flow/eco_spares.py writes it
(build/eco2/place/nets.txt)::

    _014061_ _022994_ _023499_ _023507_ _023574_ _031777_ _031782_
    _045429_ _046530_ _057792_ _057794_ _057850_ _082506_
    eco2_enable_mux_n eco2_enable_next eco2_enable_write
    eco2_enable_write_n eco2_flag_clear eco2_flag_clear_n
    eco2_flag_enabled eco2_flag_hold eco2_flag_next eco2_flag_set
    eco2_good_size eco2_irq_new eco2_rdata8_bit eco2_rdata8_new
    eco2_read_run eco2_read_run_n eco2_request_phase_n eco2_request_wait
    eco2_store_end_n eco2_store_wait net1180 net1257 net12895 net1301
    net1305 net15233 net20053 net23924 spare_g052_hi spare_g052_lo
    spare_g062_lo spare_g063_hi spare_g063_lo spare_g063_sdfh_0_scan_q
    spare_g063_sdfh_1_scan_q spare_g074_hi spare_g074_lo spare_g106_hi

Route
-----

As for release 1.3, the changed nets are routed with every other net held
as special wiring and spliced back, the trunk held a track wider from M4
up. Two further holds came from this change:

- The first route put new wires beside a lane[0] multiplier path and, in
  a second try, beside the launch leaf of another (+0.2 fF on _105649_,
  +0.34 fF on clknet_leaf_3__017490_), and the flow's fast SS setup went
  from +0.26 to -0.07, then -0.01 ps. The nets of the start's setup paths
  within 10 ps at fast SS and both registers' clock leaves (378 paths,
  1,850 nets, ``flow/eco_critical.tcl``) are now held a track wider from M2
  up: +0.27 ps.
- The first ECO layout covered 15 M2 landings of free spare outputs with
  the rerouted tie nets and two new nets (found by the spare check). The
  route and its cleanup now hold one M2 track over every free spare output,
  as the start's route did (``flow/eco_landings.tcl``).

The router left 2 end-of-line violations against held wires on 2 nets;
the cleanup routed them again as ordinary nets, and the next check found
none. ``flow/eco_wires.py``: 31 start nets and 20 new nets rerouted, none
outside the list, no clock net moved. No fill changes; the final
stage reads the routed DEF with the start's fill and gives the 2,994 free
spare cells their dont_touch again (a DEF holds none).

Timing before routing
---------------------

``make eco2-timing`` times the applied netlist with placement parasitics,
one corner a session, hold at FF first. Paths through the 22 used spares:

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold, ps
     - Setup, ps
   * - fast, slow FF
     - +42.3
     - +907.3
   * - shift FF
     - +42.3
     - +4,383.3
   * - fast, slow SS
     - +102.9
     - +610.7
   * - shift SS
     - +102.9
     - +4,084.1

No loop needed a spare buffer. (The session's whole-design figures come
from placement parasitics on every net and are not comparable with the
routed ones.)

Sign-off of the ECO layout
--------------------------

``make signoff`` on a clean clone of c05a439 (run signoff-c05a439, release
record) rebuilt the start with the digest above, ran the ECO and signed
its layout off with ``signoff/agusan_slrx_eco2.toml``: SIGNOFF PASS, 29
checks. The frozen check's lines::

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    frozen base_layers pass 0 changes
    frozen clock_tree pass 0 changes

with cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0 and
nets_rerouted 51 (goal at most 51). Slack by mode and corner, release 2.0's
layout against the ECO layout (sign-off, ps; TNS 0 in both):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, before
     - Setup SS / TT / FF, after
     - Hold SS / TT / FF, before and after
   * - fast
     - +6.7 / +212.0 / +279.9
     - +6.7 / +210.8 / +280.6
     - +27.2 / +21.0 / +8.9
   * - slow, shift
     - +346.9 / +381.5 / +399.5
     - +346.9 / +381.5 / +399.5
     - +27.2 / +21.0 / +8.9

The worst setup and hold path of each mode at SS and FF is release 2.0's
(release record, Worst paths). The change's own paths on the routed
layout and its extracted parasitics (``make eco2-timing-final``, the flow's
timer): hold at least +44.3 ps at FF and +106.1 ps at SS (the used
registers' scan link), setup at least +655.1 ps at SS and +943.5 ps at FF
in the functional modes.

Function and bench
------------------

The patch's bench part ends the reset_core run with the STORE_ERR checks,
since sign-off allows twelve runs: refused stores during a core reset
(WGT_HI and TAP_DATA3 words, each setting the flag, with ahb_irq following
IRQ_EN[8]), a halfword, a byte and an unaligned store and two reads that
leave it clear, a STATUS write of 1 that clears it and one whose data phase
meets a refused store's address phase (it stays set), stores dropped while
they wait (rst_n asserted one cycle and zero cycles after the address
phase), a store in the last cycle of a core reset (ERROR, set) and one in
the first cycle after it (OKAY, not set, WGT_ADDR steps), the flag and
IRQ_EN[8] through rst_n alone and cleared by hresetn (ahb_irq low while it
is asserted), a weight load after the reset that the next slot's LLRs
match bit for bit, and a last slot that reads every word the refused stores
aimed at. The bench places a transfer at an exact cycle around the core
release from its own clocks: the core reset leaves its synchronizer at the
second clk_fast edge after rst_n rises and core_ready at the second hclk
edge after that; the release is timed so that edge stays 0.25 ns from
every hclk edge, and the response confirms the placement. A first version
of the bench was refused by sign-off's design check, for a thirteenth run
and for reaching into the slave's synchronizer.

On release 2.0's final netlist the reset_core run fails with 26 misses,
the first three::

    BENCH FAIL at 14559.450 ns, op 686: read of 0x00c gave 0x00000000, expected 0x00000100 under mask 0xffffffff
    BENCH FAIL at 21664.450 ns, op 1038: read of 0x008 gave 0x00000002, expected 0x00000100 under mask 0x00000140
    BENCH FAIL at 21675.600 ns, op 1039: ahb_irq is 0, expected 1

On the patched RTL every run passes, and on the ECO's netlist the
four-state runs pass with reset_core among them (make eco2-netsim: 0
faults). Sign-off on the patched RTL and bench (make eco2-function):
coverage 99.25% of lines and 97.87% of branches, mutants 28 of 30 and 18 of
20, with the same four survivors as before (gridbuf_out, rate_seq, twice
doppler_corr). The draw put no mutant into the new logic, so no survivor of
it needed a better test; twelve hand-made faults of the new logic in
ahb_slave.sv were each caught by the reset_core run: the clear winning over
the set, the set without the wait term or without the P_STORE term, without
the size or the alignment test, with core_ready a cycle late or early, for
WGT_HI only, an 8-bit IRQ_EN, a flag cleared by the core reset, an
interrupt without the enable, and a store made in the last reset cycle.
A second draw (``--seed 2``) also passed, 27 of 30 and 17 of 20, and
caught its one mutant of the change (IRQ_EN's write enable); its six
survivors lie outside the change (doppler_corr, clk_mux, grid_skid,
grid_in, dmrs_smooth and llr_out) and are listed with the first draw's four
as open bench weaknesses, without a better test yet.

Failures on the way
-------------------

- The first plan counted 98 cells, every rare decode among them (Plan).
- Copying the 39-cell plan gave functions that no spare holds; the edit
  was rewritten in spare types (Mapping onto spares).
- The recipe's first bus reset was the synchronizer's output alone; the
  edit's compare failed at the four registers (and at the scan outputs,
  which the spares feed and the patched synthesis lacks, and which the
  compare now leaves out as the plan does).
- The first timing session of the edited netlist was started with OpenROAD
  instead of the flow's tool and stopped at the constraints; the stage runs
  the flow's tool.
- Route: the coupling to a lane path and to a launch leaf, and the 15
  covered landings (Route).
- Sign-off's slew check on the first ECO layout: the size decode and the
  STATUS write (Mapping onto spares).
- Sign-off's design check on the first bench: 13 runs and a reach into the
  design (Function and bench); the power and IR checks, which build the
  same bench, stopped with it.

Still listed from this change: the reset sweep crosses the window in which
clk_core has written a word whose acknowledge has not reached hclk, and
does not compare STORE_ERR with the response there (the specification
says the flag is set); a set and a clear in the same cycle is reachable
only for a store refused at its address phase, since a waiting store holds
the bus, and the bench covers that case alone; the timed mode-switch run
does not use the cycle placement, so its 0.25 ns guard has not met the
layout's clock delays.
