# Agusan-SLRX

Agusan-SLRX is the two-layer NR sidelink PSSCH receiver of a V2X modem, as
one flat ASAP7 block at 1.05 GHz. It estimates the 2x2 channel on the DMRS
symbols (descrambling, frequency-cover despreading, 8-tap Wiener
smoothing), tracks Doppler from one DMRS symbol to the next, interpolates
the channel in time with class-dependent weights, and turns every data RE
into max-log LLRs (QPSK to 256QAM) through a 2x2 MMSE detector. REs come
from the FFT on a 64-bit valid/ready bus and LLRs leave for the LDPC
decoder on a 192-bit bus. A 32-bit AHB-Lite slave carries configuration,
weight and tap loading, a Doppler class override, status and the rate
switch between the two PLL clocks. The block synthesizes to 93,457 cells
around 26 SRAM macros, with one detection lane (N_LANES = 1, see below),
and holds 122,537 logic cells once scan, clock gates and trees, repair and
116 spare groups (3,016 cells) are in (release 2.0, layout of commit
4bdfdb7).

![routed layout](doc/layout.png)

The picture shows the routed layout of release 2.0 (commit 4bdfdb7): the
grid buffer's ten memories north, the H store's ten south, the weight and
tap memories east, standard cells grey, the clock tree in colour and the
spare groups in magenta, with signal and supply routes left out
(flow/picture.tcl and flow/picture_spares.py on the final DEF of the clean
clone). The grid and LLR pins are on the west edge, and the clock and bus
pins on the north edge.

## Releases

A release is the routed layout that `make signoff` built from a clean
clone of one commit, named by that commit. Git tags are not part of the
repository as it lands.

| Release | Layout of commit | Record | What changed |
|---|---|---|---|
| 1.0 | 1f09855 | [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst) | first release |
| 1.1 | d594cd7 | [runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst) | fix of finding V1, clock path of NAND and inverter pairs for the clock phases |
| 1.2 | cd1392a | [runs/2026-12-24-release-1.2.rst](runs/2026-12-24-release-1.2.rst) | clock gates on the memories and three register groups, all gates in RVT, leakage recovery after routing: workload power 137.8 to 63.3 mW |
| 1.3 | a25e7d4 | [runs/2026-12-25-release-1.3.rst](runs/2026-12-25-release-1.3.rst), [runs/2026-12-25-eco-1.3.rst](runs/2026-12-25-eco-1.3.rst) | Doppler class override (CFG_DOPPLER CLASS and FORCE) as an ECO on release 1.2's routed layout; rebuilt by `make signoff` in a checkout of a25e7d4, whose build applies the patch in eco/ to a copy (that commit no longer passes the lock, which now holds the RTL with the override) |
| 2.0 | 4bdfdb7 | [runs/2026-12-25-release-2.0.rst](runs/2026-12-25-release-2.0.rst), [runs/2026-12-25-spares-2.0.rst](runs/2026-12-25-spares-2.0.rst) | the override in the RTL; a new base layout on release 1.3's outline, pins and pin order, with 116 spare groups for metal-only changes |

## Targets and results

The release 1.3 column comes from `signoff-a25e7d4`, `make signoff` on a
clean clone of commit a25e7d4, and the release run on that layout. The
release 2.0 column comes from `signoff-4bdfdb7`, `make signoff` on a clean
clone of commit 4bdfdb7 (release record), with the clock figures of its
own checks. The spares are in
[runs/2026-12-25-spares-2.0.rst](runs/2026-12-25-spares-2.0.rst).

| Target | Limit | Release 1.3 (ECO layout of commit a25e7d4) | Release 2.0 (layout of commit 4bdfdb7) | Check |
|---|---|---|---|---|
| Setup, fast mode, SS / TT / FF | WNS 0 | +14.8 / +194.3 / +272.9 ps, TNS 0 | +6.7 / +212.0 / +279.9 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / TT / FF | WNS 0 | +337.8 / +375.9 / +396.0 ps, TNS 0 | +346.9 / +381.5 / +399.5 ps, TNS 0 | sign-off slack |
| Hold, every mode, SS / TT / FF | WNS 0 | +30.4 / +17.9 / +12.1 ps | +27.2 / +21.0 / +8.9 ps, TNS 0 | sign-off slack |
| Power, sign-off workload at SS in the fast mode | at most 124.0 mW | 63.3 mW (macros 36.2, sequential 11.0, combinational 10.8, clock 5.3, leakage 4.3) | 63.4 mW (macros 36.2, sequential 11.0, combinational 11.4, clock 4.9, leakage 4.3); the memories' part is an estimate | sign-off power and goals |
| clk_core skew at SS | 60 ps | 22.1 ps in both modes | 36.5 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 375.4 ps (clk_fast), 364.9 ps (clk_slow) | 374.1 ps (clk_fast), 364.0 ps (clk_slow) | check-layout |
| clk_core phases, every one | at least 476 ps | missed: 469.72 ps high at the registers at SS, 472.44 ps low at FF; mux output 475.50 / 475.23 ps | missed: 470.28 ps high at the registers at SS, 472.83 ps high at FF; mux output 475.06 ps high at SS, 475.70 ps low at FF | clock-duty, timed mode-switch run |
| clk_core phases at rate switches, zero delay | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| SLVT share of logic cells | at most 28% | 8.4% (10,186 of 120,749) | 8.7% (10,673 of 122,537) | check-layout |
| Static IR drop at SS | 3% per rail | 0.78% on VDD, 0.69% on VSS | 0.88% on VDD (5.51 mV) and on VSS (5.55 mV) | sign-off ir |
| Outline, die area, pins | 3:2, at most 70,600 um2 | 216.9 x 325.4 um, 70,557 um2 | the same die, 402 pins with the same layers, shapes, places and order | check-layout, flow/pin_compare.py |
| Router violations | none | 0 | 0 | check-layout |
| Spare groups | a third of release 1.3's ECO within four neighbouring groups | | 116 groups of 26 cells, 3,016 cells, 389 um2; grid 16 um (neighbours 15.90 to 15.98 um); 97.6% of logic within 11.3 um of a group, 97.7% within 25.3 um of four; 2,552 of 2,552 open outputs reachable | check-spares |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (make signoff); release run SIGNOFF PASS with the release bars, 30 checks passed, record equal | SIGNOFF PASS, 28 checks passed (make signoff, run signoff-4bdfdb7); release run SIGNOFF PASS with the release bars, 29 checks passed, record equal | sign-off, `make signoff` |
| Kit DRC | clean | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | 0 markers of the judged rules in the default draw and draws 1 to 4, 309 distinct windows of 726 | sign-off drc |
| Span of 5,088 REs, REs per lane per cycle | at most 9,366 cycles, at least 0.98 | 5,087 cycles, 1.000 | 5,087 cycles, 1.000 | sign-off bench, goals |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples (and 72,804 and 172,876 in ahb and patterns) | the same counts, 0 unknown | four-state run, final netlist |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | 28 cycles | sign-off bench |
| Coverage | 90% lines and branches | 99.03% and 97.55% | 99.03% and 97.55% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (the same four survivors) | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved against the patched RTL (3,594 compare points) | proved (3,594 compare points, EQUIVALENT) | `make equiv` |
| Resets, 100 ns in every cycle of each transfer between clocks | block recovers, next slot bit-exact | 12 of 12 cases pass | 12 of 12 cases pass | reset sweep, final netlist |
| Scan chains | 16, hclk apart | 34,837 bits shifted, none wrong | 34,989 bits shifted, none wrong (the 232 spare registers on their chains) | scan shift, final netlist |
| Hand-off views | read back and agree | every view reads back and agrees, largest model difference 1.5 ps | every view reads back and agrees, largest model difference 1.5 ps | views-check |

## Status

Closed: the specification and interface specification (with both pin
orders as tables), the reference model, the RTL (frozen at commit 1fd2598,
with four later changes: the fix of finding V1, the clock path, the clock
gates of release 1.2 and the class override of release 1.3), the testbench
with twelve bit-exact runs, the constraints of all three modes, and the
flow from synthesis through scan, spare groups, placement, clock tree,
routing, repair on extracted parasitics, leakage recovery, fill and GDS,
with the hand-off views and the spare map.

Release 2.0 is the layout of commit 4bdfdb7. It takes the class override
of release 1.3 into the RTL, model and cases and lays the block out again
on release 1.3's outline, pins and pin order (flow/pin_compare.py: same
die, 402 pins with the same layers, shapes and places, same order). The
layout carries 116 spare groups on a 16 um grid, 3,016 cells in 389 um2
(specification, Spare groups; spares record). Every open spare output
keeps an M2 via landing, and a metal-only change can take the spares as
the integration notes describe. Release 1.3's ECO is retired from the
build; the ECO scripts in flow/ stay, made general, with a spare mode for
the next change.

`make signoff` on a clean clone of commit 4bdfdb7 ended its sign-off run
in SIGNOFF PASS with 28 checks passed, and every own check passed but
clock-duty and modeswitch-timed. The release run on that layout
(`--release`, own `--out`) ended in SIGNOFF PASS with 29 checks passed and
the record equal, and the DRC draws with `--seed` 1 to 4 passed (309
distinct windows of 726 with the default draw). The figures in this README
come from those runs and from the release's own checks.

Of the power fall from release 1.1's 137.8 mW to about 63 mW, 68.4 mW is
the clock pin energy that the memories' abstract charges on every edge
whatever ce is. A compiled SRAM gated internally by its ce would draw much
less when idle, so that part is an estimate (power record of release 1.2).

Open, in signoff/pending with its figures:

- clock-duty and modeswitch-timed. Every buffer and mux cell of the kit
  falls more slowly than it rises. On release 2.0 the shortest clk_core
  phase is 470.28 ps at the registers at SS and 472.83 ps at FF (release
  1.3: 469.72 and 472.44 ps), and 475.06 / 475.70 ps at the mux output
  (release 1.3: 475.50 / 475.23 ps), against the specification's 476 ps. A
  50% source leaves only 0.38 ps of distortion for both phases, so it needs
  a duty-cycle correction stage or a source duty specified above 50%.

Also not closed: the mux output's high phase at SS is 0.44 ps shorter than
release 1.3's, against an allowance of 0.1 ps for the new base layout. Its
trunk has the same three cells, but the last buffer stands three rows
higher and the mux's flip-flops nearer the NAND gate; holding them at
release 1.3's places recovered 0.29 ps there and cost 2.3 ps at the
registers at FF, so it was not taken (spares record). Setup at SS in the
fast mode holds with +6.7 ps at sign-off (release 1.3: +14.8 ps), after five lane registers took a
clock buffer of their own in the routed stage, since the tree builder
does not balance the clock gates' branches against each other. The DRC
deck runs on sampled windows. Sign-off's own RTL match leaves part of its
compare points to random cycles; the project's equivalence proofs are
complete, with scan_en held at 0. The SRAMs are black boxes with typical
timing views, so figures through them, power among them, are estimates.
Four mutants survive the bench and are argued in runs/2026-12-23-signoff.rst.
Rarely loaded register groups remain ungated (about 2.5 mW). The ECO
scripts' spare mode has been run on a test plan only (flow/eco_spares.py);
its scan table output and the timing of a low-Vt plan cell on an RVT spare
are unchecked. The clk_core arrivals at the port registers in the
integration notes are release 1.2's. CI took 51 minutes on a clean clone of commit 4bdfdb7 with an empty HOME, on ten of the machine's cores while `make signoff` of the release ran beside it, against the aim of 30 (an earlier CI run beside it ended when the kernel's out-of-memory killer stopped sign-off's routing check). Because the clock-phase target is
missed, the block is not signed off against every target of the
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `leakage`, `final` | the flow, one database per stage, under build/; placement inserts the spare groups, the eco stage is the repair on extracted parasitics |
| `make check`, `make check-layout` | floorplan targets on the placed layout; outline, utilization, pins (north pins at release 1.3's places), macros, SLVT share, skew, insertion, router violations and slack on the final layout |
| `make check-spares`, `make check-spares-bad` | the spare groups on the final layout: count, cell mix, spacing, reach, ties, dont_touch, clock leaf, scan chain and pin access; the same check on six broken copies, each of which must fail |
| `make check-constraints`, `make check-constraints-final` | each mode's constraints in the flow's own timer, on the placed layout and on the final layout with its SPEF; fails on a name or pattern that matches nothing, an unconstrained or untimed endpoint, an input without a bound, or an exception that matches no path in any mode |
| `make early` | the early sign-off run on the placed DEF |
| `make check-scan`, `netsim`, `modeswitch`, `final-sims` | scan shift, four-state run after reset and rate switches, on the placed (and synthesized) and on the final netlist |
| `make equiv`, `make equiv-early` | the final netlist against the RTL; the synthesized and placed netlists |
| `make views` | hand-off views under build/views: GDS, DEF, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and the spare map |
| `make signoff-layout` | sign-off's layout and timing checks on the final layout (in CI without constrained, exceptions and sdc, which `make signoff` runs) |
| `make signoff` | the layout, its views, the whole sign-off of `signoff/agusan_slrx.toml` with `--record`, then the own checks (check-layout, check-spares, scan shift, netlist and mode-switch runs, reset sweep, clock duty, timed mode switch, views-check, equivalence); fails unless SIGNOFF PASS and every own check passes |
| `make resets`, `make resets-final` | 100 ns reset pulses in every cycle of the commit, store and rate handshakes, on the RTL and on the final netlist |
| `make clock-duty`, `make modeswitch-timed` | clk_core's phases from static timing of the final layout, and the rate switches simulated with its delays (SDF at SS and FF) |
| `make views-check` | every hand-off view read back with OpenROAD, OpenSTA and KLayout, the routed database with the place-and-route tool, and each Liberty model compared with the block's own port timing |
| `make power-modes`, `make power-idle` | power of the signed-off layout in FAST and SLOW at SS and TT on the workload's activity, split by unit, clock network and register group; sign-off's power on the idle window at the workload's end |
| `make pin-tables-check` | the interface specification's pin tables against the pin script and, with PINS_DEF, a DEF |
| `make ci` | what CI runs, in two lanes: the flow to the final layout on eight threads, then in the same lane `equiv`; beside them `make test`, the placed layout's checks with `check-constraints` and early sign-off, then `check-layout`, `check-spares-bad`, `check-constraints-final` and the final-netlist runs next to `signoff-layout` on placement, macros, grid, routing and slack; then the pin tables against the final DEF |

The test command is `make ci`. The whole sign-off is `make signoff`. On
a clean clone of commit 4bdfdb7 its flow reached the views in about 40
minutes, and its sign-off run took 90 minutes at `-j 4` while CI ran
beside it, then the own checks. A first invocation in that clone lost its
sign-off run to the kernel's out-of-memory killer while another CI run
shared the machine; the output folder was removed and `make signoff` ran
again in the same clone with every stage up to date. It ends in error
while an own check fails, which clock-duty and modeswitch-timed do.
CI (`.ci/run`, which installs pytest and runs `make ci`) runs the flow on
eight threads and the checks on the remaining cores: sign-off's lock,
design, bench, coverage and mutants, the placed layout's checks and early
sign-off, then the final layout's checks, the spare check with its six
broken copies, the constraint gates and the final-netlist runs beside
sign-off's layout run (placement, macros, grid, routing and slack). Its
three mode audits behind constrained, exceptions and sdc run in
`make signoff` only; the constraint gates read every mode's constraints on
the placed and final layouts in seconds (runs record Constraint gates).
Once the final layout stands, the flow's lane proves its netlist. CI took
51 minutes (3,045 s) on a clean clone of commit 4bdfdb7 with an empty
HOME, limited to ten cores, with `make signoff` of the release running
beside it.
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
