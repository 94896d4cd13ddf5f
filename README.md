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
clocks. The block holds about 92,000 cells and 26 SRAM macros, with one
detection lane (N_LANES = 1, see below).

![placed layout](doc/layout.png)

The picture is the placed design of commit 343c9d3 (power grid on top;
grid buffer north, H store south, weight and tap memories east).

## Targets and results

Figures are from commit c79517e, run `ci-c79517e` (the CI script on a clean
clone): testbench in the simulator, synthesis, placement with the scan
chains stitched, at SS with placement parasitics and ideal clocks. Nothing
is routed yet, so no figure below is a sign-off figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | bench, all runs |
| Span of 5,088 REs, first to last beat | at most 9,366 cycles | 5,087 cycles | bench, workload |
| REs per lane per cycle | at least 0.98 | 1.000 | bench, workload |
| Cells (planned 85,000) | under about 110,000 for one level | 91,678 | synthesis |
| Setup, fast mode, placed, SS | WNS 0 | +17.8 ps | placement |
| Setup, slow mode, placed, SS | WNS 0 | +679.9 ps | placement |
| Setup, shift mode, placed, SS | WNS 0 | +738.6 ps | placement |
| Hold, placed, SS, ideal clocks | WNS 0 | +34.2 ps | placement |
| Utilization | 63% | 63.0% planned, 66% placed | floorplan, placement |
| Outline | 3:2, long edge west | 216.5 x 324.8 um | floorplan |
| clk_core skew | 60 ps | not measured yet | |
| Insertion delay from either PLL pin | 380 ps | not measured yet | |
| SLVT share | at most 28% | about 21% in synthesis | synthesis |
| Static IR drop | 3% per rail | not measured yet | |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 97.9% and 96.6% (one run earlier) | sign-off coverage |
| Scan chains | 16, hclk apart | 16 (1 hclk, 15 clk_core), 29,184 bits shifted, none wrong | scan shift |
| clk_core phases at rate switches | at least 476 ps | 476 ps over 7 switches | mode-switch netlist run |
| Control outputs after reset | never unknown | 0 unknown in 44,705 samples (run rate_open) | four-state netlist run |

## Status

Closed: the specification and interface specification, the reference
model, the RTL of every unit at full size, the testbench (twelve runs, all
bit-exact against the model, including the review cases), mutants, the
constraints of all three modes, and the flow from synthesis through
placement with sixteen stitched scan chains, with placed timing met in
every mode and the early sign-off check passing. The scan shift, the
four-state run after reset and the mode-switch run pass on the
synthesized and placed netlists.

Open: the clock trees, routing, GDS and the whole sign-off run in every
mode and corner (the clock-tree and routing scripts are in progress and
not yet part of the flow); skew, insertion delay and IR drop are therefore
not measured. The equivalence proof (`make equiv`) ends undecided and is
not in CI. signoff/pending lists the open items with their figures. The
design is not signed off.

N_LANES is 1. The first synthesis gave 130,098 cells at two lanes, over the
about 110,000 cells that one level can be signed off at on this machine, and
92,228 at one lane (91,678 at commit 343c9d3), which is the nearest to
the planned 85,000. One lane
meets every throughput target (runs/2026-12-23-size.rst).

## Using it

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with
numpy and pytest, and the synthesis and layout tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | lock, design, testbench and mutants by sign-off; model self-test; cases against the generator; unit benches |
| `make synth`, `make floorplan`, `make place` | the flow, one database per stage, under build/ |
| `make check` | holds the placed design to the floorplan targets |
| `make early` | the early sign-off run on the placed DEF |
| `make check-scan`, `make netsim`, `make modeswitch` | scan shift, four-state run after reset and rate switches, on the netlists |
| `make equiv` | the netlists against the RTL (undecided so far) |
| `make ci` | what CI runs: `make test`, then placement, `make check`, the slack check, the three netlist runs and `make early` |

The test command is `make ci`. A stage reruns only when its inputs'
content changes. build/ may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, memories, latency, clocks and resets
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions
