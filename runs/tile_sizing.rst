Tile sizing at first synthesis
==============================

The tile's neuron count is a parameter (``NEURONS``) that the plan allows
from 24 to 32, set at the first synthesis to come nearest the planned
22,000 cells a tile. We synthesized ``nsc_tile`` at commit ``06bb76b`` with
Yosys (``read_slang``, ``synth -flatten``, ABC at 909 ps) on the ASAP7 LVT and
RVT libraries at the slow corner, with DFFHQx4 kept out as the flow does. This
was a trial in a scratch folder, not the flow's synthesis.

=========  ======  =================================  =====
NEURONS    Cells   Cells without buffers and ties     Flops
=========  ======  =================================  =====
32         20,746  19,253                             3,313
24         15,949  14,747                             2,501
=========  ======  =================================  =====

A neuron costs about 600 cells, so 22,000 would need about 34 neurons. The
nearest setting inside the allowed range is 32, the planned value, and the
RTL keeps it. Nothing was added or removed to move the count.

The same trial, after an OpenROAD placement with repair, had the membrane
loop (E7) as its worst path at 768 ps, 106 ps inside the period with 27.3 ps
of uncertainty. The flow's own synthesis and placement are recorded in
``tile_place_1.rst``.
