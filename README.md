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
clocks. The block synthesizes to 93,802 cells around 26 SRAM macros, with
one detection lane (N_LANES = 1, see below), and holds 119,252 logic cells
once scan, clock trees and repair are in.

![routed layout](doc/layout.png)

The picture shows the floorplan of the routed layout of commit 1f09855:
the grid buffer's ten memories north, the H store's ten south, the weight
and tap memories east, standard cells grey and the clock tree in colour,
with signal and supply routes left out. The grid and LLR pins are on the
west edge, and the clock and bus pins on the north edge.

## Targets and results

Figures are from the run `signoff-1f09855`: `make signoff` on a clean clone
of commit 1f09855, which built every stage to GDS, ran the whole sign-off
(at SS for setup and at SS and FF for hold, on parasitics that sign-off
extracts itself) and then the project's own checks on the same layout. The
report excerpts and the before-and-after table are in
[runs/2026-12-23-closure.rst](runs/2026-12-23-closure.rst).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup, fast mode, SS / FF | WNS 0 | +11.5 ps / +308.8 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / FF | WNS 0 | +527.6 ps / +682.9 ps, TNS 0 | sign-off slack |
| Hold, every mode, SS / FF | WNS 0 | +28.9 ps / +11.5 ps | sign-off slack |
| clk_core skew at SS | 60 ps | 25.2 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 351.2 ps (clk_fast), 341.5 ps (clk_slow) | check-layout |
| SLVT share of logic cells | at most 28% | 17.4% (20,731 of 119,252) | check-layout |
| Static IR drop at SS | 3% per rail | 1.22% on VDD, 1.22% on VSS | sign-off ir |
| Utilization | 63% planned | 63.0% planned, 67% placed, 68% routed | check-layout |
| Outline | 3:2, long edge west | 216.9 x 325.4 um | check-layout |
| Die area | at most 70,600 um2 | 70,557 um2 | sign-off goals |
| Pins | grid and LLR west in order, the rest north | as planned | check-layout |
| Routing layers | M1 to M7 | M1 to M7 | sign-off routing |
| Router violations | none | 0 | check-layout |
| Kit DRC | clean | 0 markers of the judged rules in the default draw of 146 windows, and in draws 1 to 8 (368 distinct windows of 726 in all) | sign-off drc |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, none open | `make signoff` |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | sign-off bench |
| Span of 5,088 REs | at most 9,366 cycles | 5,087 cycles | sign-off bench |
| REs per lane per cycle | at least 0.98 | 1.000 | sign-off goals |
| Cells (planned 85,000) | at most 1.5 times the plan, 127,500 synthesized | 93,802 (93,655 without buffers and ties, as sign-off counts) | sign-off size |
| Coverage | 90% lines and branches | 99.0% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,509 compare points) | `make equiv` |
| clk_core phases at rate switches | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples (two runs) | four-state run, final netlist |
| Scan chains | 16, hclk apart | 29,184 bits shifted, none wrong | scan shift, final netlist |

## Status

Closed: the specification and interface specification, the reference
model, the RTL (frozen at commit 1fd2598, see the specification), the
testbench with twelve bit-exact runs, the constraints of all three modes,
and the flow from synthesis through scan, placement, clock tree, routing,
repair on extracted parasitics, fill and GDS, with the hand-off views.
`make signoff` on a clean clone of commit 1f09855 ended in SIGNOFF PASS:
on the one routed layout, sign-off passes setup, hold, clocks, electrical,
constraints, exceptions, equivalence, RTL match, gate-level simulation,
crossings, structure, placement, macros, grid, routing, DRC, LVS, power
and IR drop in every mode at every corner, and every own check passed on
the same layout (check-layout, scan shift, four-state and mode-switch runs,
equivalence proof). signoff/pending is empty. The block is signed off.

Limits of that verdict, stated plainly: the DRC deck runs on sampled
windows, and the nine draws run on this layout cover 368 of the die's 726
(runs/2026-12-23-closure.rst); the other windows were not checked.
Sign-off's own RTL match proves all but 1,559 of its 46,672 compare points
and covers those by 20,000 random cycles; the project's equivalence proof
of the final netlist is complete (exit 0, 3,509 compare points), both with
scan_en held at 0. The SRAMs are black boxes with typical timing views and
the specification's power figures. Four mutants survive the bench: they are
argued unobservable at the ports, or caught only by the rate sequencer's
unit bench (runs/2026-12-23-signoff.rst).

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage, under build/ |
| `make check`, `make check-layout` | floorplan targets on the placed layout; outline, utilization, pins, macros, SLVT share, skew, insertion, router violations and slack on the final layout |
| `make early` | the early sign-off run on the placed DEF |
| `make check-scan`, `netsim`, `modeswitch`, `final-sims` | scan shift, four-state run after reset and rate switches, on the placed and on the final netlist |
| `make equiv`, `make equiv-early` | the final netlist against the RTL; the synthesized and placed netlists |
| `make views` | hand-off views under build/views: GDS, DEF, LEF, Liberty for each mode and corner, netlist, SPEF, SDC |
| `make signoff-layout` | sign-off's layout and timing checks on the final layout |
| `make signoff` | every stage to GDS and the views, the whole sign-off (recorded in runs/signoff.csv), then check-layout, the final-netlist runs and the equivalence proof on the same layout; fails unless SIGNOFF PASS and every own check passes |
| `make ci` | what CI runs: `make test`, placement and its checks, then the final layout, `check-layout`, `equiv`, the final-netlist runs and `signoff-layout` |

The test command is `make ci`. The whole sign-off is `make signoff`
(65 minutes from a clean clone: the flow on 8 threads, 18 minutes, then sign-off at `-j 7`;
sign-off needs up to 30 GB). A stage reruns only when its inputs' content changes. build/
may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets, floorplan and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
