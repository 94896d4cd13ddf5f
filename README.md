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
clocks. The block synthesizes to 93,686 cells around 26 SRAM macros, with
one detection lane (N_LANES = 1, see below), and holds 114,721 logic cells
once scan, clock trees and repair are in (commit 4ae1501).

![routed layout](doc/layout.png)

The picture shows the floorplan of the routed layout of release 1.0
(commit 1f09855):
the grid buffer's ten memories north, the H store's ten south, the weight
and tap memories east, standard cells grey and the clock tree in colour,
with signal and supply routes left out. The grid and LLR pins are on the
west edge, and the clock and bus pins on the north edge.

## Targets and results

The release 1.0 column comes from its release run and the whole run
`signoff-1f09855` of the same layout, with the project's own checks on it;
the commit 4ae1501 column from the run `signoff-4ae1501`, `make signoff` on a
clean clone after the fix of finding V1. Both ran every stage to GDS and
the whole sign-off (at SS for setup and at SS and FF for hold, on parasitics
that sign-off extracts itself). The release run and figures are in
[runs/2026-12-24-release.rst](runs/2026-12-24-release.rst), and the fix's
run in [runs/2026-12-24-fix.rst](runs/2026-12-24-fix.rst).

| Target | Limit | Release 1.0 | Commit 4ae1501 | Check |
|---|---|---|---|---|
| Setup, fast mode, SS / FF | WNS 0 | +11.5 ps / +308.8 ps, TNS 0 | +26.7 ps / +296.1 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / FF | WNS 0 | +527.6 ps / +682.9 ps, TNS 0 | +532.0 ps / +694.1 ps, TNS 0 | sign-off slack |
| Hold, every mode, SS / FF | WNS 0 | +28.9 ps / +11.5 ps | +23.0 ps / +6.9 ps | sign-off slack |
| clk_core skew at SS | 60 ps | 25.2 ps in both modes | 24.7 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 351.2 ps (clk_fast), 341.5 ps (clk_slow) | 345.8 ps (clk_fast), 335.6 ps (clk_slow) | check-layout |
| clk_core phases, every one | at least 476 ps | missed: 449.0 ps low at the registers at SS, 465.6 ps at FF; timed run 463.2 / 471.1 ps | missed: 451.3 ps low at the registers at SS, 467.8 ps at FF (duty-cycle distortion of the clock path); timed run: 464.1 ps low at SS, 472.3 ps at FF at the test mux output, no shorter pulse at the switches | clock-duty, timed mode-switch run |
| clk_core phases at rate switches, zero delay | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| SLVT share of logic cells | at most 28% | 17.4% (20,731 of 119,252) | 25.2% (28,953 of 114,721) | check-layout |
| Static IR drop at SS | 3% per rail | 1.22% on VDD, 1.22% on VSS | 1.21% on VDD, 1.35% on VSS | sign-off ir |
| Utilization | 63% planned | 63.0% planned, 67% placed | 63.1% planned, 67.6% placed | check-layout |
| Outline | 3:2, long edge west | 216.9 x 325.4 um | 216.9 x 325.4 um | check-layout |
| Die area | at most 70,600 um2 | 70,557 um2 | 70,557 um2 | sign-off goals |
| Pins | grid and LLR west in order, the rest north | as planned, and as the tables | as planned, and as the tables | check-layout, pin-tables-check |
| Routing layers | M1 to M7 | M1 to M7 | M1 to M7 | sign-off routing |
| Router violations | none | 0 | 0 | check-layout |
| Kit DRC | clean | 0 markers of the judged rules in 9 draws, 368 distinct windows of 726 | 0 markers of the judged rules in the default draw and draws 1 and 2, 271 distinct windows of 726 | sign-off drc |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with release bars, 29 checks passed | SIGNOFF PASS, 28 checks passed (no release run) | sign-off, `make signoff` |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | 28 cycles | sign-off bench |
| Span of 5,088 REs | at most 9,366 cycles | 5,087 cycles | 5,087 cycles | sign-off bench |
| REs per lane per cycle | at least 0.98 | 1.000 | 1.000 | sign-off goals |
| Cells (planned 85,000) | at most 1.5 times the plan, 127,500 synthesized | 93,802 | 93,686 (93,544 without buffers and ties, as sign-off counts) | sign-off size |
| Coverage | 90% lines and branches | 99.0% and 97.6% | 99.0% and 97.7% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,509 compare points) | proved (3,509 compare points) | `make equiv` |
| Resets, 100 ns in every cycle of each transfer between clocks | block recovers, next slot bit-exact | missed: 11 of 12 cases (V1, hresetn during a weight store) | 474 points, 12 of 12 cases pass | reset sweep, final netlist |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples | 0 unknown in 95,829 and 44,705 samples | four-state run, final netlist |
| Scan chains | 16, hclk apart | 29,184 bits shifted, none wrong | 34,469 bits shifted, none wrong | scan shift, final netlist |
| Hand-off views | read back and agree | read back; Liberty output derate missing, database unreadable by OpenROAD (open) | not run on this layout | views-check |

## Status

Closed: the specification and interface specification (with both pin
orders as tables), the reference model, the RTL (frozen at commit 1fd2598,
with one later fix, V1), the testbench with twelve bit-exact runs, the
constraints of all three modes, and the flow from synthesis through scan,
placement, clock tree, routing, repair on extracted parasitics, fill and
GDS, with the hand-off views.

Release 1.0 is tag v1.0 (commit f99c2a9), the layout of commit 1f09855.
Its release run (`signoff run --release`) ended in SIGNOFF PASS, 29 checks
passed, every figure equal to the record. The reset sweep, written for the
release, then found finding V1: hresetn alone in the first cycles of a
memory store wrote a zero word into a weight memory. Commit 4ae1501 fixes
it, and `make signoff` on a clean clone of it ended in SIGNOFF PASS (28
checks passed) with the reset sweep, scan shift, four-state, zero-delay
mode-switch runs, check-layout and the equivalence proof passing on its
final netlist. No release run was made of commit 4ae1501.

Open, each in signoff/pending with its figure:

- clock-duty and modeswitch-timed. The clock path's cells fall more slowly
  than they rise, so with a 50% duty clk_fast clk_core's low phase is
  451.3 ps at the registers at SS, against the specification's 476 ps.
  A 50% source leaves 0.38 ps of distortion for the whole path, which no
  cell choice meets (the best swaps tried reach 470.5 ps); it needs a
  duty-cycle correction stage or a source duty specified above 50%. The
  timed run's LLR compare at SS is unchecked, since the bench samples the
  outputs before they settle at SS.
- views-check. The Liberty models' output arcs lack the constraints' 5%
  OCV derate, which the chip must apply to them until they are written
  again, and the routed database does not read in the installed OpenROAD,
  so integration takes the DEF.

The DRC deck runs on sampled windows (368 of 726 checked on release 1.0,
271 on commit 4ae1501). Sign-off's own RTL match leaves 1,559 of its 46,672
compare points to random cycles; the project's equivalence proof of the
final netlist is complete, both with scan_en held at 0. The SRAMs are black
boxes with typical timing views and the specification's power figures, so
figures through them are estimates. Four mutants survive the bench and are
argued in runs/2026-12-23-signoff.rst; mutant 16 was looked at again for the
release (runs/2026-12-24-release.rst). Sign-off passes, but because the
clock-phase target is missed the block is not signed off against every
target of the specification.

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
| `make signoff` | every stage to GDS and the views, the whole sign-off (recorded in runs/signoff.csv), then check-layout, the final-netlist runs, the reset sweep, the clock duty report, the timed mode-switch run and the equivalence proof on the same layout; fails unless SIGNOFF PASS and every own check passes |
| `make resets`, `make resets-final` | 100 ns reset pulses in every cycle of the commit, store and rate handshakes, on the RTL and on the final netlist |
| `make clock-duty`, `make modeswitch-timed` | clk_core's phases from static timing of the final layout, and the rate switches simulated with its delays (SDF at SS and FF) |
| `make views-check` | every hand-off view read back with OpenROAD, OpenSTA and KLayout, and each Liberty model compared with the block's own port timing |
| `make pin-tables-check` | the interface specification's pin tables against the pin script and, with PINS_DEF, a DEF |
| `make ci` | what CI runs: `make test` (with the pin tables), placement and its checks, then the final layout, `check-layout`, `equiv`, the final-netlist runs, `signoff-layout` and the pin tables against the final DEF |

The test command is `make ci`. The whole sign-off is `make signoff`, which
took 55 minutes from a clean clone of commit 4ae1501 (the flow on eight
threads, sign-off at `-j 7`, then the own checks) and needs up to 30 GB. A
stage reruns only when its inputs' content changes. build/ may be a link to
a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets, floorplan and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): reset coverage and the clock phases
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
