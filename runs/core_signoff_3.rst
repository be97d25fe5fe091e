Core with the merged registers taken out and the metal-level ECO, run 3
=======================================================================

The core was rebuilt from synthesis (``make core-views``, 8 threads) on the
unchanged tile of ``tile_route_4``, for three reasons:

- the sequencer now holds the axon type once and reads the pending slot from
  the tick number (``eb3a6cf``), so that every RTL register has a partner in
  the final netlist;
- the tiles' scan inputs are held at 0 beside ``scan_en`` in the functional
  comparison (``267d462``);
- the ECO stage gained a metal-level round (``scripts/eco_route.tcl``) after
  the flavour swaps.

Tree stage
----------

The first attempt on the new netlist went wrong in the port register loop.
Each late register was moved up to its leaf's upper net in every round, and
the load that this put on ``net4005`` made 37 registers on its other leaves
late in turn::

  [INFO FLW-0936] Port registers round 0: 45.3 ps from the mean at most; 18 moved up, 3 delayed.
  [INFO FLW-0936] Port registers round 1: 37.1 ps from the mean at most; 38 moved up, 4 delayed.
  [INFO FLW-0936] Port registers round 2: 107.2 ps from the mean at most; 38 moved up, 3 delayed.
  [INFO FLW-0936] Port registers round 3: 122.0 ps from the mean at most; 38 moved up, 0 delayed.
  worst slack min -156.3

The run was stopped at detailed routing. Only one register was really far
out: ``fire_arbiter/fire_ready[0]``, 75 um west of its leaf driver, with no
other ungated leaf within 80 um. Feeding it from a buffer of its own, one to
four levels up the tree, was tried in the flow and raised the largest offset
to between 58 and 85 ps each time. The loop now moves a late register once,
and only to a nearby leaf that arrives in time, and a register that stays
late has its leaf driver and the two buffers above it tried in SLVT and
larger sizes::

  [INFO FLW-0939] fire_arbiter/fire_ready\[0\]$_SDFF_PP0_: clkbuf_leaf_12_core_clk_regs as BUFx12_ASAP7_75t_SL, largest offset 35.4 ps, was 45.2.
  [INFO FLW-0939] fire_arbiter/fire_ready\[0\]$_SDFF_PP0_: clkbuf_leaf_12_core_clk_regs as BUFx16f_ASAP7_75t_SL, largest offset 28.8 ps, was 35.4.

=====================  =================  =================
Figure                 tree stage         global route
=====================  =================  =================
Setup / hold (ps)      -12.8 / +7.9       -41.7 / +10.0
Mean arrival SS / FF   --                 696.3 / 419.7 ps
Tile clock pins at SS  358.4 to 359.6 ps  376.6 to 380.7 ps
Standard cells         --                 18,408
=====================  =================  =================

Global routing ended with no overflow. Its worst path is the enable of
``sequencer/read_back_gate``, the OR of all eight tiles' ``north_read_valid``
into a clock gate whose clock arrives before the tiles' flops. Detailed
routing converged in about 50 minutes beside other runs::

  violations by iteration: 7074 1057 658 16 2 2 0
  Total wire length = 265921 um.

After routing the tile clock pins spread over 10 ps (373.1 to 383.4 ps at
SS), against 35 ps in ``core_signoff_2``.

ECO, first round
----------------

The flavour swaps read the extracted layout::

  worst slack max -91.8
  worst slack min -7.7
  ECO before: 54 slew and 0 load violations
  [INFO FLW-0944] ECO: 55 drivers swapped for slew and load.
  [INFO FLW-0946] ECO: 8 cells swapped for hold.
  ECO after: 9 slew and 0 load violations

The setup miss is the clock gate enable above, 50 ps worse than at global
route. The metal-level round of ``b24bb09`` then repaired design, setup and
hold with the extraction read alone, added 205 cells and resized 25, and
routed every net again along the guides::

  [INFO FLW-0951] ECO: 205 cells added, 25 resized, 412 nets changed.
  violations by iteration: 7060 956 723 50 0

A first version routed only the changed nets, and stopped in its third pass
with ``[ERROR DRT-1231] Pin crossbar/g_staging\[2\].stored\[30\]$_SDFF_PP0_/D
does not have access point``, a register that the new cells beside it had
left without one. Routing all nets afresh along the guides converged.

The whole sign-off run on that layout, with the pending rows of
``core_signoff_2``:

=========================  ================  ==================
Figure                     core_signoff_2    ECO round 1
=========================  ================  ==================
Setup at SS, func          +37.8 ps          -166.5 ps (2 ends)
Hold at FF                 -5.9 ps (4 ends)  met
Slew pins over 320 ps, SS  9, up to 376 ps   28, up to 416.7 ps
Clock pin slew at TT       59.0 ps           150.8 ps (2 pins)
``rtl``                    20 registers      passes
``equiv``                  tool row          passes
=========================  ================  ==================

Hold closed, and the comparisons pass, but the round made setup and slew
worse. The repairs had judged every new net by no wire at all (``EST-0027
no estimated parasitics``), and ``repair_design`` judges a net by its own
estimate, so it passed nets that the extraction put at 400 ps. The two clock
pins are gated registers of ``sequencer/read_back_clk`` that the tree
builder left 113 um from their leaf driver, which the flow had not seen.

The second round is ``runs/core_signoff_4.rst``. No picture was taken of this
layout.
