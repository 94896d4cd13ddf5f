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
commit cd1392a). Release 1.3 adds a Doppler class override to CFG_DOPPLER
as an engineering change order on that layout: 291 cells, no start cell
moved or removed.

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
| 1.3 | a25e7d4 | [runs/2026-12-25-release-1.3.rst](runs/2026-12-25-release-1.3.rst), [runs/2026-12-25-eco-1.3.rst](runs/2026-12-25-eco-1.3.rst) | Doppler class override (CFG_DOPPLER CLASS and FORCE) as an ECO on release 1.2's routed layout; views-check passes again |

## Targets and results

The release 1.2 column comes from `signoff-cd1392a`, `make signoff` on a
clean clone of commit cd1392a, and the release run on that layout. The
release 1.3 column comes from `signoff-a25e7d4`, `make signoff` on a
clean clone of commit a25e7d4, which rebuilt release 1.2's DEF bit for bit
and the ECO on it; own checks marked so ran on the same layout as the
working tree builds it (equal DEF digest). The power work is in
[runs/2026-12-24-power.rst](runs/2026-12-24-power.rst), the ECO in
[runs/2026-12-25-eco-1.3.rst](runs/2026-12-25-eco-1.3.rst).

| Target | Limit | Release 1.2 (layout of commit cd1392a) | Release 1.3 (ECO layout of commit a25e7d4) | Check |
|---|---|---|---|---|
| Setup, fast mode, SS / TT / FF | WNS 0 | +14.9 / +196.0 / +273.3 ps, TNS 0 | +14.8 / +194.3 / +272.9 ps, TNS 0 | sign-off slack |
| Setup, slow and shift modes, SS / TT / FF | WNS 0 | +337.8 / +375.9 / +396.0 ps, TNS 0 | +337.8 / +375.9 / +396.0 ps, TNS 0 | sign-off slack |
| Hold, every mode, SS / TT / FF | WNS 0 | +30.4 / +17.9 / +12.1 ps | +30.4 / +17.9 / +12.1 ps | sign-off slack |
| Power, sign-off workload at SS in the fast mode | at most 124.0 mW | 63.3 mW (macros 36.2, of which 27.6 the specification's figures; registers 11.0; clock tree 5.3; leakage 4.3). Of the 74.5 mW fall from release 1.1, 68.4 mW is the memories' clock pin energy in their abstract, an estimate, and 5.8 mW is in registers, clock tree and logic | 63.3 mW (63.334; macros 36.2, sequential 11.0, combinational 10.8, clock 5.3, leakage 4.3) | sign-off power and goals |
| clk_core skew at SS | 60 ps | 22.0 ps in both modes | 22.1 ps in both modes | check-layout |
| Insertion delay from the PLL pin at SS | 380 ps | 375.4 ps (clk_fast), 364.9 ps (clk_slow) | 375.4 ps (clk_fast), 364.9 ps (clk_slow) | check-layout |
| clk_core phases, every one | at least 476 ps | missed: 469.73 ps high at the registers at SS, 472.43 ps low at FF; mux output 475.5 / 475.2 ps; timed run 474.3 / 475.4 ps at clk_core | missed: 469.72 ps high at the registers at SS, 472.44 ps low at FF; mux output 475.5 / 475.2 ps | clock-duty, timed mode-switch run |
| clk_core phases at rate switches, zero delay | at least 476 ps | 476 ps over 8 switches, LLRs bit-exact | 476 ps over 8 switches, LLRs bit-exact | mode-switch run, final netlist |
| SLVT share of logic cells | at most 28% | 8.4% (10,174 of 120,458) | 8.4% (10,186 of 120,749) | check-layout |
| Static IR drop at SS | 3% per rail | 0.78% on VDD, 0.69% on VSS | 0.78% on VDD, 0.69% on VSS | sign-off ir |
| Outline, die area | 3:2, at most 70,600 um2 | 216.9 x 325.4 um, 70,557 um2 | the same outline, pins and pin order (frozen check) | check-layout, sign-off frozen |
| Router violations | none | 0 | 0 | check-layout |
| ECO cells | moved 0, removed 0, added at most twice the plan (266) | | moved 0, removed 0, added 291, resized 0 (plan 266, goal at most 532) | sign-off frozen and goals |
| ECO nets rerouted | recorded | | 538 (sign-off); 246 start nets and 292 new ones in the project's wire comparison; of the start nets 5 outside the ECO's own, moved by the router's repair; no clock net but the three leaves that gained registers | sign-off frozen, eco1-route |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with release bars, 29 checks passed, record equal, goals with power | SIGNOFF PASS, 29 checks passed, goals with cells_moved, cells_removed and cells_added (`make signoff` on a clean clone, run signoff-a25e7d4); release run SIGNOFF PASS with the release bars, 30 checks passed, record equal | sign-off, `make signoff` |
| Kit DRC | clean | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | 0 markers of the judged rules in the default draw and draws 1 to 4, 312 distinct windows of 726 | sign-off drc |
| Span of 5,088 REs, REs per lane per cycle | at most 9,366 cycles, at least 0.98 | 5,087 cycles, 1.000 | 5,087 cycles, 1.000 | sign-off bench, goals |
| Control outputs after reset | never unknown | 0 unknown in 95,829 and 44,705 samples | 0 unknown in 95,829 and 44,705 samples (and 72,804 and 172,876 in ahb and patterns) | four-state run, final netlist |
| Latency, last DMRS RE to first LLR beat | at most 34 cycles | 28 cycles | 28 cycles | sign-off bench |
| Coverage | 90% lines and branches | 99.0% and 97.4% | 99.03% and 97.55% (patched RTL and bench) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (the same four survivors) | sign-off mutants |
| Equivalence, final netlist to RTL | proof | proved (3,594 compare points) | proved against the patched RTL (3,594 compare points) | `make equiv`, `make eco1-equiv` |
| Resets, 100 ns in every cycle of each transfer between clocks | block recovers, next slot bit-exact | 474 points, 12 of 12 cases pass | 12 of 12 cases pass | reset sweep, final netlist |
| Scan chains | 16, hclk apart | 34,469 bits shifted, none wrong | 34,837 bits shifted, none wrong (chains 0 and 7 eight registers longer) | scan shift, final netlist |
| Hand-off views | read back and agree | every view reads back; largest model difference 1.5 ps with the flat timing's held-pin arcs cut | every view reads back and agrees, largest model difference 1.5 ps | views-check |

## Status

Closed: the specification and interface specification (with both pin
orders as tables), the reference model, the RTL (frozen at commit 1fd2598,
with three later changes: the fix of finding V1, the clock path, and the
clock gates of release 1.2), the testbench with twelve bit-exact runs, the
constraints of all three modes, and the flow from synthesis through scan,
placement, clock tree, routing, repair on extracted parasitics, leakage
recovery, fill and GDS, with the hand-off views, which read back and agree
with the block's own timing under the derate convention of the integration
notes.

Release 1.2 is the layout of commit cd1392a (SIGNOFF PASS, release run with
its bars). Of its power fall from 137.8 mW to 63.3 mW, 68.4 mW is the clock
pin energy that the memories' abstract charges on every edge whatever ce
is. A compiled SRAM gated internally by its ce would draw much less when
idle, so that part is an estimate. Another 0.3 mW is the abstract's other
figures, and 5.8 mW (registers 3.2, clock tree 1.4, combinational logic
1.2) does not rest on the abstract (power record of release 1.2).

Release 1.3 adds the Doppler class override (CFG_DOPPLER CLASS and FORCE)
as an engineering change order on release 1.2's routed layout
([eco/](eco/), `eco/eco1.mk`, ECO record). The frozen RTL, bench and
scripts are unchanged, and `make` still rebuilds release 1.2's DEF bit for
bit. The patch changes RTL, model and cases in a copy under the build
folder. The ECO's plan counts 266 cells of the patched synthesis; the edit
adds 291 cells (16 registers, 52 branch buffers), moves and removes none,
and routes only its own nets with the others held, so that no clock net
moves but the three leaves that gained registers. Its netlist is proved
equal to the patched RTL.

`make signoff` on a clean clone of commit a25e7d4 rebuilt release 1.2's
DEF bit for bit (sha256 8bded753...), built the ECO, and ended in SIGNOFF
PASS with 29 checks passed (goals cells_moved 0, cells_removed 0,
cells_added 291 of at most 532, power 63.3 mW). Every own check passed but
clock-duty and modeswitch-timed, which stay open. The release run on that
layout (`--release`, own `--out`) ended in SIGNOFF PASS with 30 checks
passed and the record equal. The DRC draws with `--seed` 1 to 4 on that
layout passed with no judged marker (312 distinct windows of 726 with the
default draw). A clean clone of a25e7d4 no longer passes `signoff lock`,
since the lock now holds the RTL with the override.

Open, in signoff/pending with its figures:

- clock-duty and modeswitch-timed. Every buffer and mux cell of the kit
  falls more slowly than it rises. The shortest clk_core phase is 469.72 ps
  at the registers at SS and 472.44 ps at FF on release 1.3 (release 1.2:
  469.73 and 472.43 ps), and 475.5 / 475.2 ps at the mux output, against
  the specification's 476 ps. A 50% source leaves only 0.38 ps of
  distortion for both phases, so it needs a duty-cycle correction stage or
  a source duty specified above 50%. At SS release 1.3 is 0.01 ps shorter
  than release 1.2: the coupling of new wires to the clock tree, which the
  ECO route keeps one track away from the trunk.
- placed-slack-setup-fast-SS. Since the register clock gates, the placed
  timing at ideal clocks misses by 4.0 ps on the DMRS smoothing products;
  the clock tree stage closes it.

Also not closed: the DRC deck runs on sampled windows. Sign-off's own RTL
match leaves part of its compare points to random cycles; the project's
equivalence proofs are complete, with scan_en held at 0. The SRAMs are
black boxes with typical timing views, so figures through them, power
among them, are estimates. Four mutants survive the bench and are argued
in runs/2026-12-23-signoff.rst. Rarely loaded register groups remain
ungated (about 2.5 mW). The ECO leaves four start cells of the old read
path without a load, since no start cell may be removed, and the router's
repair moved five start signal nets beside the ECO's own. CI took 42
minutes on a clean clone of commit aff98c2 with a `make signoff` sharing
the machine, against the aim of 30. Because the clock-phase target is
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
| `make test` | lock, design, testbench, coverage and mutants by sign-off on the frozen RTL; model self-test; cases against the generator; unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `leakage`, `final` | the flow, one database per stage, under build/ |
| `make check`, `make check-layout` | floorplan targets on the placed layout; outline, utilization, pins, macros, SLVT share, skew, insertion, router violations and slack on the final layout |
| `make check-constraints`, `make check-constraints-final` | each mode's constraints in the flow's own timer, on the placed layout and on the final layout with its SPEF; fails on a name or pattern that matches nothing, an unconstrained or untimed endpoint, an input without a bound, or an exception that matches no path in any mode |
| `make eco1-src`, `eco1-synth`, `eco1-plan`, `eco1-place`, `eco1-route`, `eco1-fill`, `eco1-final` | the ECO of release 1.3: the patched copy, its synthesis, and one stage each on release 1.2's final layout |
| `make eco1-function`, `eco1-equiv` | sign-off's lock, design, bench, coverage and mutants on the patched copy; the ECO's netlist against the patched RTL |
| `make early` | the early sign-off run on the placed DEF |
| `make check-scan`, `netsim`, `modeswitch`, `final-sims` | scan shift, four-state run after reset and rate switches, on the placed (and synthesized) and on the final netlist |
| `make equiv`, `make equiv-early` | the final netlist against the RTL; the synthesized and placed netlists |
| `make views` | hand-off views under build/views: GDS, DEF, LEF, Liberty for each mode and corner, netlist, SPEF, SDC |
| `make signoff-layout` | sign-off's layout and timing checks on release 1.2's final layout (in CI without constrained, exceptions and sdc, which `make signoff` runs) |
| `make signoff` | release 1.2's layout, the ECO on it, the ECO's views, the whole sign-off of `signoff/agusan_slrx_eco1.toml` with `--record`, then the own checks on the ECO layout (check-layout with the wire comparison, scan shift, netlist and mode-switch runs, reset sweep, clock duty, timed mode switch, views-check, equivalence); fails unless SIGNOFF PASS and every own check passes. `make signoff-frozen` is the same for release 1.2's layout |
| `make resets`, `make resets-final` | 100 ns reset pulses in every cycle of the commit, store and rate handshakes, on the RTL and on the final netlist |
| `make clock-duty`, `make modeswitch-timed` | clk_core's phases from static timing of the final layout, and the rate switches simulated with its delays (SDF at SS and FF) |
| `make views-check` | every hand-off view read back with OpenROAD, OpenSTA and KLayout, the routed database with the place-and-route tool, and each Liberty model compared with the block's own port timing |
| `make power-modes`, `make power-idle` | power of the signed-off layout in FAST and SLOW at SS and TT on the workload's activity, split by unit, clock network and register group; sign-off's power on the idle window at the workload's end |
| `make pin-tables-check` | the interface specification's pin tables against the pin script and, with PINS_DEF, a DEF |
| `make ci` | what CI runs, in two lanes: the flow to the final layout on eight threads, then in the same lane `equiv`, the ECO's layout through GDS (`eco1-final`) and its proof (`eco1-equiv`); beside them `make test` with lock, design and bench only, the ECO's function checks (`eco1-function`), the placed layout's checks with `check-constraints` and early sign-off, then `check-layout`, `check-constraints-final` and the final-netlist runs next to `signoff-layout` on placement, macros, grid, routing and slack; then the pin tables against the final DEF |

The test command is `make ci`. The whole sign-off is `make signoff`. From
an empty build of commit a25e7d4 it reached the ECO's views in about 33 minutes
and its sign-off run took 41 minutes at `-j 10`, then the own checks (69 minutes together). Its
first invocation stopped at the sign-off step, which refused an output
folder that a run ended earlier in the same build folder had written into;
the folder was removed and `make signoff` ran again in the same clone with
every stage up to date. It ends in error while an own check fails, which
clock-duty and modeswitch-timed do.
CI (`.ci/run`, which installs pytest and runs `make ci`) runs the flow on
eight threads and the checks on the remaining cores. The frozen RTL and
testbench are locked, so CI runs sign-off's lock, design and bench on
them, and coverage and mutants on the ECO's patched copy. Sign-off's
layout run in CI keeps placement, macros, grid, routing and slack. Its
three mode audits behind constrained, exceptions and sdc took about 23
minutes each and now run in `make signoff` only; in their place the
constraint gates read every mode's constraints on the placed and on the
final layout in 6 and 12 s (runs record Constraint gates). Once the final
layout stands, the flow's lane proves its netlist, then builds the ECO
through GDS and proves its netlist. CI took 42 minutes (2,497 s) on a clean
clone of commit aff98c2 with an empty HOME, with `make signoff` of a clean
clone running beside it (before this change: 70 minutes on commit
08d1608).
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
