Power recovery for release 1.2
==============================

Release 1.1 drew 137.8 mW on the sign-off workload at SS in FAST. The
baseline record splits it: 73.5 mW went into the 26 macros' clock pins,
which the macros' views charge at 1.345 pJ an edge whether the macro is
enabled or not, 27.6 mW are the specification's macro adders, 10.4 mW went
into register clock pins and 6.7 mW into the clock tree, with only the
lane's 2,872 registers behind clock gates. No macro was enabled in more
than a quarter of the cycles (the H store 7.5%, the grid buffer 5.6%, the
taps 25%, the weights 0.1%). The target for release 1.2 is at most
124.0 mW, a goal in the sign-off configuration.

Each step below was judged on its own layout with sign-off's power check
(``--only power,slack``, the workload's activity on that layout) and the
clock duty report before the next one. Power is ``power_mw`` at SS in FAST,
with the adders.

.. list-table::
   :header-rows: 1

   * - Step
     - Layout
     - Power
     - Shortest clk_core phase, registers SS / FF
     - Kept
   * - Release 1.1
     - d594cd7
     - 137.8 mW
     - 469.1 / 471.6 ps
     - baseline
   * - a. Memory clock gates, enabled by ce (SLVT gates)
     - power-a
     - 68.1 mW (-69.7)
     - 472.7 / 471.2 ps
     - yes
   * - Memory gates in RVT after the tree
     - power-b
     - not measured
     - 472.6 / 472.2 ps
     - replaced below
   * - b. Leakage recovery stage
     - power-d
     - 67.2 mW (-0.9 with the RVT gates)
     - 472.6 / 472.2 ps
     - yes
   * - a. Register gates on the smoothing queue and window and the LLR skid
     - power-c
     - 62.9 mW (-4.3)
     - 470.8 / 471.4 ps
     - yes, with the gates below
   * - Every gate in RVT after the tree
     - power-c2, flow only
     - not measured
     - 471.3 / 472.1 ps (what-if on power-c)
     - no, setup -0.1 ps
   * - Every gate in RVT before the tree
     - power-c3, commit b97c87c
     - 63.3 mW
     - 469.7 / 472.4 ps
     - yes (release 1.2)

Release 1.2 against the baseline, in mW, from ``make power-modes`` and ``make power-idle`` on each
release's layout (SLOW at the same activity per cycle at the slow period; the 27.6 mW of macro
adders are not scaled there):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1
     - Release 1.2
     - Of which macros (1.2)
     - Clock (1.2)
     - Leakage (1.2)
   * - FAST, SS
     - 137.8
     - 63.3
     - 36.2
     - 5.3
     - 4.3
   * - FAST, TT
     - 143.3
     - 68.3
     - 36.2
     - 6.1
     - 3.5
   * - SLOW, SS
     - 82.1
     - 47.0
     - 33.4
     - 2.7
     - 4.3
   * - SLOW, TT
     - 84.1
     - 48.9
     - 33.4
     - 3.0
     - 3.5
   * - FAST, SS, idle (last 375 ns)
     - 125.9
     - 46.5
     - 31.0
     - 4.9
     - 4.9

Most of the fall rests on the memories' abstract (the fakeram Liberty
views). Its clock pin draws 1.345 pJ on every edge whether ce is set or
not, so a gate closed by ce removes that energy in every cycle without an
access. A compiled SRAM that gates its own clock with ce would draw much
less on such an edge, and the memory gates would then save mainly the
clock pin's load and the clock wire's share. The split below sets the power
baseline of release 1.1 (run signoff-d594cd7) against the power runs of
release 1.2 (``make power-modes`` on the layout of commit cd1392a, with the
activity of run signoff-cd1392a), at SS in FAST, in mW. Each part holds its
own leakage.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
     - Change
     - Rests on
   * - Macro adders
     - 27.6
     - 27.6
     - 0
     - the specification, estimate
   * - Macro clock pins
     - 73.5
     - 5.1
     - -68.4
     - the abstract, estimate
   * - Rest of the macros (3.35 of leakage in both)
     - 3.8
     - 3.5
     - -0.3
     - the abstract, estimate
   * - Register clock pins
     - 10.4
     - 7.8
     - -2.7
     - the kit's cells
   * - Rest of the registers
     - 3.7
     - 3.2
     - -0.5
     - the kit's cells
   * - Clock tree buffers, gates, muxes and nets
     - 6.7
     - 5.3
     - -1.4
     - the kit's cells
   * - Combinational logic
     - 12.1
     - 10.8
     - -1.2
     - the kit's cells
   * - Total
     - 137.8
     - 63.3
     - -74.5
     - sum
   * - Standard-cell leakage, within the parts above
     - 1.5
     - 1.0
     - -0.5
     - the kit's cells

Of the 74.5 mW, 68.4 mW (92%) is the macros' clock pin energy and 0.3 mW
the rest of the abstract's figures. The abstract has a single typical view
(0.7 V), which gives the same figures at SS and TT, so these are estimates.
The other 5.8 mW comes from the kit's SS cells and does not rest on the
abstract. It is 3.2 mW in the registers (2.7 mW at their clock pins),
1.4 mW in the clock tree and 1.2 mW in combinational logic, and 0.5 mW of
it is standard-cell leakage. The clock tree's part includes the switching
of the macros' clock nets, which the memory gates save with any memory.
Without the macros' clock pins the block drew 64.4 mW on release 1.1 and
58.3 mW on release 1.2. With a real memory, the gates would save about
0.68 mW at its clock pins for each percent of the 1.345 pJ that it draws
on an edge without ce.

Memory clock gates
------------------

Each memory wrapper now clocks its macro through a clock gate enabled by
ce. The block's power fell from 137.8 mW to 68.1 mW on power-a. That
saving is an estimate, because nearly all of it is the abstract's clock pin
energy (68.4 mW on release 1.2, in the split above). The
fakeram views time nothing new: ce already had to be set up to the macro's
clock, and the gate's enable check is on the same net. With the gates in
SLVT, clk_core's shortest low phase at FF fell to 471.2 ps at the macro
clock pins (release 1.1: 471.6 ps), because that gate's output rises later
than it falls at FF. The RVT gate has the smaller difference. A what-if on
that layout (swapping only the memory gates) gave 472.0 ps in RVT,
471.7 ps in LVT, and 471.3 and 471.4 ps with the larger ICGx2 and ICGx3
in SLVT.

Leakage recovery
----------------

A stage on the routed database takes logic cells off the clock network
from SLVT to LVT and from LVT to RVT in steps of falling slack (150 to
12 ps), keeping 10 ps of setup in every mode at SS and the routed hold
margin of 10 ps at SS and FF, and sends back any cell that breaks either.
The three flavours share their layout, so nothing is routed again, and the
router's check stays at 0. On the release candidate it moved standard-cell
leakage at SS from 1.34 to 0.90 mW and the SLVT share of logic cells from
20.5% to 8.4% (24,732 and 10,174 of 120,427). Leakage is small beside the macros'
own 3.35 mW, so the stage gives under 0.5 mW, but it costs no slack and
frees SLVT share.

Register clock gates
--------------------

Three groups of registers that the baseline shows loading in at most 1.5%
of the cycles took clock gates, each enabled by the condition that already
loads them:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Q toggles per cycle
     - Register power before
   * - DMRS smoothing queue
     - 1,280
     - 0.012
     - 1.28 mW
   * - DMRS smoothing window
     - 1,024
     - 0.015
     - 0.98 mW
   * - LLR skid buffer
     - 1,194
     - 0 (the workload never stalls the output)
     - 1.20 mW

Register power fell from 14.1 to 11.0 mW and the block's from 67.2 to
62.9 mW. With the new gates in SLVT, the shortest low phase at FF was
471.4 ps behind the lane's gates, and the router left two M2 end-of-line
violations at one lane flip-flop (``est_sum[3][12]``) through every repair
round; rerouting the net alone did not clear them.

Taking every gate to RVT after the tree fixed the phase (472.1 ps in a
what-if) but launched the gated registers 8 to 10 ps late, and fast-mode
setup in the flow fell to -0.1 ps on the lane's weight-to-interpolation
path. With the swap before the tree, the builder balances the gates: fast
setup came back to +8.7 ps in the flow, skew fell to 22.0 ps and insertion
is 375.4 ps. The same lane flip-flop (now ``est_sum[3][9]``) again had two
violations; the routed repair now moves each cell named in a violation by
two sites and routes its nets again, which cleared both (one cell moved,
six nets). The figures of power-c3 come from the layout before that move;
release 1.2 is the layout with it (commit cd1392a).

Clock network
-------------

Sign-off counts 5.3 mW of clock power on release 1.2 (6.7 mW on release 1.1). Smaller
buffers or fewer levels were not tried: insertion is 375.4 ps against the
380 ps target, and the tree's top is built of the inverter pairs that hold
the clock phases. On release 1.2 the placer put each memory gate 1.8 to
10.6 um (Manhattan) from its macro's clock pin. The three new register gates
reach their farthest register within 38 to 57 um through their own
subtrees, while the lane's gates of release 1.1 reach up to 154 um
(``u_gate_step``, 1,170 registers); splitting those is left for later.

Further gates
-------------

The register table on the candidate still shows groups that load rarely:
the grid buffer's output entries (1,540 registers, 2% to 8% of the cycles,
1.5 mW), the LLR slots (398, 21%, 0.47 mW), the H store's read register
(384, 4%, 0.37 mW), the grid input's configuration copy (293, never,
0.29 mW) and the Doppler tracker's previous estimate (256, 0.6%,
0.24 mW). Gating them would save about 2.5 mW more. They were left for
a later release, since the target is met with a wide margin.
