Core supply grid against the drop, trial 1
==========================================

Sign-off run ``core_signoff_1`` read a drop of 5.95% on VSS and 5.01% on
VDD against 1.8%, worst at the scheduler macros, each of which draws 7.5 mW
in 8.4 by 28 um. To find where the drop lies, the routed layout of that run
was taken with its supply wires and pins removed, each candidate grid was
drawn on it by pdngen, and OpenROAD's ``analyze_power_grid`` was run with
the instance powers, layer resistances and bump points of that run's ``ir``
check (the points moved onto the new straps where they moved). Nothing of
this is a sign-off figure. The new grid is judged by the next whole run.

First each layer's resistance was set near zero in turn on the old grid
(VSS):

=======================  ========
Layers without           VSS drop
resistance
=======================  ========
none                     5.95%
M7 to M9                 1.44%
M1 to M6                 0.57%
M8 and M9                2.02%
M9                       2.81%
M7                       2.43%
M5 and M6                1.31%
every via                3.69%
M4 and V4                4.66%
=======================  ========

Every level counts, and M9 alone about half: one 1.6 um strap carried 3.8 mA
over 24 um from the macros to the nearest bump. The candidates then changed
the straps on the upper layers and over the macros:

====  =====================================================  =======  =======
Grid  Change from the old grid                               VSS      VDD
====  =====================================================  =======  =======
old   M8/M9 1.6 um pairs at 25 um, M7 at 10.8, M5 at 5.4     5.95%    5.01%
A     M8/M9 pairs at 12.5 um, M7 at 5.4 um                   4.12%    3.63%
B     A and core M5 at 2.7 um                                3.65%    2.95%
C     B with 2 um M8/M9 pairs at 6.25 um, two own straps     2.01%    1.59%
      under each pad
D     C with core M5 back at 5.4 um                          2.43%    2.24%
E     D with M7 back at 10.8 um                              2.71%    2.43%
F     C and M6 straps 0.544 um wide                          1.93%    1.50%
G     C and 0.6 um M5 pairs at 2 um over every SRAM          1.54%    1.26%
H     D, M5 over the SRAMs and 0.544 um M6                   1.40%    1.15%
H2    D and M5 over the SRAMs                                1.55%    1.26%
====  =====================================================  =======  =======

The flow now draws H2: it keeps the core's M5 and M6 as they were, so the
spines lose no routing to the grid, and still leaves 14% of the limit. The
2 um straps are the widest that the deck allows on M8 and M9 (M9.W.5), at
the 1.125 um spacing that it asks of them, and each pad now covers two
straps of its own net. pdngen keeps the macro grid's M5 inside each macro
and the core's M5 out of its 2 um halo, so the pins' escape stays free.

The first core run on this grid ended global routing with congestion after
repair (GRT-0116). The router wrote no congestion report, and a session to
get one stopped without a message, so the cause is not confirmed. The likely
one is that all sixteen chain tails then lay beside the south spine, so that
each tail's scan net crossed the tile row, where M7 over the tiles is the
core's only layer and the grid now takes more of it. The scan outputs moved
to the north spine's west edge before the next run.
