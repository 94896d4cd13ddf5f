Agusan-SLRX verification notes
==============================

Agusan-SLRX is verified against the specification by the self-checking
top-level testbench and the reference model, which sign-off runs on the RTL
and on the netlists, and by the project's own runs: unit benches, scan
shift, four-state and mode-switch runs on the final netlist, the timed
mode-switch run, the clock duty report, the reset sweep and the
equivalence proof. This page gives the commands and what CI runs, then
covers the resets and the clock phases.

Commands
--------

Every build target writes under build/, which may be a link to a cache
folder.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - lock, design and testbench of the locked sources by sign-off, then
       lock, design, testbench, coverage and mutants of the patched copy of
       release 2.3 (``make eco4-function``); model self-test; cases against
       the generator; unit benches
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``eco``, ``leakage``, ``final``
     - the flow, one database per stage, under build/; placement inserts the
       spare groups, and the eco stage is the repair on extracted parasitics
   * - ``make check``, ``make check-layout``
     - floorplan targets on the placed layout; outline, utilization, pins
       (north pins at release 1.3's places), macros, SLVT share, clk_core
       skew over every sink (the 26 memory clock pins included),
       insertion, router violations and slack on the final layout
   * - ``make check-spares``, ``make check-spares-bad``
     - the spare groups on the final layout: count, cell mix, spacing, reach,
       ties, dont_touch, clock leaf, scan chain and pin access; the same check
       on six broken copies, each of which must fail
   * - ``make check-constraints``, ``make check-constraints-final``
     - each mode's constraints in the flow's own timer, on the placed layout
       and on the final layout with its SPEF; fails on a name or pattern that
       matches nothing, an unconstrained or untimed endpoint, an input without
       a bound, or an exception that matches no path in any mode
   * - ``make early``
     - the early sign-off run on the placed DEF
   * - ``make check-scan``, ``netsim``, ``modeswitch``, ``final-sims``
     - scan shift, four-state run after reset and rate switches, on the placed
       (and synthesized) and on the final netlist
   * - ``make equiv``, ``make equiv-early``
     - the final netlist against the RTL; the synthesized and placed netlists
   * - ``make views``
     - hand-off views under build/views: GDS, DEF, LEF, Liberty for each mode
       and corner, netlist, SPEF, SDC and the spare map
   * - ``make signoff-layout``
     - sign-off's layout and timing checks on the final layout (in CI without
       constrained, exceptions and sdc, which ``make signoff`` runs)
   * - ``make eco2-final``, ``make eco2-timing``
     - release 2.1's ECO on release 2.0's layout: the patched copy and its
       synthesis, the plan, the edit on spares, its connections, the route of
       the changed nets, the final database, GDS and picture; the edited
       netlist's timing before routing
   * - ``make eco3-final``, ``make eco3-timing``, ``make eco3-timing-final``
     - release 2.2's ECO on release 2.1's layout, the same stages with both
       patches; the change's paths before and after routing
   * - ``make eco4-final``, ``make eco4-timing``, ``make eco4-timing-final``
     - release 2.3's ECO on release 2.2's layout, the same stages with the
       three patches
   * - ``make signoff``
     - release 2.0's layout, release 2.1's ECO on it, release 2.2's on
       that and release 2.3's on release 2.2's, the last layout's views, the
       whole sign-off of ``signoff/agusan_slrx_eco4.toml`` with
       ``--record``, then the own checks on that layout (check-layout,
       check-spares with the three ECOs' used spares and the broken copies, scan shift, netlist and
       mode-switch runs with the patched bench, reset sweep, clock duty,
       timed mode switch, views-check, equivalence with the patched RTL);
       fails unless SIGNOFF PASS and every own check passes.
       ``make eco3-signoff``, ``make eco2-signoff`` and ``make
       signoff-frozen`` do the same for release 2.2's, 2.1's and 2.0's
       layouts
   * - ``make port-arrivals``, ``make eco2-port-arrivals``,
       ``make eco3-port-arrivals``, ``make eco4-port-arrivals``
     - the clock arrivals at the port registers of the final layout and of
       the ECO layout, as the integration notes give them
   * - ``make resets``, ``make resets-final``
     - 100 ns reset pulses in every cycle of the commit, store and rate
       handshakes, on the RTL and on the final netlist
   * - ``make clock-duty``, ``make modeswitch-timed``
     - clk_core's phases from static timing of the final layout, and the rate
       switches simulated with its delays (SDF at SS and FF)
   * - ``make views-check``
     - every hand-off view read back with OpenROAD, OpenSTA and KLayout, the
       routed database with the place-and-route tool, and each Liberty model
       compared with the block's own port timing
   * - ``make power-modes``, ``make power-idle``
     - power of the signed-off layout in FAST and SLOW at SS and TT on the
       workload's activity, split by unit, clock network and register group;
       sign-off's power on the idle window at the workload's end
   * - ``make pin-tables-check``
     - the interface specification's pin tables against the pin script and,
       with PINS_DEF, a DEF
   * - ``make ci``
     - what CI runs, described below

CI (``.ci/run``, which installs pytest and runs ``make ci``) runs in two
lanes. The flow builds the final layout on eight threads, then proves its
netlist (``equiv``) and, beside the proof, builds release 2.1's, 2.2's
and 2.3's ECOs on it (without their GDS) and proves the last netlist
against the patched RTL (``eco4-equiv``); the three patched copies are
synthesized beside the flow. Beside it, on the remaining cores, run
sign-off's lock, design and bench of the locked sources and the patched
copy's lock, design, bench, coverage and mutants, the placed layout's
checks with ``check-constraints`` and early sign-off, then
``check-layout``, ``check-spares-bad``, ``check-constraints-final`` and the
final-netlist runs next to ``signoff-layout`` on placement, macros, grid,
routing and slack, and last the pin tables against the final DEF. Once the
final DEF stands, ``signoff-layout`` takes all cores but three: its nine
scenes are timed one core each and its routing check runs in tiles, and
with the check lane's seven cores alone they had queued for 30 minutes.
``make ci`` ends with each step's minutes from its start (build/ci). The
three mode audits behind constrained, exceptions and sdc run in
``make signoff`` only, and the constraint gates read every mode's
constraints on the placed and final layouts in seconds (runs record
Constraint gates).

Resets
------

The reset rule is held against four kinds of run: the testbench cases that
sign-off's bench step runs on the RTL (``make test``), the unit benches
(``tests/units/run.sh``), the netlist simulations, and the reset sweep
(``make resets`` on the RTL, ``make resets-final`` on the final routed
netlist). The sweep starts the block from a random state, holds both resets
for exactly 100 ns at power-on, and then asserts a 100 ns pulse at one
point of a transfer between clocks. After every point the block must answer
the next transfers, take a commit and deliver the next slot's LLRs
bit-exact against the model. The testbench's own checks run throughout, and
the sweep adds that no control output is unknown at any hclk or clk_core
edge, that grid_ready and llr_valid are low at every edge while rst_n is
asserted, and that no clk_core phase is shorter than 476 ps.

.. list-table::
   :header-rows: 1

   * - Part of the rule
     - Run
     - What is checked
     - Status
   * - rst_n alone in mid-traffic
     - case reset_core (RTL), the same case on the final netlist in
       ``make resets-final``; unit benches tb_ahb_slave and tb_rate_seq
     - rst_n mid-span and during symbol 8 of a 4-DMRS slot while REs keep
       coming: grid_ready and llr_valid fall at once, CORE_RESET reads 1,
       stores end with ERROR, the interrupted slot gives no LLRs, the next
       commit and slots are bit-exact
     - covered
   * - hresetn alone in mid-traffic
     - case reset_bus (RTL and final netlist); unit benches tb_ahb_slave
       and tb_rate_seq
     - hresetn mid-span in SLOW: registers read zero except RATE, the core
       keeps its rate and set, the slot in flight is bit-exact
     - covered
   * - an access in the first cycle after each reset ends
     - cases reset_core, reset_bus and reset_both (RTL and final netlist);
       unit bench tb_clk_rst
     - the bench's RST_OFF puts the next bus transfer in the first hclk
       cycle after the two-stage synchronizer (a write of IRQ_EN after
       hresetn, a STATUS poll after rst_n), and REs wait at the port
       through rst_n; tb_clk_rst checks that each synchronizer releases on
       exactly the second edge
     - covered
   * - minimum length, each reset alone
     - cases reset_core and reset_bus; every point of the sweep
     - RST_OFF holds the reset for 100 ns up to the next clk_core edge; the
       sweep pulses are 100 ns to the picosecond
     - covered from a running state; from a random start not run, since
       one reset alone leaves the other domain undefined
   * - minimum length, both together from a random start
     - every sweep run (RTL and final netlist, seed 1); case reset_both
       from a running state
     - power-on of exactly 100 ns from a random start state of the block,
       then ID and STATUS reads, loads and a bit-exact slot; reset_both
       returns to FAST
     - covered for one seed
   * - assertion in each cycle of the commit handshake
     - sweep cases resets_commit_core, resets_commit_bus and
       resets_commit_both
     - 45 points each, every 0.9 ns from the COMMIT address phase to
       39.6 ns; the handshake is in progress up to 29.7 ns. The slot start
       that completes it is a lone first RE that is dropped in every
       outcome
     - covered
   * - assertion in each cycle of the store handshake
     - sweep cases resets_store_* (weights) and resets_tap_* (taps)
     - 31 points each, every 0.9 ns from the WGT_HI or TAP_DATA3 address
       phase to 27 ns (in progress up to 19.8 ns); the stored word is the
       one already held, and a later store must complete and step WORD
     - covered; failed for hresetn alone before finding V1 was fixed
   * - assertion in each cycle of the rate hold and its acknowledge
     - sweep cases resets_rate_core, resets_rate_bus and resets_rate_both
     - 51 points each, every 0.9 ns from the RATE address phase (FAST to
       SLOW, core idle) to 45 ns (in progress up to 32.4 ns); both resets
       end in FAST, rst_n alone lets the switch complete with RATE_DONE,
       then FAST is restored and the next slot is bit-exact
     - covered

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sweep
     - Points
     - Release 1.0 (RTL 1fd2598, layout of commit 1f09855)
     - After the fix of V1 (commit 4ae1501)
   * - commit, rst_n / hresetn / both
     - 45 / 45 / 45
     - pass / pass / pass
     - pass / pass / pass
   * - weight store, rst_n / hresetn / both
     - 31 / 31 / 31
     - pass / FAIL / pass
     - pass / pass / pass
   * - tap store, rst_n / hresetn / both
     - 31 / 31 / 31
     - pass / pass / pass
     - pass / pass / pass
   * - rate hold, rst_n / hresetn / both
     - 51 / 51 / 51
     - pass / pass / pass
     - pass / pass / pass

Each column holds for the RTL (``make resets``) and the final netlist
(``make resets-final``) alike. On release 1.0, hresetn alone asserted 3.6 or
4.5 ns after the WGT_HI address phase cleared the bus-side store registers
while clk_core, which had already seen the synchronized request, wrote
them, so word 0 of weight memory 0 became zero and the next slot failed
(62 bench failures). The tap store takes the same path. Since the fix, the
AHB slave copies the store word into a register that hresetn does not
clear. The RTL sweep takes 9 s, and the netlist sweep about 5 minutes.

Not covered: a reset in the middle of a store or commit while a slot
streams, SLOW to FAST switches under a reset, and more than one random
start state.

Clock phases
------------

The specification allows no clk_core phase shorter than 476 ps, half a
1,050 MHz period. The zero-delay runs (unit benches, the mode-switch run on
the final netlist) check the mux logic: no phase is shorter at a switch.
The clock unit bench was seen to fail on a mux whose fast enable latch was
replaced by a wire (a 0 ps high phase at the first switch, all three
seeds).

The timed run (``make modeswitch-timed``) and static timing
(``make clock-duty``) also count the clock path's delays. Every buffer and
mux cell of the kit falls more slowly than it rises, so with a 50% duty
clk_fast a chain of them shortens the low phase. The clock mux and the
clk_core test mux are therefore built of NAND pairs, and the flow turns the
trunk below each board clock pin and the top two levels of the clk_core
tree into inverter pairs. What is left comes from the lower tree levels,
which differ from sink to sink, and keeps the shortest phase at the
registers 4 to 7 ps under 476 ps. That miss is open, with its figures, in
signoff/pending.

Timed mode-switch run
~~~~~~~~~~~~~~~~~~~~~

The timed run simulates the final netlist with the layout's delays (SDF at
SS with the late values, at FF with the early ones) through every rate
switch of the ``rate`` case (eight in the locked cases, nine in releases
2.2's and 2.3's). It drives and samples the stream ports as
the neighbouring blocks do under the port constraints. The neighbour's
clock edge is placed at the mean clk_core arrival at the block's registers
after the board clock edge. For clk_fast this is the arrival that the
layout's timing writes beside each delay file, and for clk_slow it is that
arrival plus the difference between the two legs of the clock mux, traced
in the same delay file. The rate of each neighbour edge is taken before the
edge, so a switch never pairs one clock's edge with the other clock's
budgets.

The grid inputs and llr_ready change at the input budget after that edge
(380 ps in FAST, 815 ps in SLOW). llr_valid, llr_data, llr_count, llr_last
and grid_ready are captured at the neighbour's next edge and must hold from
the output budget before it (430 ps in FAST, 915 ps in SLOW) up to the
edge. A move of any output bit inside that window fails the run, and a
move outside it does not. Moves within one core period of a change of
rst_n are not judged, because rst_n asserts asynchronously and is bounded
only to that period.

The run passes when every LLR beat matches the reference bit-exactly
across at least six rate switches, no output moves inside its window and
no phase of the clock mux output or clk_core is shorter than 476 ps. The
window check was seen to fail on a delay file in which one llr_data output
buffer was made 500 ps slower (1,566 moves inside the window, with every
LLR beat still matching). The sign-off bench's own runs on the RTL keep
their rule that outputs move only on the clock edge, since the timed
sampling is compiled only into the timed run.

Clock gates
-----------

Every memory is clocked through a clock gate enabled by its ce, and the
DMRS smoothing queue and window and the LLR skid buffer through gates
enabled by their load conditions. The function is unchanged, so the
testbench, the netlist runs and the equivalence proof cover the gated
registers as before. The memory gate has a unit bench of its own
(``tb_sram_gate``): over 4,257 cycles of random reads, writes and idle
cycles it checks that the macro sees a clock edge in exactly the enabled
cycles, and that read data holds through idle ones, where the memory model
would make it unknown on an ungated clock. It was seen to fail with the
gate's enable held high (2,023 errors, every idle cycle clocked). Scan
shift reaches every register behind a register gate through the gate's
test pin, and the scan run on the final netlist shifts all 34,469 bits.
Sign-off's mutant draw on this RTL leaves the same four survivors as on
release 1.1.

Class override cases
--------------------

The class override of release 1.3 is checked by cases added to three of
the existing runs, since the bench already has the twelve runs that
sign-off allows. Each added case follows the run's earlier slots, which are
generated as before. Every slot is bit-exact against the reference model,
which takes CLASS and FORCE with the configuration that closes the span. For
each forced slot the generator picks a CLASS that the tracker gives to none
of the slot's spans and writes both into the case map (for example
``classes [5, 5, 5] (FORCE, tracker [3, 4, 4])``). Over the forced slots,
every bit of CLASS is both 0 and 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What is checked
   * - patterns
     - a slot forced to CLASS 5 (DMRS at 1, 5 and 9, SYM_LAST 12), a slot
       forced to CLASS 6 that ends on its last DMRS symbol, then a slot
       with FORCE cleared and CLASS 6 kept
     - every span uses CLASS, the extrapolation span too. The last span of
       the short slot is still forced to CLASS 6, although the next set,
       with FORCE cleared, is in force before its class is decided. The
       last slot has the tracker's classes (3, 1, 1), so the tracker ran on
       through the forced slots
   * - ahb
     - CFG_DOPPLER written with all ones, zero, 0xFFFFFEA4 and 0xFFFFFFDB,
       then a slot forced to CLASS 3, with CLASS 6 and COMMIT written while
       it runs
     - the reads give 0x177, 0, 0x024 and 0x153. A CFG_DOPPLER write after
       the COMMIT is refused and the register reads the committed value.
       Each slot is decoded with its own CLASS
   * - stall_llr
     - a slot forced to CLASS 1, then CLASS 4 committed for the next slot,
       with llr_ready low from the middle of the forced slot's first span
       until the grid backs up
     - the forced slot's extrapolation fetch still waits when the next
       slot's first span closes and loads the new CLASS. The waiting fetch
       keeps CLASS 1

The stall_llr case depends on the cycle timing of the release 1.3 RTL. A
scratch probe of the fetch queue saw exactly one fetch of the forced slot
waiting at that moment. A stall from the last data symbol of the slot
before, or from the forced slot's second span, left no fetch waiting, so the
stall point must be checked again if the fetch or lane pipeline changes.
Two altered copies of the RTL, kept out of the repository, showed which case
guards which rule. Applying the override when a fetch issues, instead of
when it is queued, failed only stall_llr. Reading CLASS and FORCE from the
configuration in force, instead of the span's context, failed only patterns.

The three runs were seen to fail on the release 1.2 RTL and on its final
netlist, which the netlist simulation ran with the release 1.3 cases. There
CFG_DOPPLER reads back IIR_SHIFT alone, and every forced slot is decoded
with the tracker's class. The first failures on the netlist were::

    ahb        BENCH FAIL at 401.950 ns, op 28: read of 0x028 gave 0x00000007, expected 0x00000177 under mask 0xffffffff
               BENCH FAIL at 11679.812 ns, op 813: beat 543 differs: count 32 last 0, expected count 32 last 0
    patterns   BENCH FAIL at 55184.308 ns, op 2394: beat 7748 differs: count 16 last 0, expected count 16 last 0
    stall_llr  BENCH FAIL at 57213.972 ns, op 1840: beat 4532 differs: count 16 last 0, expected count 16 last 0

.. list-table::
   :header-rows: 1

   * - Run
     - First failing beat
     - Failures on the netlist
     - Failures on the RTL
   * - ahb
     - 543, first beat of the slot forced to CLASS 3
     - 1,300
     - 1,300
   * - patterns
     - 7,748, first beat of the slot forced to CLASS 5
     - 545
     - 545
   * - stall_llr
     - 4,532, first beat of the slot forced to CLASS 1
     - 486
     - 486

Every earlier beat of these runs matched, and the netlist monitor reported
no clock or output fault.

In release 1.3 the cases came with the ECO's patch, which was applied to a
copy of the sources. From release 2.0 the RTL, model, generator and cases
hold the override directly. Sign-off's function checks on the sources of
commit 04e60e7 (lock, design, bench, coverage and mutants) passed with
99.03% of lines (1,846 of 1,864) and 97.55% of branches (957 of 981),
mutants 28 of 30 and 18 of 20. The survivors are release 1.2's four
(numbers 8, 16, 93 and 102, the last being release 1.2's 101 renumbered).
Two mutants fell in the new logic, FORCE stuck at 1 and the CFG_DOPPLER
write, and both were caught. The final netlist runs stall_grid, rate_open,
ahb and patterns (``make netsim-final``), and equivalence proves it equal to
the RTL (``make equiv``).

Committed set and slot start
----------------------------

Release 2.2's patch adds three cases to existing runs, since sign-off
takes twelve runs: in stall_llr, a set committed after the third of three
slots has had its first two REs taken behind a stalled decoder, and a set
committed while a slot that ends after its first RE is padded behind the
same stall; in rate, the same three slots with RATE written once the two
REs are taken and a set with another first DMRS symbol committed during
the switch; in stall_grid, a set committed while a broken slot is padded.
Each checks the LLRs of the slot that started before the COMMIT and that
CFG_PENDING stays set until the next slot's first RE is taken. On release
2.1's RTL all three runs fail at the first beat of the slot that started
before the COMMIT, and four faults of the new logic are each caught by one
of them (ECO record of release 2.2). The final netlist of release 2.2 runs
the four-state runs and the reset sweep with the patched bench (``make
eco3-netsim``, ``make eco3-resets``), the timed rate run includes the rate
case (``make eco3-modeswitch-timed``), and equivalence proves the netlist
equal to the patched RTL (``make eco3-equiv``).

Release 2.3's patch adds two cases to stall_llr. In the first, two slots
of one set go in with llr_ready low, the same set is committed again, a
third slot's first two REs are taken before its first DMRS symbol waits
for an H store location, hresetn is asserted for 150 ns, and a set with
another modulation is committed. In the second, the slot after the two is
one that ends after its first RE: that RE waits for an H store location,
the same set is committed, the next slot's grid_first is taken as the
second buffered RE, and hresetn and the new set follow as before. Each
checks the LLRs of the slot that started before the new COMMIT and that
CFG_PENDING stays set until the next slot's first RE is taken. On release
2.2's RTL stall_llr fails at the first beat of the third slot (it leaves
as QPSK), and each of the two flag clears, taken out alone, is caught by
one of the two cases (ECO record of release 2.3). The same own checks run
on release 2.3's netlist (``make eco4-netsim``, ``make eco4-resets``,
``make eco4-modeswitch-timed``, ``make eco4-equiv``).
