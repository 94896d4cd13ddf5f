Constraint gates of the placed and final layouts
================================================

CI took 70 minutes against an aim of 30, and most of the wait was sign-off's
layout run on the final layout. Its three mode audits behind constrained,
exceptions and sdc take one core each for about 23 minutes, and in the CI run
of release 1.2 the constrained check ended after 2,433 s, while the routing
check, the longest of the others, ended after 796 s. The flow's own timer now
checks each mode's constraints on the placed database (``make
check-constraints``) and on the final database with its SPEF (``make
check-constraints-final``), so that CI can leave those three audits to ``make
signoff``.

Each mode is read in a session of its own, on one thread, at SS. The final
database is read as the final timing reads it, behind the tree, so the port
budgets take their reference pins from the clock arrivals. A mode fails on any
of the following:

- a warning or an error while its SDC is read, which includes every name or
  pattern that matches nothing
- a count from check_setup (unconstrained endpoints, unclocked registers,
  registers with several clocks, loops, generated clocks, clock gating, outputs
  without a delay)
- a path without a constraint that ends at a timing check or at an output
- an input without a delay from which such a path starts

Inputs without a delay pass when a path delay starts at them (rst_n and
hresetn in FAST and SLOW) or when case analysis stops them before any check
(scan_clk at the test muxes in FAST and SLOW). Every exception is recorded
with its source line. The false paths are then taken back, and the timer looks
for a path that each exception names. The target fails on an exception that
matches no path in any mode that reads it. The crossings of hclk in
constraints/common.sdc match no path in SHIFT, where scan_clk drives the hclk
root, and they match in FAST and SLOW.

Release 1.2
-----------

Both gates ran on copies of release 1.2's placed and final databases (layout
of commit cd1392a), three sessions side by side, pinned to four cores.

.. list-table::
   :header-rows: 1

   * - Gate
     - Wall time, three modes
     - One session alone
     - Peak memory
     - Result
   * - ``make check-constraints``
     - 5.5 to 7.1 s
     - 4.0 to 6.0 s
     - 0.78 GB
     - pass in every mode, 28 exceptions, each with a path
   * - ``make check-constraints-final``
     - 11.3 to 12.7 s
     - 9.7 to 11.3 s
     - 1.86 GB
     - pass in every mode, 28 exceptions, each with a path

One endpoint is set aside on the final layout. The bus slave decodes only
ahb_htrans[1], so ahb_htrans[0] drives nothing. Once the input delays have
reference pins, the place-and-route tool's timer counts this port as an
unconstrained endpoint and reports it as an output. OpenROAD's timer, given
the final DEF, the same SPEF and the same constraints, reports no
unconstrained endpoint and no path to the port, and sign-off's constrained
check of release 1.2 counted none. The gate prints the port in every run
and does not count it:

::

   constraints fast: note: input ahb_htrans[0] drives nothing and is counted as an unconstrained endpoint, set aside
   constraints fast: pass, 0 read messages, 0 check_setup warnings, 0 untimed checks, 0 of 3 inputs without delay unbounded, 20 exceptions (0 match no path here), 1 unloaded inputs set aside
   constraints shift: pass, 0 read messages, 0 check_setup warnings, 0 untimed checks, 0 of 0 inputs without delay unbounded, 20 exceptions (8 match no path here), 0 unloaded inputs set aside
   constraints: 28 exceptions, each matches a path in some mode

Faulty constraints
------------------

Each fault was put into a copy of constraints/ in a scratch folder beside
links to the rest of a clone, and both targets ran there with the release 1.2
databases (``make check-constraints -o build/place/3_2_detail.odb``, and
``-o build/final/agusan_slrx.def`` for the final gate). The changes were made
with sed:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Placed
     - Final
   * - a1
     - common.sdc: the idle leg of the clock mux named u_mux_or/C for clk_slow
     - fails in FAST
     - fails in FAST
   * - a2
     - common.sdc: ahb_hready written ahb_hreadyin in the bus inputs
     - fails in every mode
     - fails in every mode
   * - b1
     - common.sdc: ahb_irq left out of the bus outputs
     - fails in FAST and SLOW
     - fails in FAST and SLOW
   * - b2
     - common.sdc: ahb_hwrite left out of the bus inputs
     - fails in FAST and SLOW
     - fails in FAST and SLOW
   * - c
     - functional.sdc: ``set_false_path -setup -from [get_ports scan_en]`` added
     - fails
     - fails

Each target ended with exit 2 from make. In a1 and a2 the reader's warning
names the missing pin and port, and the gate prints it after ``read:``. Lines
from the placed gate:

::

   constraints fast: FAIL, 1 read messages, 0 check_setup warnings, 0 untimed checks, 0 of 3 inputs without delay unbounded, 20 exceptions (0 match no path here), 0 unloaded inputs set aside
   constraints fast: untimed: ahb_hready to u_ahb/ahb_hresp$_SDFF_PP0_/D
   constraints fast: -no_output_delay: ahb_irq
   constraints fast: unconstrained endpoint ahb_irq
   constraints fast: input ahb_hwrite has no delay and reaches u_ahb/ahb_hresp$_SDFF_PP0_/D untimed
   constraints: functional.sdc:67 set_false_path -setup -from scan_en matches no path in any mode

A missing layout database ends the gate with an error from the reader and
from the exception summary, which finds no report.

What was not checked
--------------------

The gates do not hold the constraints to the specification's periods,
uncertainty, derates and port budgets (sign-off's sdc check), nor look for the
written reason of each exception or for blanket exceptions. They do not test
that every path between clocks has a bound either. With the bound from hclk to
clk_fast taken out of a copy, both gates passed, because the timer then times
the crossing between the nearest edges, which missed setup by 107.2 ps on the
placed database without parasitics. Such a fault is left to the slack checks
in CI and to ``make signoff``. ``make ci`` itself was not run, and the ECO's
targets were not yet in place to be called.
