# Agusan-SLRX

Agusan-SLRX is the two-layer NR sidelink PSSCH receiver of a V2X modem, as
one flat ASAP7 block at 1.05 GHz. It estimates the 2x2 channel on the DMRS
symbols (descrambling, frequency-cover despreading, 8-tap Wiener
smoothing), tracks Doppler from one DMRS symbol to the next, interpolates
the channel in time with class-dependent weights, and turns every data RE
into max-log LLRs (QPSK to 256QAM) through a 2x2 MMSE detector. REs come
from the FFT on a 64-bit valid/ready bus and LLRs leave for the LDPC
decoder on a 192-bit bus. A 32-bit AHB-Lite slave carries configuration,
weight and tap loading, status and the rate switch between the two PLL
clocks. The block synthesizes to 93,918 cells around 26 SRAM macros, with
one detection lane (N_LANES = 1, see below), and holds 120,458 logic cells
once scan, clock gates and trees and repair are in (release 1.2, layout of
commit cd1392a).

![routed layout](doc/layout.png)

The picture shows the floorplan of the routed layout of release 1.2
(commit cd1392a):
the grid buffer's ten memories north, the H store's ten south, the weight
and tap memories east, standard cells grey and the clock tree in colour,
with signal and supply routes left out. The grid and LLR pins are on the
west edge, and the clock and bus pins on the north edge.

## Releases

A release is the routed layout that `make signoff` built from a clean
clone of one commit, named by that commit. Git tags are not part of the
repository as it lands.

| Release | Layout of commit | Record | What changed |
|---|---|---|---|
| 1.0 | 1f09855 | [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst) | first release |
| 1.1 | d594cd7 | [runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst) | fix of finding V1, clock path of NAND and inverter pairs for the clock phases |
| 1.2 | cd1392a | [runs/2026-12-24-release-1.2.rst](runs/2026-12-24-release-1.2.rst) | clock gates on the memories and three register groups, all gates in RVT, leakage recovery after routing: workload power 137.8 to 63.3 mW |

## Targets and results

The release 1.1 column comes from `signoff-d594cd7`, `make signoff` on a
clean clone of commit d594cd7, and the release run on that layout. The
release 1.2 column comes from `signoff-cd1392a`, `make signoff` on a clean
clone of commit cd1392a, and the release run on that layout. Both ran every
stage to GDS and the whole sign-off (at SS for setup and at SS and FF for
hold, on parasitics that sign-off extracts itself). The power work is in
[runs/2026-12-24-power.rst](runs/2026-12-24-power.rst).

| Target | Limit | Release 1.1 (layout of commit d594cd7) | Release 1.2 (layout of commit cd1392a) | Check |
|---|---|---|---|---|
| Setup, fast mode, SS / TT / FF | WNS 0 | +17.4 / +249.3 / +306.2 ps, TNS 0 | +14.9 / +196.0 / +273.3 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / TT / FF | WNS 0 | +324.8 / +363.7 / +384.3 ps, TNS 0 (the clock mux's enable latch, a half-cycle check) | +337.8 / +375.9 / +396.0 ps, TNS 0 | sign-off slack |
| Hold, every mode, SS / TT / FF | WNS 0 | +22.2 / +14.6 / +10.4 ps | +30.4 / +17.9 / +12.1 ps | sign-off slack |
| Power, sign-off workload at SS in the fast mode | at most 124.0 mW | 137.8 mW | 63.3 mW (macros 36.2, of which 27.6 the specification's figures; registers 11.0; clock tree 5.3; leakage 4.3). Of the 74.5 mW fall, 68.4 mW is the memories' clock pin energy in their abstract, an estimate, and 5.8 mW is in registers, clock tree and logic | sign-off power and goals |
| Power, slow mode and idle | no target | see the power record | see the power record and the integration notes | `make power-modes`, `make power-idle` |
| clk_core skew at SS | 60 ps | 38.9 ps in both modes | 22.0 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 342.0 ps (clk_fast), 339.1 ps (clk_slow) | 375.4 ps (clk_fast), 364.9 ps (clk_slow) | check-layout |
| clk_core phases, every one | at least 476 ps | missed: 469.1 ps low at the registers at SS, 471.6 ps high at FF; mux output 473.7 / 474.8 ps; timed run 471.9 / 474.6 ps at clk_core | missed: 469.7 ps high at the registers at SS, 472.4 ps low at FF; mux output 475.5 / 475.2 ps; timed run 474.3 / 475.4 ps at clk_core; no shorter pulse at the switches | clock-duty, timed mode-switch run |
| LLRs after every rate switch, with the layout's delays | bit-exact | bit-exact at SS and FF, 2,917 beats over 8 switches, no output move inside its window | bit-exact at SS and FF, 2,917 beats over 8 switches, no output move inside its window | timed mode-switch run |
| clk_core phases at rate switches, zero delay | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| SLVT share of logic cells | at most 28% | 21.4% (24,890 of 116,054) | 8.4% (10,174 of 120,458) | check-layout |
| Static IR drop at SS | 3% per rail | 1.54% on VDD, 1.43% on VSS | 0.78% on VDD, 0.69% on VSS | sign-off ir |
| Utilization | 63% planned | 62.9% planned, 67.8% placed | 63.0% planned, 68.2% placed | check-layout |
| Outline | 3:2, long edge west | 216.9 x 325.4 um | 216.9 x 325.4 um | check-layout |
| Die area | at most 70,600 um2 | 70,557 um2 | 70,557 um2 | sign-off goals |
| Pins | grid and LLR west in order, the rest north | as planned, and as the tables | as planned, and as the tables | check-layout, pin-tables-check |
| Routing layers | M1 to M7 | M1 to M7 | M1 to M7 | sign-off routing |
| Router violations | none | 0 | 0 | check-layout |
| Kit DRC | clean | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | sign-off drc |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with release bars, 29 checks passed, record equal | SIGNOFF PASS with release bars, 29 checks passed, record equal, goals with power | sign-off, `make signoff` |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | 28 cycles | sign-off bench |
| Span of 5,088 REs | at most 9,366 cycles | 5,087 cycles | 5,087 cycles | sign-off bench |
| REs per lane per cycle | at least 0.98 | 1.000 | 1.000 | sign-off goals |
| Cells (planned 85,000) | at most 1.5 times the plan, 127,500 synthesized | 91,655 (91,515 without buffers and ties, as sign-off counts) | 93,918 (93,766 without buffers and ties) | sign-off size |
| Coverage | 90% lines and branches | 99.0% and 97.7% | 99.0% and 97.4% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (the same four survivors) | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,507 compare points) | proved (3,594 compare points) | `make equiv` |
| Resets, 100 ns in every cycle of each transfer between clocks | block recovers, next slot bit-exact | 474 points, 12 of 12 cases pass | 474 points, 12 of 12 cases pass | reset sweep, final netlist |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples | 0 unknown in 95,829 and 44,705 samples | four-state run, final netlist |
| Scan chains | 16, hclk apart | 34,469 bits shifted, none wrong | 34,469 bits shifted, none wrong | scan shift, final netlist |
| Hand-off views | read back and agree | every view reads back and agrees; largest model arc difference 6.4 ps | every view reads back; every model arc within tolerance but 176 input hold arcs of SHIFT at SS, 5.5 to 6.0 ps under the flat timing against 5.0 ps (open) | views-check |

## Status

Closed: the specification and interface specification (with both pin
orders as tables), the reference model, the RTL (frozen at commit 1fd2598,
with three later changes: the fix of finding V1, the clock path, and the
clock gates of release 1.2), the testbench with twelve bit-exact runs, the
constraints of all three modes, and the flow from synthesis through scan,
placement, clock tree, routing, repair on extracted parasitics, leakage
recovery, fill and GDS, with the hand-off views, which read back and agree
with the block's own timing under the derate convention of the integration
notes. The routed database reads back in the place-and-route tool that
wrote it (schema 0.139); OpenROAD releases that read only schema 0.129 take
the DEF.

Release 1.2 is the layout of commit cd1392a. Every memory is clocked
through a clock gate enabled by its ce, the DMRS smoothing queue and window
and the LLR skid buffer through gates of their own, and all 42 clock gates
are RVT cells chosen before the tree is built. A stage after the routed
repair raises threshold voltages where every mode keeps its margins. Power
on the sign-off workload fell from 137.8 mW to 63.3 mW, and the goal of at
most 124.0 mW is part of sign-off. Of that fall, 68.4 mW is the clock pin
energy that the memories' abstract charges on every edge whatever ce is.
A compiled SRAM gated internally by its ce would draw much less when idle,
so that part is an estimate. Another 0.3 mW is the abstract's other
figures, and 5.8 mW (registers 3.2, clock tree 1.4, combinational logic
1.2) does not rest on the abstract (power record of release 1.2, against
the baseline run signoff-d594cd7). `make signoff` on a clean clone ended in
SIGNOFF PASS (28 checks passed), and the release run on that layout in
SIGNOFF PASS with the release bars (29 checks passed, every figure equal to
the record); a first release run had been ended by the machine's memory
limit while CI shared it.

Open, in signoff/pending with its figures:

- clock-duty and modeswitch-timed. Every buffer and mux cell of the kit
  falls more slowly than it rises. With the NAND and inverter pairs and the
  RVT clock gates the shortest clk_core phase is 469.7 ps at the registers
  at SS, 472.4 ps at FF, and 475.5 / 475.2 ps at the mux output, against
  the specification's 476 ps. What is left differs from sink to sink in the
  lower tree levels and the gates, and a 50% source leaves only 0.38 ps of
  distortion for both phases, so it needs a duty-cycle correction stage or
  a source duty specified above 50%. The timed run is otherwise clean: LLRs
  bit-exact at SS and FF over eight switches and no output move inside its
  window.
- views-check. The Liberty model of SHIFT at SS gives the hold arcs of every
  clk_core input 5.5 to 6.0 ps under the block's flat timing, against a
  tolerance of 5.0 ps; every other model and view agrees. The offset is the
  same on every port and was not traced, and the integration notes add
  6 ps of hold margin there. Release 1.1 passed this check.
- placed-slack-setup-fast-SS. Since the register clock gates, the placed
  timing at ideal clocks misses by 4.0 ps on the DMRS smoothing products;
  the clock tree stage closes it, and the final layout meets with +14.9 ps.

The DRC deck runs on sampled windows (312 of 726 checked on release
1.2, 312 on release 1.1). Sign-off's own RTL match leaves part of its
compare points to random cycles; the project's equivalence proof of the
final netlist is complete, both with scan_en held at 0. The SRAMs are black
boxes with typical timing views and the specification's power figures, so
figures through them, the block's power among them, are estimates. Four
mutants survive the bench and are argued in runs/2026-12-23-signoff.rst;
mutant 16 was looked at again for release 1.0 (runs/2026-12-24-release.rst).
Rarely loaded register groups remain ungated (about 2.5 mW, power record).
CI takes 70 minutes on a shared machine (about 48 alone, estimated from its parts) against the aim of 30, bound by sign-off's three mode
audits of the final layout. Sign-off passes, but because the clock-phase
target is missed the block is not signed off against every target of the
specification.

N_LANES is 1. The first synthesis gave 130,098 cells at two lanes, over
the about 110,000 cells that one level can be signed off at on this
machine, and about 92,000 at one lane, which is the nearest to the planned
85,000 (runs/2026-12-23-size.rst). One lane meets every throughput target.

## Using it

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3 with numpy and pytest, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | lock, design, testbench, coverage and mutants by sign-off; model self-test; cases against the generator; unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `leakage`, `final` | the flow, one database per stage, under build/ |
| `make check`, `make check-layout` | floorplan targets on the placed layout; outline, utilization, pins, macros, SLVT share, skew, insertion, router violations and slack on the final layout |
| `make early` | the early sign-off run on the placed DEF |
| `make check-scan`, `netsim`, `modeswitch`, `final-sims` | scan shift, four-state run after reset and rate switches, on the placed (and synthesized) and on the final netlist |
| `make equiv`, `make equiv-early` | the final netlist against the RTL; the synthesized and placed netlists |
| `make views` | hand-off views under build/views: GDS, DEF, LEF, Liberty for each mode and corner, netlist, SPEF, SDC |
| `make signoff-layout` | sign-off's layout and timing checks on the final layout |
| `make signoff` | every stage to GDS and the views, the whole sign-off (recorded in runs/signoff.csv), then check-layout, the final-netlist runs, the reset sweep, the clock duty report, the timed mode-switch run, views-check and the equivalence proof on the same layout; fails unless SIGNOFF PASS and every own check passes |
| `make resets`, `make resets-final` | 100 ns reset pulses in every cycle of the commit, store and rate handshakes, on the RTL and on the final netlist |
| `make clock-duty`, `make modeswitch-timed` | clk_core's phases from static timing of the final layout, and the rate switches simulated with its delays (SDF at SS and FF) |
| `make views-check` | every hand-off view read back with OpenROAD, OpenSTA and KLayout, the routed database with the place-and-route tool, and each Liberty model compared with the block's own port timing |
| `make power-modes`, `make power-idle` | power of the signed-off layout in FAST and SLOW at SS and TT on the workload's activity, split by unit, clock network and register group; sign-off's power on the idle window at the workload's end |
| `make pin-tables-check` | the interface specification's pin tables against the pin script and, with PINS_DEF, a DEF |
| `make ci` | what CI runs, in two lanes: the flow to the final layout on eight threads, beside `make test` (with the pin tables), then the placed layout's checks and early sign-off, then `check-layout`, the final-netlist runs and `equiv`; `signoff-layout` on the final layout beside them; then the pin tables against the final DEF |

The test command is `make ci`. The whole sign-off is `make signoff`, which
took 116 minutes from a clean clone of commit cd1392a (the flow on eight
threads, sign-off at `-j 7`, then the own checks, with DRC draws sharing
the machine) and needs about 30 GB (measured on release 1.1's run). It ends in error while an own check
fails, which clock-duty, modeswitch-timed and views-check do.
CI (`.ci/run`, which installs pytest and runs `make ci`) took 70 minutes (4,181 s) on a clean clone of commit 08d1608 with an empty HOME,
while the release run, a DRC draw and the power runs shared the machine:
the flow took 30 minutes of it (16 alone) and sign-off's layout checks 40
(32 in release 1.1's run), with every other part beside them. Release 1.1's
CI took 72 minutes with the same parts one after another.
A stage reruns only when its inputs' content changes. build/ may be a link
to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets, floorplan and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): reset coverage, the clock phases and the timed mode-switch run
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
