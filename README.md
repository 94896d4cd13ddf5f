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
clocks. The block synthesizes to 91,655 cells around 26 SRAM macros, with
one detection lane (N_LANES = 1, see below), and holds 116,054 logic cells
once scan, clock trees and repair are in (release 1.1, commit d594cd7).

![routed layout](doc/layout.png)

The picture shows the floorplan of the routed layout of release 1.1
(commit d594cd7):
the grid buffer's ten memories north, the H store's ten south, the weight
and tap memories east, standard cells grey and the clock tree in colour,
with signal and supply routes left out. The grid and LLR pins are on the
west edge, and the clock and bus pins on the north edge.

## Targets and results

The release 1.0 column comes from its release run and the whole run
`signoff-1f09855` of the same layout, with the project's own checks on it.
The release 1.1 column comes from `signoff-d594cd7`, `make signoff` on a
clean clone of commit d594cd7, and the release run on that layout. Both ran
every stage to GDS and the whole sign-off (at SS for setup and at SS and FF
for hold, on parasitics that sign-off extracts itself). The runs and
figures are in [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst)
and [runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst).

| Target | Limit | Release 1.0 (layout of commit 1f09855) | Release 1.1 (layout of commit d594cd7) | Check |
|---|---|---|---|---|
| Setup, fast mode, SS / TT / FF | WNS 0 | +11.5 / +250.6 / +308.8 ps, TNS 0 | +17.4 / +249.3 / +306.2 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / TT / FF | WNS 0 | +527.6 / +628.7 / +682.9 ps, TNS 0 | +324.8 / +363.7 / +384.3 ps, TNS 0 (the clock mux's enable latch, a half-cycle check) | sign-off slack |
| Hold, every mode, SS / TT / FF | WNS 0 | +28.9 / +19.6 / +11.5 ps | +22.2 / +14.6 / +10.4 ps | sign-off slack |
| clk_core skew at SS | 60 ps | 25.2 ps in both modes | 38.9 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 351.2 ps (clk_fast), 341.5 ps (clk_slow) | 342.0 ps (clk_fast), 339.1 ps (clk_slow) | check-layout |
| clk_core phases, every one | at least 476 ps | missed: 449.0 ps low at the registers at SS, 465.6 ps at FF; timed run 463.2 / 471.1 ps | missed: 469.1 ps low at the registers at SS, 471.6 ps high at FF; mux output 473.7 / 474.8 ps; timed run 471.9 / 474.6 ps at clk_core, no shorter pulse at the switches | clock-duty, timed mode-switch run |
| LLRs after every rate switch, with the layout's delays | bit-exact | FF only (SS unchecked) | bit-exact at SS and FF, 2,917 beats over 8 switches, no output move inside its window | timed mode-switch run |
| clk_core phases at rate switches, zero delay | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| SLVT share of logic cells | at most 28% | 17.4% (20,731 of 119,252) | 21.4% (24,890 of 116,054) | check-layout |
| Static IR drop at SS | 3% per rail | 1.22% on VDD, 1.22% on VSS | 1.54% on VDD, 1.43% on VSS | sign-off ir |
| Power, sign-off workload at SS | estimate | 137.4 mW | 137.8 mW | sign-off power |
| Utilization | 63% planned | 63.0% planned, 67% placed | 62.9% planned, 67.8% placed | check-layout |
| Outline | 3:2, long edge west | 216.9 x 325.4 um | 216.9 x 325.4 um | check-layout |
| Die area | at most 70,600 um2 | 70,557 um2 | 70,557 um2 | sign-off goals |
| Pins | grid and LLR west in order, the rest north | as planned, and as the tables | as planned, and as the tables | check-layout, pin-tables-check |
| Routing layers | M1 to M7 | M1 to M7 | M1 to M7 | sign-off routing |
| Router violations | none | 0 | 0 | check-layout |
| Kit DRC | clean | 0 markers of the judged rules in 9 draws, 368 distinct windows of 726 | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | sign-off drc |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with release bars, 29 checks passed | SIGNOFF PASS with release bars, 29 checks passed, record equal | sign-off, `make signoff` |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | 28 cycles | sign-off bench |
| Span of 5,088 REs | at most 9,366 cycles | 5,087 cycles | 5,087 cycles | sign-off bench |
| REs per lane per cycle | at least 0.98 | 1.000 | 1.000 | sign-off goals |
| Cells (planned 85,000) | at most 1.5 times the plan, 127,500 synthesized | 93,802 | 91,655 (91,515 without buffers and ties, as sign-off counts) | sign-off size |
| Coverage | 90% lines and branches | 99.0% and 97.6% | 99.0% and 97.7% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,509 compare points) | proved (3,507 compare points) | `make equiv` |
| Resets, 100 ns in every cycle of each transfer between clocks | block recovers, next slot bit-exact | missed: 11 of 12 cases (V1, hresetn during a weight store) | 474 points, 12 of 12 cases pass | reset sweep, final netlist |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples | 0 unknown in 95,829 and 44,705 samples | four-state run, final netlist |
| Scan chains | 16, hclk apart | 29,184 bits shifted, none wrong | 34,469 bits shifted, none wrong | scan shift, final netlist |
| Hand-off views | read back and agree | read back; Liberty output derate missing, database unreadable by OpenROAD (open) | every view reads back and agrees, the routed database in the place-and-route tool; every model arc within tolerance (largest 6.4 ps), derate convention stated in the integration notes | views-check |

## Status

Closed: the specification and interface specification (with both pin
orders as tables), the reference model, the RTL (frozen at commit 1fd2598,
with two later changes: the fix of finding V1 and the clock path below),
the testbench with twelve bit-exact runs, the constraints of all three
modes, and the flow from synthesis through scan, placement, clock tree,
routing, repair on extracted parasitics, fill and GDS, with the hand-off
views, which read back and agree with the block's own timing under the
derate convention of the integration notes. The routed database reads back
in the place-and-route tool that wrote it (schema 0.139); OpenROAD releases
that read only schema 0.129 take the DEF.

Release 1.1 is tag v1.1, the layout of commit d594cd7. It carries the fix
of finding V1 (commit 4ae1501) and a clock path built for duty cycle: the
clock mux's gates and OR and clk_core's test mux are NAND pairs, and the
flow turns the top of each clock trunk and of the clk_core tree into
inverter pairs (run record of the clock phase attempts). `make signoff` on a clean
clone ended in SIGNOFF PASS (28 checks passed), and the release run on that
layout in SIGNOFF PASS with the release bars (29 checks passed, every
figure equal to the record). Release 1.0 is tag v1.0 (commit f99c2a9), the
layout of commit 1f09855.

Open, in signoff/pending with its figures:

- clock-duty and modeswitch-timed. Every buffer and mux cell of the kit
  falls more slowly than it rises. With the NAND and inverter pairs the
  shortest clk_core phase is 469.1 ps at the registers at SS (451.3 ps
  before), 471.6 ps at FF, and 473.7 / 474.8 ps at the mux output, against
  the specification's 476 ps. What is left differs from sink to sink in the
  lower tree levels, and a 50% source leaves only 0.38 ps of distortion for
  both phases, so it needs a duty-cycle correction stage or a source duty
  specified above 50%. The timed run is otherwise clean: LLRs bit-exact at
  SS and FF over eight switches and no output move inside its window.

The DRC deck runs on sampled windows (312 of 726 checked on release 1.1,
368 on release 1.0). Sign-off's own RTL match leaves 1,569 of its 47,089
compare points to random cycles; the project's equivalence proof of the
final netlist is complete, both with scan_en held at 0. The SRAMs are black
boxes with typical timing views and the specification's power figures, so
figures through them are estimates. Four mutants survive the bench and are
argued in runs/2026-12-23-signoff.rst; mutant 16 was looked at again for
release 1.0 (runs/2026-12-24-release.rst). Sign-off passes, but because the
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
| `make signoff` | every stage to GDS and the views, the whole sign-off (recorded in runs/signoff.csv), then check-layout, the final-netlist runs, the reset sweep, the clock duty report, the timed mode-switch run, views-check and the equivalence proof on the same layout; fails unless SIGNOFF PASS and every own check passes |
| `make resets`, `make resets-final` | 100 ns reset pulses in every cycle of the commit, store and rate handshakes, on the RTL and on the final netlist |
| `make clock-duty`, `make modeswitch-timed` | clk_core's phases from static timing of the final layout, and the rate switches simulated with its delays (SDF at SS and FF) |
| `make views-check` | every hand-off view read back with OpenROAD, OpenSTA and KLayout, the routed database with the place-and-route tool, and each Liberty model compared with the block's own port timing |
| `make pin-tables-check` | the interface specification's pin tables against the pin script and, with PINS_DEF, a DEF |
| `make ci` | what CI runs: `make test` (with the pin tables), placement and its checks, then the final layout, `check-layout`, `equiv`, the final-netlist runs, `signoff-layout` and the pin tables against the final DEF |

The test command is `make ci`. The whole sign-off is `make signoff`, which
took 96 minutes from a clean clone of commit d594cd7 (the flow on eight
threads, sign-off at `-j 7`, then the own checks, with other runs sharing
the machine) and needs up to 30 GB. It ends in error while an own check
fails, which clock-duty and modeswitch-timed do.
CI (`.ci/run`, which installs pytest and runs `make ci`) took 72 minutes on
a clean clone of commit d594cd7 with an empty HOME, with other runs sharing
the machine. A stage reruns only when its inputs' content changes. build/ may be a link to
a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets, floorplan and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): reset coverage, the clock phases and the timed mode-switch run
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
