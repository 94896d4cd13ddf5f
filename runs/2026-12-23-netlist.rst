Netlist checks after synthesis and placement
============================================

These are the first runs of the three netlist checks on Agusan-SLRX at commit 26b0ac9. The checks
are the equivalence of the netlist with the RTL, a four-state simulation from an unknown start, and
a rate-switch simulation with a monitor on clk_core. The synthesis script in use here also wrote its
inner stages for the equivalence checker. That output does not change the netlist, which had 91,263
cells with 14,334 registers. The placed layout had 14,304 flops swapped for scan flops, with SI tied
to each flop's own D net and the chains not yet stitched. Its timing at placement was fast +30.9 ps,
slow +651.9 ps and shift +679.3 ps, hold +37.9 ps.

Simulation set-up
-----------------

Every simulation runs the top-level testbench with the netlist as its device, under a wrapper that
probes the clock mux output (u_clk_rst/u_clk_mux/u_mux_or) and the clk_core root
(u_clk_rst/u_core_tmux) inside the netlist. Cells are zero-delay, read without specify blocks.
Registers start unknown and the SRAM models start with every word unknown. The bench holds both
resets for 200 ns before it releases them.

The kit has Verilog for its RVT cells only. The LVT and SLVT cells are therefore wrappers of their
RVT twins, generated at run time from the kit's files. The kit's flip-flops are UDPs whose outputs
change in the same region as the clock nets. A flop behind a clock gate then sees its clock a delta
later than a flop on the ungated clock and can take the new value. To avoid that race, the
flip-flops are simulated with the project's models (nonblocking, from the Liberty ff groups), and
the kit's latches and clock gates are kept.

From 20 clk_core cycles after the release of both resets, the wrapper fails on X or Z on grid_ready,
llr_valid, llr_count, llr_last, ahb_hreadyout, ahb_hresp, ahb_irq or scan_out at every edge of clk_core
and hclk. It also fails on any high or low phase shorter than 476 ps on either clock net, and it counts
the LLR beats that the bench compares between rate switches.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Run
     - Result
     - Time
   * - equivalence
     - synthesized
     - mode reset, both resets, stages as hints
     - not proved (exit 2)
     - 899 s, 2.4 GB
   * - equivalence
     - placed
     - the same
     - not proved (exit 2)
     - 570 s, 2.3 GB
   * - four-state
     - synthesized and placed
     - stall_grid, rate_open
     - no X or Z in 58,111 and 44,705 samples, LLRs bit-exact
     - 10 s each
   * - rate switch
     - synthesized and placed
     - rate (7 switches), rate_open (2)
     - shortest clk_core phase 476 ps high and low, LLRs bit-exact
     - 10 s each

Each rate run prints the beats that were compared between switches, for example:

::

    netsim: switch 1 to clk_slow at 7347.360 ns, 303 beats compared before it, 0 beat failures
    netsim: switch 6 to clk_fast at 28288.305 ns, 303 beats compared before it, 0 beat failures
    netsim: switch 7 to clk_slow at 33894.832 ns, 577 beats compared before it, 0 beat failures
    netsim: 7 rate switches, 274 beats compared after the last one, 0 beat failures
    netsim: 57790 clk_core phases, shortest high 0.476 ns, shortest low 0.476 ns

The shortest phase is half a clk_fast period at the bench's 1 ps resolution. A zero-delay run checks
the interlock's logic only, and the phases with cell and wire delays are still unchecked.

Equivalence
-----------

Neither netlist was proved. Both runs end with the same verdict:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; the reset
    leaves registers unset, so it may hold with unset_registers: chosen_after_reset
    hints: ladder: budget-exhausted: 61170 compare points are not decided: ahb_hrdata[0], ...

The 170 unpartnered registers that the checker names are unread bits of u_weights.rd_data, which
the netlist drops. They do not explain the verdict. Earlier trials gave the same answer under mode
replace with and without the reset. A run that pairs registers by name found no partner for 26,248
registers, because the reference holds word registers under other names. On the placed netlist the
checker also listed 16 points that differ under a pairing by name, at the data pins of
u_ahb/ahb_hrdata. It was not established whether these are a real difference.

Failing runs on bad inputs
--------------------------

Each check was run once on a netlist that ``tests/netlist/mutate.py`` had broken.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - four-state
     - the inverter that drives ahb_hresp loses its input (stall_grid)
     - failed, 258,211 samples with hresp at X from 221.5 ns on
   * - rate switch
     - the fast clock gate of the mux becomes an AND of clock and enable (rate)
     - failed, high phases of 0 ps after switches 1, 3 and 5 and a low phase of 448 ps after switch 2
   * - equivalence
     - the inverter that drives ahb_hresp becomes a buffer (synthesized netlist)
     - not equivalent (exit 1) after 196 s, at the right place

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): ahb_hresp
    diagnosis: suspect: _106274_ (BUFx2_ASAP7_75t_R) net ahb_hresp, should be the golden's ahb_hresp
    Verdict: NOT-EQUIVALENT (exit 1)

The checker finds a fault at an output, but it cannot yet prove the correct netlists.

Coverage of the rate run
------------------------

The rate run switches from FAST to SLOW and back three times, then once more to SLOW. The switches
fall between slots with DMRS at 1, 6 and 11, whose interpolation spans have four symbols (2 to 5 and
7 to 10). The span just before each switch is the two-symbol extrapolation span (12 and 13), because
a rate hold acts only at a slot boundary. No run has a four-symbol span on both sides of a switch.
That would need a slot that ends with four extrapolated symbols (last DMRS symbol 9), followed by a
slot whose first span has four symbols.

Open
----

- The equivalence of both netlists is undecided, so the check fails in CI as it stands.
- The four-state run covers only the configuration phase before the first slot as its idle period,
  because no case stays idle for long.
- No timed run was made. The flip-flop models differ from the kit's in how an unknown clock edge is
  treated.
- The routed netlist and the stitched scan chains were not checked.
