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
=====================  =======  ================  =========  =========  =======  ========  =====  ==========

Records: first_synthesis.rst, top_strip.rst.
