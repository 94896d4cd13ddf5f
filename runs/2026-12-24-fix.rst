Fix of finding V1 and its make signoff run
==========================================

The reset sweep of release 1.0 (runs/2026-12-24-release.rst) found that hresetn alone, asserted
in the first cycles of a weight or tap store, cleared the bus-side store registers while clk_core,
which had already seen the synchronized request, wrote them. Commit 4ae1501 gives the AHB slave a
store word register of its own (139 bits, loaded before the request, not cleared by hresetn), so
clk_core writes the word that was stored or nothing. The qualified crossing in the sign-off
configuration names that register. The flow now sizes the outline from the frozen netlist's cell
area (12,081.9 um2), so the die stays 216.864 x 325.35 um within the outline goal; the planned
utilization is 63.06%.

Run ``signoff-4ae1501``: ``make signoff SIGNOFF_JOBS=7`` on a clean clone of commit 4ae1501,
55 minutes. Sign-off::

    SIGNOFF PASS agusan_slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (build/signoff/own.txt)::

    sign-off exit 0
    check-layout pass
    check-scan-final pass
    netsim-final pass
    modeswitch-final pass
    resets-final pass
    clock-duty FAIL, open in signoff/pending
    modeswitch-timed FAIL, open in signoff/pending
    equiv pass

The reset sweep passes all 12 cases (474 points) on the final netlist, where release 1.0 failed
resets_store_bus. modeswitch-timed failed in this run before any simulation: the target's check
for the clock mux in the delay file read the SDF's escaped instance name as a pattern and found
nothing. With the check corrected (a fixed-string match), ``make modeswitch-timed`` was run again
on the same clone: SDF written and annotated at both corners, and::

    SS timed: clk_core, steady: 333742 phases, shortest high 0.4845 ns, shortest low 0.4641 ns
    SS timed: clock mux output, steady: shortest high 0.4849 ns, shortest low 0.4674 ns
    SS BENCH FAIL: watchdog after 324 us at op 403, 6240 of 15960 REs taken, 868 of 2917 beats
    FF timed: clk_core, steady: 65295 phases, shortest high 0.4779 ns, shortest low 0.4723 ns
    FF timed: clock mux output, steady: shortest high 0.4791 ns, shortest low 0.4732 ns
    FF timed: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs

The switch windows give the same shortest phases as steady running. At SS the bench again
samples the outputs before they settle and stops at its watchdog (747 beat failures, all after
the first outputs moved off the board edge), so the LLR compare at SS stays unchecked.

clock-duty on this layout::

    SS u_clk_rst/u_clk_mux/u_mux_or/Y  distortion  +8.84 ps  high 485.03 low 467.35 ps
    SS u_clk_rst/u_core_tmux/Y         distortion +12.81 ps  high 489.00 low 463.38 ps
    SS 13513 sinks  distortion +17.24 to +24.87 ps, mean +21.95  shortest high 493.43 low 451.32 ps FAIL (limit 476.00)
    FF u_clk_rst/u_clk_mux/u_mux_or/Y  distortion  +2.95 ps  high 479.14 low 473.24 ps
    FF 13513 sinks  distortion  +4.29 to  +8.41 ps, mean  +5.69  shortest high 480.48 low 467.78 ps FAIL (limit 476.00)

runs/signoff.csv was rewritten by this run and is committed as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-1f09855, release run)
     - signoff-4ae1501
   * - synthesized cells, registers
     - 93,802, 14,382
     - 93,686, 14,521
   * - setup WNS fast SS / TT / FF
     - +11.5 / +250.6 / +308.8 ps
     - +26.7 / +234.2 / +296.1 ps
   * - setup WNS slow and shift SS / TT / FF
     - +527.6 / +628.7 / +682.9 ps
     - +532.0 / +636.3 / +694.1 ps
   * - hold WNS, every mode, SS / TT / FF
     - +28.9 / +19.6 / +11.5 ps
     - +23.0 / +14.1 / +6.9 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - clk_core skew, insertion FAST / SLOW
     - 25.2 ps, 351.2 / 341.5 ps
     - 24.7 ps, 345.8 / 335.6 ps
   * - SLVT share
     - 17.4% of 119,252
     - 25.2% of 114,721
   * - static drop VDD / VSS
     - 1.22% / 1.22%
     - 1.21% / 1.35%
   * - power on the workload, SS (estimate)
     - 137.4 mW
     - 138.6 mW
   * - DRC markers of judged rules, default draw
     - 0
     - 0
   * - reset sweep, final netlist
     - 11 of 12 cases
     - 12 of 12 cases
   * - shortest clk_core phase at the registers, SS / FF
     - 449.0 / 465.6 ps
     - 451.3 / 467.8 ps

The new layout gave back 4.6 ps of hold margin at FF (+6.9 ps) and took 15.2 ps of setup margin
at SS, with more SLVT cells (25.2%, under the 28% limit); the layout was built from scratch for the
changed netlist, so every placement and route differs. No release run was made of this layout.

Two more DRC draws of this layout (``signoff run ... --only drc --seed 1`` and ``--seed 2``, each
with its own output folder, at ``-j 3``) passed with no judged marker. With the default draw of
the make signoff run, runs/drc_windows.py counts 271 distinct windows of 726 (146, then 70 and 55
not drawn before).
