Spare groups of release 2.0
===========================

Release 2.0 is a new base layout of release 1.3's function with spare
groups for later metal-only changes (specification, Spare groups). This
record covers the layout runs that led to commit 4bdfdb7, in the working
build and in clean clones with eight threads, and the spare check on the
result. The release
record gives the sign-off of that commit.

Spares
------

``make check-spares`` on release 2.0's final layout, in the clean clone of
4bdfdb7 (clock leaf list cut short)::

    check_spares: count: 116 groups (4 hclk, 112 clk_core) of 26 cells, 3016 cells placed, 388.99 um2
    check_spares: spacing: centres at most 0.279 um from their grid points, nearest neighbour 15.903 to 15.984 um (pitch 16 um)
    check_spares: reach: 119490 logic cells, 97.60% within 11.3 um of a group and 97.73% within 25.3 um of four; nearest group at most 89.975 um (rebuffer20449), fourth nearest at most 95.693 um (input19673)
    check_spares: ties: 5800 inputs on their own group's tie net (hi for buf inv nor2 oai22), 232 tie nets driven by their own tie cells, 2552 gate outputs without a net
    check_spares: dont_touch: 3016 spare cells in the dump, registers dont_touch 232, placement 3016 FIRM
    check_spares: clock: 232 registers on 88 ungated leaves, 2 to 7 tree cells below the test mux: clk_core clknet_leaf_102__017482_ ...
    check_spares: chain: 232 registers on chains of their domain, SI from the element before each, SE from port scan_en through 5 to 11 buffers and inverters
    check_spares: pin access: 2552 of 2552 open outputs have their M2 landing clear by 0.018 um, 6960 connected spare pins with 6960 on routed nets and 0 on single-pin nets, 1433489 M2 shapes read
    check_spares: pass (116 groups, 3016 cells, 2552 landings clear)

The 389 um2 of spares are 2.6% of the placed logic. The cells farther
than 11.3 um from a group (2.4%) stand among the macros, in the stores'
pin channels, beside the north pins and in the weight column, where the
grid keeps no point. ``make check-spares-bad`` runs the check on six
broken copies of the final layout, and each fails under its own item: an
input moved to the other tie net (ties), a group short of one cell
(count), an M2 wire across a held landing (pin access), a register clock
moved behind a clock gate (clock), a dont_touch flag cleared (dont_touch)
and a group moved 5 um (spacing).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 20a
     - spares after global placement, left to legalization
     - improve_placement moved spare registers up to 19 um from their
       group (spare_g111 spread over 20 um); the eco stage read 5
       end-of-line faults between held M2 tracks and neighbouring cells'
       M2 shapes and moved 3 cells for them; a TIEHI drove no load
   * - 20b
     - spares fixed at insertion on free sites; gate inputs split between
       TIEHI and TIELO; held tracks released before the eco stage's
       check; placement repair without the clock mux gating checks
     - placed +28.7 ps, final +5.9 ps at SS, 0 router faults; but the pin
       placer had moved 34 north pins (clock pins too) for the new
       netlist
   * - 20c
     - north pins from release 1.3's table
     - pins equal to release 1.3's; setup -21.7 ps after the routed
       repair on lane paths between clock gate branches, the repairs
       stopping on cost ("further steps gained less than they cost")
   * - 20d
     - repairs behind the tree with ``-area_per_period 10``, as that
       message asks
     - -9.6 ps after the routed repair (3 lane registers); with a clock
       buffer of their own for the registers still missing, +0.4 ps
       (commit f826457)
   * - 20f
     - ``make signoff`` on a clean clone of f826457
     - sign-off slack passed (fast SS setup +7.2 ps, hold +27.2 / +8.9 ps
       at SS / FF), but the five buffered registers were clocked at up to
       387.8 ps, over the 380 ps insertion target; the run was ended
   * - 21
     - clock buffers in SLVT, taken only where the register's clock
       arrives 15 ps or more under the insertion limit (commit 4bdfdb7)
     - on the same routed database: five registers clocked at 359.7 to
       373.3 ps, setup +0.4 ps, hold +23.4 / +13.3 ps at SS / FF
   * - 20e
     - attempt, not adopted: the clock mux flip-flops and the board
       clocks' trunk buffers placed where release 1.3 had them
     - mux output SS high 475.35 ps, but the shortest FF low phase at the
       registers 470.18 ps (2.3 ps under release 1.3)

Placement repair
----------------

With ideal clocks the placement repair reads the clock mux's gating checks
(``u_fast_nand/B``) as failing by 31 ps, which it cannot mend, and stops
there. Release 1.2 and 1.3 were left with the DMRS smoothing products
4.0 ps short at placement, and the first spare run 5.5 ps short even with
a 10 ps setup margin. A repair that also allowed threshold swaps changed
nothing. With those two checks left out of that one repair the products
close, and the placed timing ends at +18.3 ps (repair's own figure; the
placement report is in the CI run). The checks stay in the placement report
and in sign-off (+401 ps at placement), since the exclusion lives in the
repair's session only.

Clock tree
----------

At the first tree (placement parasitics, the clock report on the tree
stage's database), the spares' 232 more sinks gave 375.1 ps of insertion
and 32.0 ps of skew in run 20a, and 399.2 ps and 38.0 ps in run 20d, whose
tree release 2.0 keeps. Release 1.2's tree read 404.6 ps and 17.9 ps by
the same report, and 375.4 ps and 22.0 ps on its final layout, so this
estimate runs high and the final figures below decide. On the final layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion clk_fast / clk_slow
     - Skew
     - Shortest phase at the registers, SS / FF
     - Mux output, SS high / FF low
   * - release 1.3
     - 375.4 / 364.9 ps
     - 22.1 ps
     - 469.72 / 472.44 ps
     - 475.50 / 475.23 ps
   * - 20b (pins moved)
     - 362.6 / 360.5 ps
     - 36.2 ps
     - 469.41 / 471.41 ps
     - 473.74 / 477.81 ps
   * - 20d (f826457 before the clock buffers)
     - 374.1 / 364.0 ps
     - 36.5 ps
     - 470.28 / 472.83 ps
     - 475.06 / 475.70 ps
   * - 20e (not adopted)
     - 367.9 / 355.7 ps
     - 32.2 ps
     - 469.61 / 470.18 ps
     - 475.35 / 475.38 ps

On run 20d the register phases stay within 0.5 ps of release 1.3's and
are longer at both corners. The mux output's high phase at SS is 0.44 ps
shorter than release 1.3's, against an allowance of 0.1 ps. Its trunk from
clk_fast has the same three cells, but the last (BUFx16f) stands three
rows higher and the mux's flip-flops 9 um nearer the NAND gate, which
changes the rise and fall of the last net. Holding those cells at release
1.3's places (20e) recovered 0.29 ps there and cost 2.3 ps at the
registers, so it was not taken, and the mux output miss stays listed.

Not checked
-----------

The spare mode of the ECO scripts (``flow/eco_spares.py``) has been run on
a test plan only. Its scan table output and the timing of a low-Vt plan
cell mapped onto an RVT spare are unchecked.
