Runs
====

One row for each run that reached a stage and was read. WNS and TNS are setup at
SS with 5% derates and 30 ps uncertainty, hold at FF. Overflow is global-route
overflow in tracks. Area is the placed cell area without fill. A dash marks a figure
that the stage does not produce.

=====================  =======  ================  =========  =========  =======  ========  =====  ==========
Run                    Level    Stage reached     WNS (ps)   TNS (ps)   Hold     Overflow  DRC    Area (um2)
=====================  =======  ================  =========  =========  =======  ========  =====  ==========
first synthesis        gain     synthesis         +96        0          -         -         -      -
first synthesis        lane     synthesis         +98        0          -         -         -      -
first synthesis        ellijay  synthesis         +79        0          -         -         -      -
first placement        gain     placement         +7.4       0          -         14        -      4,019
first placement        lane     placement         +81.4      0          -         7         -      3,043
strip 24.84 um         ellijay  global route      -249                  -         4,805     -
strip 32.4 um          ellijay  global route      -61.4      -61.4      -         496       -      2,900
partitions routed      gain     routed            +35.8      0          +7.3       0         0      -
partitions routed      lane     routed            +27.1      0          +9.8       0         0      -
top, abstract inset    ellijay  routed                                  -          0         847    -
whole run 680a4b3      gain     sign-off          +36.1      0          +9.9       0         0      29,062 cells
whole run 680a4b3      lane     sign-off          +38.2      0          +9.4       0         0      21,227 cells
whole run 680a4b3      ellijay  sign-off          +19.4      0          +7.7       0         160    37,032 cells
=====================  =======  ================  =========  =========  =======  ========  =====  ==========

Records, by title: First synthesis and the choice of GAIN_MULTIPLIERS; The top's
north strip and its congestion; Partitions through clock tree, routing and GDS;
Routing the top; First whole sign-off of every level. The routed rows come from the
flow's own extraction and the sign-off rows from the sign-off at commit 680a4b3.
