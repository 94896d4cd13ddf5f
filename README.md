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

The picture is the routed layout of commit a643f4e (grid buffer north, H
store south, weight and tap memories east, grid and LLR pins on the west
edge).

## Targets and results

Figures are from the whole sign-off run `signoff-a643f4e` of the routed layout
of commit a643f4e, at SS for setup and at SS and FF for hold, on
parasitics that sign-off extracts itself, and from the project's own
layout checks on the same layout (`make check-layout`). The report excerpt
is in [runs/2026-12-23-signoff.rst](runs/2026-12-23-signoff.rst).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup, fast mode | WNS 0 | +11.5 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes | WNS 0 | +527.6 ps, TNS 0 | sign-off slack |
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
| Kit DRC | clean | fails: 247 M4 end-spacing and 32 M4 width markers in the sampled windows (pending) | sign-off drc |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | sign-off bench |
| Span of 5,088 REs | at most 9,366 cycles | 5,087 cycles | sign-off bench |
| REs per lane per cycle | at least 0.98 | 1.000 | sign-off goals |
| Cells (planned 85,000) | at most 1.5 times the plan, 127,500 synthesized | 93,802 | sign-off size |
| Coverage | 90% lines and branches | 99.0% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,509 compare points) | `make equiv` |
| clk_core phases at rate switches | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| Control outputs after reset | never unknown | 0 unknown in 58,111 samples | four-state run, final netlist |
| Scan chains | 16, hclk apart | 29,184 bits shifted, none wrong | scan shift, final netlist |

## Status

Closed: the specification and interface specification, the reference
model, the RTL (frozen at commit 1fd2598, see the specification), the
testbench with twelve bit-exact runs, the constraints of all three modes,
and the flow from synthesis through scan, placement, clock tree, routing,
repair on extracted parasitics, fill and GDS, with the hand-off views. On
the one routed layout, sign-off passes setup, hold, clocks, electrical,
constraints, exceptions, equivalence, RTL match, gate-level simulation,
crossings, structure, placement, macros, grid, routing, LVS, power and
IR drop in every mode at both corners.

Open: the kit DRC deck finds 279 markers of two M4 rules (M4.S.2, M4.W.5) in its sample of 146 of the 726 windows, beside the pin access of the weight memories and at short M4 pieces of via stacks; the router's own check of the same layout finds none. This is the one check that fails in the whole sign-off run, so the layout is not yet clean. The four surviving mutants are argued unobservable at the ports, or caught only by the rate sequencer's unit bench (runs/2026-12-23-signoff.rst). signoff/pending lists every open item with its figure. The
design is not signed off.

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
| `make ci` | what CI runs: `make test`, placement and its checks, then the final layout, `check-layout`, `equiv`, the final-netlist runs and `signoff-layout` |

The test command is `make ci`. The whole sign-off run is
`signoff run signoff/agusan_slrx.toml` (about 55 minutes at `-j 8` and up
to 30 GB). A stage reruns only when its inputs' content changes. build/
may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets, floorplan and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
