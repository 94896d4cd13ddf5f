ECO of release 1.3: Doppler class override
==========================================

Release 1.3 adds CLASS and FORCE to CFG_DOPPLER (specification, Class
override) as an engineering change order on release 1.2's routed layout.
The RTL, model and case changes stand in ``eco/doppler_class.patch``, which
``make eco1-src`` applies to a copy under ``build/eco1/src``. The stages of
``eco/eco1.mk`` run on the final DEF of release 1.2 as the build makes it.
That DEF has sha256
8bded7535627e1c9ef3921119c51434dcf52a5e94e3976ef7dac319cbf45d3aa in the clean
clone of cd1392a that made release 1.2, and the same digest in the clean
clone of the release 1.3 commit (see the release record below).

Plan
----

The start layout and the patched synthesis are compared by simulated
signatures (65,536 random cycles a net; registers, latches, clock gates,
macro outputs and ports keyed by name). The patched synthesis adds 16
registers and changes the next state of 19 (the fetch queue's class bits,
``second``, ``wt_rd_addr[2:0]`` and ``ahb_hrdata[4:6,8]``). The plan counts
the patched cells in the fan-in of these 35 registers whose function the
start lacks: 266 cells, of which 16 registers. The goal cells_added is at
most twice that, 532.

::

    eco plan: the patched synthesis adds 266 cells (16 registers) for 16 new and 19 changed registers
    eco plan: class select on 3 loads of the speed class registers
    eco plan: every register and output of the edited start computes the patched function
    eco plan: scan chains traced, 16 registers added to chains ['0', '7']
    eco plan: 52 start nets feed their new loads through a buffer
    eco plan: 145 new gates take a variant of unit strength
    eco plan: 291 new cells, 292 new nets, 23 rewired pins, 4 start cells without a load

The edit: each new register (SDFHx1, named as the patched synthesis names
it) takes its D fan-in built from start nets of the same function. The
tracker's class is replaced at the three speed class register outputs by
an AO22 select (the synthesis had merged the select into the fetch logic,
so no patched net carries it). The four read bits take a copy of the
patched fan-in. Their four old drivers keep their inputs and drive nothing,
since no start cell may be removed. A start net that feeds two or more new
cells reaches them through a BUFx4f placed among them (52 nets), and every
new gate takes a variant of at least unit strength (145 gates). Each register joins an ungated clock
leaf near a register of its group, chosen from the start layout's timing of
all 521 clock leaves (``flow/eco_leaves.tcl``): never within 5 ps of
clk_core's latest arrival or 0.5 ps of its shortest phase (hclk: clknet_leaf_7
for the bus and committed copies; clk_core: clknet_leaf_252 for the core
copy and clknet_leaf_249 for the span context). Each register goes between a
nearby register of its clock's chains and its successor, so chain 0 (hclk)
and chain 7 grow from 1,012 and 899 to 1,020 and 907 registers.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 291 cells on free sites, 1.3 um from their pins on average, 5.1 um
       at most; 366 fill cells removed; 530 nets to route
   * - route
     - changed nets routed with every other net held as special wiring, the
       clock trunk one track wider on M4 to M7; end-of-line and spacing
       violations against held wires after the splice, which the router does
       not apply to special wiring, routed again as ordinary nets; one clock
       net that this repair moved (clknet_leaf_0_clk_slow) took its start
       wiring back; 0 violations
   * - wires
     - 246 start nets and 292 new nets routed; 5 start nets outside the ECO's
       nets moved by the router's repair; clock nets moved: only the three
       leaves that gained registers
   * - fill and final
     - 0 router violations; skew 22.1 ps, insertion 375.4 / 364.9 ps from
       clk_fast / clk_slow (release 1.2: 22.0, 375.4, 364.9); shortest
       clk_core phase at the registers 469.72 ps high at SS and 472.44 ps low
       at FF (release 1.2: 469.73 and 472.43), mux output unchanged

Sign-off's frozen check of the layout of commit a25e7d4 (run
signoff-a25e7d4, ``make signoff`` on a clean clone) gave cells_added 291,
cells_moved 0, cells_removed 0, cells_resized 0 and nets_rerouted 538, with
the 16 new registers under except; ports, pins, pin order, outline,
placement and clock tree otherwise unchanged.

Sign-off timing, before (release 1.2, run signoff-cd1392a) and after (run
signoff-a25e7d4), WNS in ps, TNS 0 in every scene:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, before
     - Setup SS / TT / FF, after
     - Hold SS / TT / FF, before
     - Hold SS / TT / FF, after
   * - fast
     - +14.9 / +196.0 / +273.3
     - +14.8 / +194.3 / +272.9
     - +30.4 / +17.9 / +12.1
     - +30.4 / +17.9 / +12.1
   * - slow
     - +337.8 / +375.9 / +396.0
     - +337.8 / +375.9 / +396.0
     - +30.4 / +17.9 / +12.1
     - +30.4 / +17.9 / +12.1
   * - shift
     - +337.8 / +375.9 / +396.0
     - +337.8 / +375.9 / +396.0
     - +30.4 / +17.9 / +12.1
     - +30.4 / +17.9 / +12.1

Power 63.33 mW against 63.31 mW, IR drop 0.78% VDD and 0.69% VSS as
before, skew 22.1 ps (22.0), insertion 375.4 / 364.9 ps (unchanged), SLVT
8.4% (10,186 of 120,749 logic cells).

Flow timing on extracted parasitics (ps)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, start
     - Setup, ECO
     - Hold, start
     - Hold, ECO
   * - fast SS
     - +8.7
     - +8.6
     - +30.9
     - +30.9
   * - fast FF
     - +250.8
     - +250.7
     - +12.3
     - +12.3
   * - slow SS
     - +325.6
     - +325.6
     - +30.9
     - +30.9
   * - slow FF
     - +388.0
     - +388.0
     - +12.3
     - +12.3
   * - shift SS, FF
     - +325.6, +388.0
     - +325.6, +388.0
     - +30.9, +12.3
     - +30.9, +12.3

TNS is 0 everywhere. No repair was needed, so no start cell was resized or
held for legalization.

What failed on the way
----------------------

- Signatures of 256 and 8,192 cycles missed some read-back bits: a CFG_DOPPLER
  read is a 10-bit decode that random cycles rarely hit. 65,536 cycles found
  all 19 changed registers.
- The first plan matched nets by signature alone. The equivalence proof left the ECO's
  netlist undecided against the patched RTL (exit 2), and against the
  patched synthesis it found ``ahb_hrdata[4]`` and ``[6]`` different (exit 1,
  suspect ``eco1_g80``): a start net that agreed on every random cycle but
  differed where the rare decode is set. Nets whose signature is 1 or 0 in
  fewer than 1/64 of the cycles are now built rather than matched. The plan
  grew from 113 to 266 cells and the edit from 101 to 239, and the proof
  passes.
- Copying a full adder took its second output for an input; outputs are
  now all made before the inputs.
- The class select first took every load of the speed class registers,
  among them a scan input, and the chain trace stopped in chain 4. Scan
  inputs keep their nets.
- Two new cells had no pin access (DRT-0073) under held M1 and M2 wires;
  sites now need no M1 or V1 shape and at most two M2 wires over them.
- The router's repair of the end-of-line violations moved a clock net,
  clknet_leaf_0_clk_slow, and the wire check failed on it. Such a net now
  takes its start wiring back, and the next round found no violation.
- New wires routed beside the trunk net clknet_2_0__f__017466_ added 1.06 fF
  of coupling, and the shortest clk_core high phase at SS fell from
  469.73 ps to 469.65 ps at the LLR skid registers below it. The trunk above
  the leaves is now held one track wider on M4 to M7 while the changed nets
  are routed; it then gains 0.35 fF and the phase is 469.71 ps. Holding M2
  and M3 wider as well gave the same 469.71 ps, so the rest comes from the
  leaves and the nets routed again as ordinary nets.
- Sign-off's grid check found 1,014 supply pins of new cells and fill on no
  net: the fill stage reads a DEF, which carries no supply rules. The stage
  now states the grid's VDD and VSS rules before global_connect.
- Sign-off's electrical check found 55 pins over the 0.32 ns slew limit at
  SS (0.54 ns at worst): three start nets of the read decode fed 20 to 30
  copied gates each. Branch buffers left 11 pins over, at two copied
  NAND and NOR gates of size xp33 driving several loads; sizing new gates
  to unit strength left one, and sizing all of them none.
- The plan's own comparison fails when an edit is left out: with the
  read bits' D rewiring removed it stops with ``the edit still differs at
  ['u_ahb/ahb_hrdata[4]', ...]``.

Checks
------

- ``make signoff`` on a clean clone of a25e7d4: SIGNOFF PASS, 29 checks;
  own checks pass but clock-duty and modeswitch-timed (open, 469.72 ps at SS
  and 472.44 ps at FF at the registers).
- ``make eco1-equiv``: EQUIVALENT, 3,594 compare points.
- ``make eco1-function`` (lock, design, bench, coverage, mutants on the
  patched copy): coverage 99.03% / 97.55%, mutants 28 of 30 and 18 of 20.
- ``make eco1-check-scan``: 34,837 bits over 3,084 shifts, 0 wrong.
- ``make eco1-netsim``: stall_grid, rate_open, ahb and patterns pass on the
  ECO's netlist, no unknown control output after reset;
  ``make eco1-modeswitch``: 8 switches, phases 476 ps; ``make eco1-resets``:
  12 of 12.
- ``make eco1-views-check``: every view reads back and agrees.
