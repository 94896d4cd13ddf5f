Agusan-SLRX design review
=========================

The plan was reviewed before design work against the requirements alone.
Each finding was worked through with numbers, and the plan was changed for
it. Findings R1 to R13 come from the first review, S1 to S5 from a second
reading of the plan, H1 from the reference model's store bookkeeping
during verification, V1 from the reset sweep after the release of
version 1.0, E1 to E5 from the review of the plan for the class
override, the engineering change order of release 1.3, P1 to P6 from the
review of the spare plan of release 2.0, F1 to F5 from the review of a
faster speed grade, which was not built, and T1 to T4 from the review of
release 2.1's store-error flag, a change made on the spares in metal only,
C1 and C2 from two faults found in release 2.1 and mended in release
2.2, and C3 from a fault found in release 2.2 and mended in release 2.3.
The last column names the test or
run that covers each one. Runs are those of the top-level testbench
(``+test=NAME``) unless another script is named.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - The kit models of fakeram_256x128 and fakeram_256x64 OR a write
       into the old word, so a grid-buffer word written twice reads the OR
       of both, and the second span of any run is wrong.
     - One project model for all three macros (plain write, read data
       unknown after a cycle with ce_in low), used in every simulation and
       as the macros' sign-off model.
     - workload (second slot bit-exact)
   * - R2
     - serious
     - At 106 RBs the last smoother outputs all need the last despread
       point, so a correlator fed by the smoother ends 16 to 18 cycles
       late and latency reaches 44 to 46 cycles.
     - The correlation takes despread points against the previous
       symbol's stored smoothed estimate, so the smoother is off the
       serial path (28 cycles planned).
     - workload (FIGURE latency_cycles), goal bench_max_latency_cycles
   * - R3
     - serious
     - One lane at QPSK needs 8 REs for a full beat, so the first beat
       leaves 37 to 38 cycles after the DMRS symbol.
     - A span's first beat carries only its first two REs.
     - mods (QPSK latency); the signed-off build has one lane
   * - R4
     - serious
     - DMRS at 1, 6, 11: the next slot's first DMRS symbol is written into
       the group that the tracker reads for a cross-slot correlation.
     - The H store is addressed by a DMRS counter modulo 4 across slots,
       and the first DMRS symbol of a slot is not correlated.
     - mods (two 1, 6, 11 slots, then 1, 4, 7, 10); the H store's
       one-access-per-macro assertion
   * - R5
     - serious
     - Pattern 1, 4, 7, 10 with llr_ready low for a span: the next class
       overwrites the single broadcast register before the held pairs are
       interpolated.
     - Two weight sets per lane, selected by a span bit that travels with
       every pair.
     - stall_llr
   * - R6
     - serious
     - hresetn alone in SLOW resets the rate register and moves clk_core
       to 1,050 MHz in mid-symbol.
     - The rate register resets only with both resets asserted, and the
       datapath uses a configuration copy taken at slot start.
     - reset_bus (hresetn alone in SLOW mid-span, LLRs bit-exact)
   * - R7
     - serious
     - rst_n alone stops clk_core, so synchronously reset flops never
       clear, the handshakes freeze high and an AHB access hangs.
     - clk_core keeps running; grid_ready and llr_valid are gated by the
       asynchronously asserted core reset; AHB stores answer ERROR during
       the core reset.
     - reset_core (rst_n alone mid-span, handshakes checked every
       cycle, transfer in the first cycle after release)
   * - R8
     - serious
     - After rst_n the first DMRS symbol is correlated against an H-store
       word never written, and the unknown class corrupts the weight
       memories through the kit model.
     - A valid bit cleared by rst_n; the first correlation after reset
       loads the recursive state; state and class are reset control
       registers.
     - four-state netlist simulation (no control output unknown after
       reset); gatesim from random starts
   * - R9
     - serious
     - About 45 multipliers per lane and 32 in the smoother give about
       105,000 cells at two lanes against 85,000.
     - Size rebased to about 96,000; the first synthesis sets N_LANES
       nearest 85,000, under about 110,000.
     - first synthesis cell count by unit, in runs/
   * - R10
     - serious
     - Insertion through the mux and test mux over the die is about
       400 ps with LVT clock buffers, against 380 ps.
     - SLVT clock buffers, the mux at the die centre, a trunk on M5 to
       M7.
     - own insertion and skew script, both modes, from the first clock
       tree on; on the final layout's extraction 25.2 ps of skew and
       351.2 ps (FAST) and 341.5 ps (SLOW) of insertion (make
       check-layout, commit a643f4e)
   * - R11
     - minor
     - The drop was planned at the typical corner (21 mV at 0.70 V); the
       targets' corner is SS at 0.63 V, where 3% is 18.9 mV.
     - The drop is analysed at SS.
     - signoff ir: 1.22% on VDD and on VSS at SS on the routed layout of
       commit a643f4e
   * - R12
     - minor
     - A weight or tap word comes from several 32-bit writes, so a
       datapath read between them sees a torn word.
     - A holding register collects the word and writes it in one cycle.
     - ahb (table 1 and taps loaded while table 0's slot drains)
   * - R13
     - minor
     - The sequencer waited for idle before holding grid_ready, leaving
       cycles in which REs still entered.
     - Hold first, then wait for idle in clk_core, then switch.
     - rate and rate_open (grid_valid high across the request; in rate,
       also a request while the next slot's first DMRS RE waits for its
       H-store location)
   * - S1
     - serious
     - A rate request that meets an open slot: part of a DMRS symbol is
       taken before the hold, the rest can never enter, the datapath never
       idles and the sequencer waits for ever.
     - The hold applies in clk_core only at a slot boundary, so the open
       slot is received and drained first.
     - rate_open (request as a slot opens and during data symbol 2),
       rate (request while a slot drains)
   * - S2
     - serious
     - Mask 1, 4, 7, 10 under back-pressure: a set counted free while no
       pair of its waiting span was in flight gets the extrapolation
       weights of the next span.
     - A set is in use from its write until the last pair of its span has
       passed interpolation; the tracker waits for it.
     - stall_llr (llr_ready low from symbol 5 until the grid backs up;
       classes 4, 0, 7)
   * - S3
     - serious
     - rst_n alone in mid-slot: the rest of the slot has no opening
       estimate, so the span either never drains or uses a stale one.
     - After rst_n the core drops REs until a committed configuration is
       taken at a slot start, and sends no LLRs for the dropped part.
     - reset_core (rst_n alone in symbol 8, commit again, next slot
       bit-exact)
   * - S4
     - serious
     - Software rewrites the c_init registers while a slot runs, and the
       copy at slot start mixes two slots' values, or a value never
       written.
     - COMMIT freezes the whole set in hclk until clk_core has taken it
       by handshake at a slot start; configuration writes while pending
       get ERROR.
     - ahb (two CINIT writes and a commit in mid-slot; later writes and
       a second commit get ERROR)
   * - S5
     - serious
     - Both resets asserted in SLOW set the fast enable at once and
       bypass the interlock, so clk_core can pulse for 50 ps.
     - Only the rate register resets; the mux flops have no reset and
       hand over through the interlock. The reset length covers the
       handover.
     - tests/units (clock and rate benches: phase monitor at 476 ps,
       both resets in SLOW); reset_both; mode-switch netlist simulation
   * - H1
     - serious
     - A 106-RB slot, then 10-RB slots, with the decoder stalled: the
       short symbols complete behind the per-word write interlock, so a
       later DMRS symbol overwrites an H-store location that a queued span
       still reads (first bad beat 1594), and the tracker's fetch queue
       overflows.
     - A DMRS symbol waits at its first RE while a queued or draining span
       reads the location it would write.
     - stall_llr (the same slot sequence)
   * - V1
     - serious
     - hresetn alone, asserted in the first cycles of a weight or tap
       store, clears the bus-side store registers while clk_core, which
       has already seen the request, writes them: word 0 of weight memory
       0 becomes zero and the next slot's LLRs are wrong.
     - The store word is copied into its own register before the request,
       and hresetn does not clear it, so clk_core writes the word that was
       stored whatever the bus reset does.
     - reset sweep (make resets on the RTL, make resets-final on the final
       netlist: pulses in every cycle of the weight and tap store
       handshakes)
   * - E1
     - serious
     - Routing the ECO's nets with the plain router also rips up neighbours
       and clock trunk wiring. Insertion has 4.6 ps left (375.4 of 380 ps)
       and the shortest phase has none, so a moved trunk segment can break
       either.
     - Only the ECO's nets are routed, with every other net held as special
       wiring, and their wires are spliced into the layout. Each new
       register's leaf is chosen from the start layout's timing of every
       clock leaf, never the latest or one with the shortest phase.
     - release 1.3's ECO route (flow/eco_wires.py: wire comparison with
       the start layout, which fails on any moved clock net but a leaf that
       gained a register); its layout and clock duty checks against
       release 1.2's figures
   * - E2
     - medium
     - New cells replace fill and the fill is listed under the frozen
       check's exceptions, but the check does not count fill, so those
       names match nothing and the release run fails.
     - No fill under the exceptions, only the added registers.
     - frozen check of the ECO's sign-off configuration
   * - E3
     - medium
     - The repair after the ECO resizes a start cell and legalization
       moves it, so cells_moved becomes 1 or more against its goal of 0.
     - Repair only with added buffers and sizing in place, start cells
       held in place; a start cell that must change is listed with its
       reason. The ECO layout met timing without repair.
     - goals cells_moved and cells_removed of the ECO's sign-off
   * - E4
     - medium
     - A new FORCE or CLASS register placed beside the weight memories
       joins the nearest leaf, a memory's gated clock, so it misses the
       load at the span's start and holds a stale value.
     - New registers join only leaves whose path to the clock root has no
       clock gate.
     - equivalence of release 1.3's netlist with the patched RTL; the
       forced-class slots of patterns and ahb on its final netlist (from
       release 2.0, make equiv and make netsim-final)
   * - E5
     - medium
     - CI ran coverage and mutants only on the frozen RTL, which has no
       override, so a weakened ECO bench would land with a surviving mutant
       on the class select.
     - CI runs the ECO configuration with lock, design, bench, coverage and
       mutants; the frozen configuration's function run leaves coverage and
       mutants out, since its RTL and bench are locked.
     - release 1.3's CI; from release 2.0 the override is part of the RTL
       and make ci runs the one configuration with all five checks
   * - P1
     - serious
     - Release 1.3 had no spare cells, so its fix of 16 registers, 145 gates
       and 52 branch buffers needed new base layers. A change of a third of
       that (5 registers, 48 gates, 17 buffers) must find its cells within
       reach of its loads.
     - Groups of 2 registers, 16 gates and 6 BUFx4f on a 16 um grid over
       the standard-cell band, so that four neighbouring groups hold 8
       registers, 64 gates and 24 buffers. The count follows from the grid.
     - make check-spares (count, cell mix, spacing and reach)
   * - P2
     - medium
     - Spares of the smallest size failed the slew check in release 1.3's
       ECO, whose cells had to drive loads up to 5.1 um away and branch
       nets of several loads.
     - Every spare gate at unit strength, buffers at BUFx4f, all RVT, so
       that the leakage stage leaves them alone.
     - make check-spares (cell mix); sign-off electrical
   * - P3
     - serious
     - A spare output has no net, so the router runs M2 over it, and a
       metal-only change that holds the other wires cannot reach it.
     - One M2 track is held over the middle of every open spare output
       during routing, long enough for a via landing of minimum length.
     - make check-spares (pin access of every spare pin on the routed
       layout)
   * - P4
     - medium
     - A spare register set dont_touch at insertion stops the scan stitch
       and the tree builder, which cannot connect pins of a dont_touch
       instance; a register with a tied clock is an unclocked endpoint.
     - Gates and ties are dont_touch at insertion; registers join their
       domain's ungated clock net and the scan chains, and are set
       dont_touch after the tree.
     - make check-spares (dont_touch, clock leaf, chain); make check-scan;
       sign-off clocks
   * - P5
     - medium
     - About 230 more sinks on clk_core rebuild the tree, which can move
       insertion (375.4 of 380 ps in release 1.3) and the shortest phases
       at the registers (469.72 ps at SS, 472.44 ps at FF), for which the
       476 ps target is already missed.
     - Spare registers sit at grid points inside the logic, on ungated
       leaves; insertion is read at the first tree, the phases on the
       final layout must stay within 0.5 ps of release 1.3's and the mux
       output within 0.1 ps.
     - make clock (first tree); make clock-duty; make check-layout
   * - P6
     - low
     - A metal-only change that renames a spare, or keeps the spare's net
       name for a new register, makes sign-off's RTL match and later
       ECO plans look for cells and registers that are not there.
     - A used spare keeps its instance name, and its register output net
       takes the RTL register's name.
     - flow/eco_spares.py (spare use in the ECO scripts, for release 2.1)
   * - F1
     - serious
     - At an 833.33 ps period the worst path is about 104 ps short, and
       free SLVT swaps gained about 10 ps at placement, so most of the
       difference would need RTL cuts.
     - Not built. The faster grade was set aside.
     - none; the figures are the review's, and no run at 833.33 ps was
       made
   * - F2
     - serious
     - The outline leaves about 300 um2 of synthesized area under the
       63 +- 0.5% utilization check, too little for the pipeline registers
       that the cuts of F1 need.
     - Not built.
     - make check (planned utilization)
   * - F3
     - serious
     - Clock distortion does not shrink with the period, so every clk_core
       phase at a faster clock falls further below 476 ps.
     - Not built.
     - make clock-duty
   * - F4
     - medium
     - One period variable in the fast mode's constraints would move the
       3% uncertainty under the locked 28.58 ps and leave clk_fast
       unchanged in SLOW and SHIFT.
     - Not built.
     - sign-off sdc check of the mode files
   * - F5
     - medium
     - The power check needs the workload at the constraints' period,
       which a faster grade changes.
     - Not built.
     - sign-off power
   * - T1
     - serious
     - A set taken in the ERROR cycles from the registered address misses
       a store whose address phase falls in the last cycle of a core reset
       (core_ready rises before the ERROR cycles) and counts a word-address
       store refused for its size as a store error.
     - The flag is set in the cycle that decides the ERROR, from the
       address phase's own decode with core_ready low, or from the wait
       state that drops the store.
     - reset_core's STORE_ERR part (last and first cycle around the
       release, halfword store), on the patched RTL and on the ECO's
       netlist
   * - T2
     - serious
     - Tie nets and cut nets held as special wiring while the changed nets
       route short or block the pins that moved onto them, and a
       nets_rerouted target without a bound checks nothing.
     - Every net whose connections change is deleted and routed again:
       the new nets, the touched groups' tie nets, the used registers'
       scan outputs, the start nets that gain an input and the old D nets
       of ahb_irq and read data bit 8, 51 nets in all. Sign-off's
       nets_rerouted target is at most 51.
     - make eco2-route (router check rounds, eco_wires); sign-off frozen
       and nets_rerouted of agusan_slrx_eco2
   * - T3
     - serious
     - An interrupt term ORed behind the folded synchronous reset of
       ahb_irq drives the interrupt high in the first cycle of hresetn
       while STORE_ERR and IRQ_EN[8] are still set.
     - The new term is ANDed with the synchronized bus reset, as every new
       term into an existing register's D is.
     - reset_core's STORE_ERR part (hresetn with both bits set); the equivalence proof
       of the ECO's netlist
   * - T4
     - medium
     - The kit's SDFHx1 has QN only, so a net named after the new register
       on a spare flop carries the register's complement.
     - The spare registers take the RTL's next state at D, and no net is
       renamed.
     - make eco2-equiv; flow/eco_edit.py's register-by-register compare
   * - C1
     - serious
     - clk_core copied a committed set when a slot's first RE left the
       input buffer, not when the port accepted it, so a slot whose first
       RE waited in the buffer (behind a stalled decoder or through a rate
       switch) ran on a set committed after it had started.
     - Each accepted RE carries take as a flag through the buffer, and
       adoption clears the flag of the entry that becomes the head; a slot
       takes the set only on its first RE's flag, and its framing and first
       symbol come from the set in force otherwise (release 2.2).
     - stall_llr, rate and stall_grid (the set committed behind a stalled
       decoder, during a rate switch, and while a broken slot is padded),
       which fail on release 2.1's RTL; make eco3-equiv
   * - C2
     - medium
     - The clk_core skew target was judged over the registers alone; the
       26 memory clock pins went into a figure that nothing judged.
     - check-layout judges the skew over every clk_core sink and fails
       unless the clock report counts the 26 memory clock pins.
     - make eco3-check-layout; two broken copies of the clock report
       (60.4 ps, 25 memory pins) fail it (ECO record of release 2.2)
   * - C3
     - serious
     - A first RE's flag was cleared only by adoption, so when hresetn
       dropped a commit while that RE waited in the input buffer, the
       flag outlived the request and the slot claimed the next COMMIT,
       which came after it had started.
     - Both flags of the input buffer clear in any cycle with take low, so
       a slot claims a set only with the request that clk_core had seen
       when its first RE was accepted (release 2.3).
     - stall_llr (hresetn while the third slot's first RE, or the first
       RE of a slot opened by an early grid_first, waits; then a new set),
       which fails on release 2.2's RTL; make eco4-equiv
