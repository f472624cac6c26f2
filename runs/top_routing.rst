Routing the top
===============

Runs: ``make layout-ellijay`` on the routed partitions' abstracts and views.

The first detailed route of the top did not converge: 18,063 violations after
eight rounds, 11,804 of them along the lanes' north edges (y = 151.7 um) and the
rest along the gain's north edge and the lanes' south edges, mostly on M6, V5 and
V6. The partitions' outer rails lay on their outlines, and the power grid's strap
vias on them stood 23 nm outside, so each abstract blocked M1 to M6 just outside
its edge, over the pins' access. The partitions' rows now keep one row (0.27 um)
clear of their north and south edges, and the abstracts' obstructions end at the
outlines. The next route left 847 violations, all at the regfiles in the strip.

The rest stand at the pin face of the middle regfile of the regrouping buffer, at
the die's centre, where its M4 pin wires meet the end-of-line keep-outs of its own
M4 supply stripes. Global-route capacity reductions were tried in turn:

===============================================  ==============  ============
Global-route capacity taken off                  Final overflow  DRT best/end
===============================================  ==============  ============
none                                             0               847/847
M2 .3, M3 .1, M4 .25, M5 .1, M6 .25, M7 .1       1,754           38/99
regions over the deep strip, M2, M4, M6 .3       4,180           stopped
the first, and M4, M5 .5 before each regfile      about 1,750     73/130
the first, and M7 straps moved 3.5 um            about 1,750     68/194
M2, M4, M6 .15, others .05                       45              41/110
M2 .2, M4 .1, M6 .1                              0               84/170
===============================================  ==============  ============

The last setting went into the flow, since it is the only one with no overflow.
From a clean checkout at commit 680a4b3 the top ended with 159 violations, 150 of
them at that regfile's pin face, setup +13.4 ps and hold +8.0 ps by the flow's
own extraction, and 37,032 cells. The same memory routes clean in the lanes, where
nothing else crowds its pins, so the next step is to give its pins room in the
strip.

The top grew from 15,884 synthesized cells to 37,032: repair added 7,358 buffers,
5,862 of them on nets into the partitions, and hold repair 4,043 buffers for 590
endpoints, most of them at the regfiles' inputs.
