# Agusan-SLRX

Agusan-SLRX is the two-layer NR sidelink PSSCH receiver of a V2X modem, as
one flat ASAP7 block at 1.05 GHz. It estimates the 2x2 channel on the DMRS
symbols, tracks Doppler between them, interpolates the channel in time and
turns every data RE into max-log LLRs (QPSK to 256QAM) through a 2x2 MMSE
detector. REs come from the FFT on a 64-bit valid/ready bus and LLRs leave
for the LDPC decoder on a 192-bit bus. A 32-bit AHB-Lite slave carries
configuration, weights and taps, the Doppler class override, status with
the store-error flag, and the rate switch between the two PLL clocks. The
block synthesizes to 93,457 cells with one detection lane around 26 SRAM
macros, and release 2.0's layout holds 122,537 logic cells with scan, clock
gates and trees, repair and 116 spare groups (3,016 cells). Release 2.1
added STATUS[8] STORE_ERR and IRQ_EN[8] on 22 of those spares, in metal and
vias only; release 2.2 gives a committed set only to a slot whose first
RE the port accepted after clk_core had seen the COMMIT, on 32 more; and
release 2.3 lets a slot claim a set only with the request that clk_core
saw when its first RE was accepted, so a commit that hresetn drops leaves
no claim for a later one, on 4 more.

![routed layout](doc/layout.png)

The routed layout of release 2.3 (commit 725e695): the grid buffer's ten
memories north, the H store's ten south, the weight and tap memories east,
standard cells grey and the clock tree in the colours of its routing
layers. Each spare group is marked in magenta by a box drawn 1 um larger
than its cells on every side. Signal and supply routes, fill and instance
names are left out, so the picture is release 2.1's to the pixel. The
grid and LLR pins are on the west edge, the clock
and bus pins on the north edge. The picture is drawn from the final DEF by
flow/picture.tcl and flow/picture_spares.py, with a palette of 16 colours.

## Releases

A release is the routed layout that `make signoff` built from a clean
clone of one commit, named by that commit.

| Release | Layout of commit | Record | What changed |
|---|---|---|---|
| 1.0 | 1f09855 | [release](runs/2026-12-24-release.rst) | first release |
| 1.1 | d594cd7 | [release](runs/2026-12-24-release-1.1.rst) | fix of finding V1, clock path of NAND and inverter pairs |
| 1.2 | cd1392a | [release](runs/2026-12-24-release-1.2.rst) | clock gates on the memories and three register groups, leakage recovery |
| 1.3 | a25e7d4 | [release](runs/2026-12-25-release-1.3.rst), [ECO](runs/2026-12-25-eco-1.3.rst) | Doppler class override as an ECO on release 1.2's layout |
| 2.0 | 4bdfdb7 | [release](runs/2026-12-25-release-2.0.rst), [spares](runs/2026-12-25-spares-2.0.rst) | the override in the RTL, a new base layout on release 1.3's outline and pins, 116 spare groups |
| 2.1 | c05a439 | [release](runs/2026-12-25-release-2.1.rst), [ECO](runs/2026-12-25-eco-2.1.rst) | STORE_ERR and IRQ_EN[8] as a metal-only ECO on release 2.0's spares (22 cells, 51 nets rerouted); rebuilt by `make signoff`, whose build applies the patch in eco/ to a copy |
| 2.2 | b04bff0 | [release](runs/2026-12-26-release-2.2.rst), [ECO](runs/2026-12-26-eco-2.2.rst) | a committed set goes only to a slot that starts after clk_core has seen it; clk_core skew judged with the memories; a metal-only ECO on release 2.1's layout (32 spares, 69 nets rerouted) |
| 2.3 | 725e695 | [release](runs/2026-12-26-release-2.3.rst), [ECO](runs/2026-12-26-eco-2.3.rst) | a set committed after hresetn never goes to a slot that started before it; a metal-only ECO on release 2.2's layout (4 spares, 10 nets rerouted) |

## Targets and results

Release 2.3's figures come from the ECO layout of commit 725e695, in the
runs `signoff-725e695` (`make signoff` on a clean clone, with its own
checks), `release-2.3` and `drc-2.3-seeds`. Release 2.2's come from the ECO layout of
commit b04bff0, in `signoff-b04bff0`, `release-2.2` and `drc-2.2-seeds`.
The release records break them down. Slack is in ps at SS / TT / FF, with
TNS 0 everywhere.

| Target | Limit | Check | Release 2.2 | Release 2.3 |
|---|---|---|---|---|
| Setup, fast mode | WNS 0 | sign-off slack | +6.7 / +211.3 / +280.5 | +6.7 / +211.0 / +279.5 |
| Setup, slow and shift modes | WNS 0 | sign-off slack | +346.9 / +381.5 / +399.5 | +346.9 / +381.5 / +399.5 |
| Hold, every mode | WNS 0 | sign-off slack | +27.2 / +21.0 / +8.9 | +27.2 / +21.0 / +8.9 |
| Power, workload, fast mode at SS | 124.0 mW | sign-off power | 63.4 mW | 63.4 mW |
| clk_core skew at SS over every sink, the 26 memories included | 60 ps | check-layout | 36.5 ps | 36.5 ps |
| Insertion, clk_fast / clk_slow at SS | 380 ps | check-layout | 374.1 / 364.0 ps | 374.2 / 364.0 ps |
| clk_core phases, registers, SS / FF | 476 ps | clock-duty | missed: 470.28 / 472.83 ps | missed: 470.28 / 472.83 ps |
| clk_core phases at rate switches | 476 ps | mode-switch run | 476 ps, LLRs bit-exact | 476 ps, LLRs bit-exact |
| SLVT share of logic cells | 28% | check-layout | 8.7% (the same cells) | 8.7% (the same cells) |
| Static IR drop at SS, VDD / VSS | 3% | sign-off ir | 0.88% / 0.88% | 0.88% / 0.88% |
| Die area, outline 3:2 | 70,600 um2 | check-layout | 70,557 um2, release 2.0's die and 402 pins | the same |
| Router violations | none | check-layout | 0 | 0 |
| Base layers | metal-only change | sign-off frozen | 0 cells added, moved or removed; 69 nets rerouted (at most 69) | 0 cells added, moved or removed; 10 nets rerouted (at most 10) |
| Spare groups | a third of release 1.3's ECO in four neighbours | check-spares | 54 cells used, 2,730 free, every free landing clear | 58 cells used, 2,726 free, every free landing clear |
| Kit DRC, judged rules | clean | sign-off drc | 0 markers, five draws | 0 markers, three draws |
| Span of 5,088 REs | 9,366 cycles | sign-off bench | 5,087 cycles | 5,087 cycles |
| Latency, last DMRS RE to first LLR, symbols no faster than one per symbol period | 34 cycles | sign-off bench | 28 cycles | 28 cycles |
| Control outputs after reset | never unknown | four-state run | 0 unknown | 0 unknown |
| Coverage, lines / branches | 90% | sign-off coverage | 99.26% / 97.98% | 99.25% / 97.97% |
| Mutants caught | 85% of 30, 70% of 20 | sign-off mutants | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Equivalence, final netlist to RTL | proof | `make eco3-equiv`, `make eco4-equiv` | proved against the patched RTL | proved against the patched RTL |
| Resets of 100 ns in every handshake cycle | next slot bit-exact | reset sweep | 12 of 12 | 12 of 12 |
| Scan chains, 16, hclk apart | no bit wrong | scan shift | 34,989 bits | 34,989 bits |
| Hand-off views | read back and agree | views-check | within 1.5 ps | within 1.5 ps |
| Sign-off verdict | SIGNOFF PASS | `signoff` | PASS, 29 checks; release run 30 | PASS, 29 checks; release run 30 |

With symbols back to back, faster than one per symbol period, a span that
closes while the lane still drains an earlier one waits for it: up to
2,568 cycles at 106 RBs with an RE offered in every cycle (specification,
Pipeline and latency).

## Status

Closed: the specifications, the reference model, the RTL (frozen at
commit 1fd2598 with four later changes, and releases 2.1's, 2.2's and
2.3's changes as patches in eco/), the testbench, the constraints of the three
modes, the flow from synthesis through placement, clock tree, routing and
repair to fill, GDS, the hand-off views and the spare map, and the
metal-only ECOs on the spares. Release 2.3 passes sign-off and every own
check but clock-duty and modeswitch-timed. CI passed a clean clone of
a4b6f0f (release 2.3's build inputs; 725e695 changes only the spare
check) in 43 minutes beside a layout build and a sign-off run (run
ci-a4b6f0f), and release 2.2's inputs in 40 minutes alone (ci-43862a4),
against an aim of 30. The figures in this README come from the runs named
above, on the layouts of commits 725e695 and b04bff0.

Open, with their figures in signoff/pending and the release records:

- clock-duty and modeswitch-timed. Every buffer and mux cell of the kit
  falls more slowly than it rises, so the shortest clk_core phase stays
  under 476 ps. It needs a duty-cycle correction stage or a source duty
  above 50%, and until then the block is not signed off against every
  target of the specification. Releases 2.1 to 2.3 keep release 2.0's
  phases to the hundredth of a picosecond.
- The mux output's high phase at SS is 0.44 ps shorter than release 1.3's,
  against an allowance of 0.1 ps for the new base layout of release 2.0
  (spares record).
- CI took 40 minutes alone on release 2.2's inputs (ci-43862a4), against
  its aim of 30. The flow to the final DEF took 22.9 minutes and
  signoff-layout 15.8, where the same stage inputs took 14.8 and 10.6 in
  ci-ca070c0, and the ECOs and the last one's proof add 16 minutes after
  the final DEF; with release 2.3's third ECO they took 18 (ci-a4b6f0f,
  beside other runs).

Listed misses and limits: the DRC deck runs on sampled windows (270
of 726 with release 2.3's three draws, 308 with release 2.2's five); the SRAMs are black boxes with typical views,
so figures through them, power among them, are estimates; four mutants
survive the bench's default draw and six others a second draw (seed 2),
none of them in the new logic of releases 2.1 to 2.3 (ECO records); rarely
loaded register groups stay ungated; the reset sweep does not compare
STORE_ERR in the cycles where a word is written but its acknowledge has
not yet reached hclk (ECO record of release 2.1).

## Building and testing

The test command is `make ci`. The whole sign-off is `make signoff`.

`make final` builds the layout stage by stage under build/, and a stage
reruns only when its inputs' content changes. `make signoff` ends in error
while an own check fails, as clock-duty and modeswitch-timed do. The
verification notes list every command and what CI runs.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3 with numpy and pytest, and the synthesis, layout,
simulation and equivalence tools in [tools/](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocks, resets and floorplan
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): commands, CI, resets and clock phases
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/): the table of runs and a record of each run that decided something
