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
regfiles by thirds     ellijay  routed            -          -          -          0         189    41,956 cells
new regfile floorplan  ellijay  routed            -          -          -          0         2      32,376 cells
V4 at pin edges, flat  ellijay  routed            -3.9       -3.9       +1.6       0         0      -
hold after GR, flat    ellijay  routed            +18.4      0          +2.9       0         0      31,729 cells
whole run b260266      gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
whole run b260266      lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
whole run b260266      ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0 3da87e7    gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.0 3da87e7    lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.0 3da87e7    ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0 3da87e7    gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.0 3da87e7    top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0.1 bf451e3  gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.0.1 bf451e3  lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.0.1 bf451e3  ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0.1 bf451e3  gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.0.1 bf451e3  top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0.2 8da03f6  gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.0.2 8da03f6  lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.0.2 8da03f6  ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.0.2 8da03f6  gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.0.2 8da03f6  top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.1 f084f60    gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.1 f084f60    lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.1 f084f60    ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.1 f084f60    gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.1 f084f60    top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.1 f084f60    top C    sign-off          +29.8      0          +5.8       0         0      31,348 cells
hand-off 5109055       top C    hand-off views    +17.9      0          +5.5       -         0      31,348 cells
first D 7d0a1db        gain D   routed            +35.4      0          +8.4       -         0      27,243 cells
first D 7d0a1db        lane D   routed            +41.3      0          +10.9      -         0      19,645 cells
first D 7d0a1db        top D    routed            +24.8      0          -1.5       -         0      21,656 cells
D sign-off fd09f20     gain D   sign-off          +43.6      0          +9.9       0         0      27,291 cells
D sign-off fd09f20     lane D   sign-off          +59.7      0          +7.9       0         0      19,581 cells
D sign-off fd09f20     top D    sign-off          +37.3      0          +5.4       0         0      22,288 cells
release 1.2 5f18333    gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.2 5f18333    lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.2 5f18333    ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2 5f18333    gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.2 5f18333    top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2 5f18333    top C    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2 5f18333    gain D   sign-off          +43.6      0          +9.9       0         0      27,291 cells
release 1.2 5f18333    lane D   sign-off          +59.7      0          +7.9       0         0      19,581 cells
release 1.2 5f18333    top D    sign-off          +37.3      0          +5.4       0         0      22,288 cells
D top, six clock pads  top D    routed, flat      +12.7      0          +2.3       -         0      22,409 cells
D top, A pins placed   top D    routed            -          -          -          -         31     -
D top, A pins, pads    top D    routed, flat      -20.5      -20.5      -1.7       -         0      21,648 cells
D top, A pins          top D    routed, flat      +33.5      0          +9.1       -         0      21,756 cells
D top 94dfb88          top D    sign-off          +44.1      0          +4.1       0         0      21,756 cells
D floor port 9f5b3d9   gain D   sign-off          +46.2      0          +9.7       0         0      27,079 cells
D top, floor port      top D    routed, flat      +12.4      0          -0.2       -         0      21,955 cells
D top, 13 ps hold      top D    routed            +12.4      0          +4.0       -         0      21,955 cells
D floor port 9f5b3d9   top D    routed, flat      +12.0      0          +3.2       -         0      21,972 cells
D floor port 9f5b3d9   top D    sign-off          +30.8      0          +7.4       0         0      21,972 cells
release 1.2.1 f1bdffe  gain     sign-off          +32.7      0          +7.8       0         0      30,756 cells
release 1.2.1 f1bdffe  lane     sign-off          +38.2      0          +9.4       0         0      22,700 cells
release 1.2.1 f1bdffe  ellijay  sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2.1 f1bdffe  gain B   sign-off          +32.7      0          +8.7       0         0      30,756 cells
release 1.2.1 f1bdffe  top B    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2.1 f1bdffe  top C    sign-off          +29.8      0          +5.8       0         0      31,348 cells
release 1.2.1 f1bdffe  gain D   sign-off          +46.2      0          +9.7       0         0      27,079 cells
release 1.2.1 f1bdffe  lane D   sign-off          +59.7      0          +7.9       0         0      19,581 cells
release 1.2.1 f1bdffe  top D    sign-off          +30.8      0          +7.4       0         0      21,972 cells
mended RTL 12fdc07     gain     sign-off          +39.2      0          +10.1      0         0      30,229 cells
mended RTL 12fdc07     lane     sign-off          +52.7      0          +7.5       0         0      21,210 cells
mended RTL 12fdc07     ellijay  sign-off          +30.7      0          +6.1       0         0      26,481 cells
floor buffer halfway   gain B   sign-off          -10.0      -10.0      +10.1      0         0      30,229 cells
floor buffer at gate   gain B   sign-off          +23.8      0          +10.1      0         0      30,229 cells
mended RTL 12fdc07     gain D   sign-off          +55.0      0          +9.8       0         0      27,141 cells
mended RTL 12fdc07     lane D   sign-off          +60.9      0          +3.7       0         0      19,731 cells
D top, skew bound 60   ellijay  routed, flat      +15.9      0          +8.5       0         -      -
D top, skew bound 30   ellijay  routed, flat      +22.4      0          +8.5       0         -      -
mended RTL e014ec7     top D    sign-off          +30.9      0          +6.8       0         0      22,917 cells
mended RTL 755c046     top B    sign-off          +30.7      0          +6.1       0         0      -
release 1.3 c76f2df    gain     sign-off          +39.2      0          +10.1      0         0      30,229 cells
release 1.3 c76f2df    lane     sign-off          +52.7      0          +7.5       0         0      21,210 cells
release 1.3 c76f2df    ellijay  sign-off          +30.7      0          +6.1       0         0      26,481 cells
release 1.3 c76f2df    gain B   sign-off          +23.8      0          +10.1      0         0      30,229 cells
release 1.3 c76f2df    top B    sign-off          +30.7      0          +6.1       0         0      26,481 cells
D lane, leaf slew 50   lane D   sign-off          +40.5      0          +8.0       0         0      19,555 cells
D top, bound 60 ps     top D    sign-off          -          -          -52.1      0         9      -
D top, bound 30 ps     top D    routed            -          -          -          0         132    -
D top, band 8.64 um    top D    routed, flat      +27.5      0          +6.4       0         1      -
pending rows f640007  gain D   sign-off          +55.0      0          +9.8       0         0      27,141 cells
pending rows f640007  lane D   sign-off          +60.9      0          +3.7       0         0      19,731 cells
pending rows f640007  top D    sign-off          +30.9      0          +6.8       0         0      22,917 cells
=====================  =======  ================  =========  =========  =======  ========  =====  ==========

Records, by title: First synthesis and the choice of GAIN_MULTIPLIERS; The top's
north strip and its congestion; Partitions through clock tree, routing and GDS;
Routing the top; First whole sign-off of every level; The top's regfiles and their
pin faces; The top's supply mesh and bumps; Flat timing against the top's own
sign-off; Cell count by class; Layout overhead of revision A by cause; Revision D recovery; Whole sign-off of commit b260266; Pictures; Revision B on the routed revision A;
Release 1.0; Surviving mutants and their answers; Release 1.0.1; Bench runs at
further seeds; Clear races at the ports; Release 1.0.2; Revision C on the routed revision B; Release 1.1; Release 1.2; Release 1.2.1; Hand-off views of
revision C; Functional faults at the ports; Release 1.3. The routed
rows come from the flow's own extraction (the project's flat timing check where the
run says flat), and the sign-off rows from the sign-off at the commit that they name.
