Hand-off views of revision C
============================

Runs: in a clean build folder at commit 5109055, ``make layout revb-layout revc-layout
THREADS=4``, then ``make handoff THREADS=4``, ``make handoff REVISION=B`` and ``make
handoff REVISION=C``. Commit 5109055 differs from release 1.1 (commit f084f60) only in
documents, run records and the limits of a later revision, so it builds revisions A, B
and C from the release's files. The views were then read back with ``make
check-handoff`` for each revision, and the check's failing cases were run with ``make
test-handoff REVISION=C``, both from the commit that adds the check.

=============================================  ==============
Step                                           Time
=============================================  ==============
Layouts of the three revisions, synthesis on   10 min 0 s
Views of revision A                            1 min 14 s
Views of revision B                            47 s
Views of revision C                            25 s
Comparison with the release build              2 min 41 s
View check, each revision                      40 to 47 s
Failing cases of the check                     15 s
=============================================  ==============

Revision C's views had not been built before (Release 1.1, in runs/). Those of
revisions A and B were built at release 1.0 but not read back by any check, and none
were kept.

The layouts repeat
------------------

Every routed DEF, netlist and GDS of the run was compared with release 1.1's build.
The DEF and netlist files carry no date and were compared byte for byte. The GDS
stream holds the time of writing in the header of the library and of every structure,
so those dates were set to zero in both files before the comparison.

================  =============  ==============  ===============  ==============================
Level             DEF (bytes)    Netlist         GDS (bytes)      Result
================  =============  ==============  ===============  ==============================
gain              45,270,989     9,802,448       51,048,562       the same
lane              33,485,884     7,380,455       37,831,794       the same
ellijay           75,380,580     21,617,738      165,231,268      the same
gain, B           45,293,407     9,802,552       51,080,352       the same
ellijay, B        75,415,269     21,618,101      165,310,482      the same
ellijay, C        75,434,267     21,618,645      165,336,398      the same
================  =============  ==============  ===============  ==============================

Every file is the same as at the release, and each GDS differs only in its 243 to 306
date records. The changes reported the same spare use as at the release (26 spare cells
at revision B's gain, 9 at its top and 11 at revision C's top), and revision C's change
the same worst setup of +17.9 ps and hold of +5.5 ps in the functional mode. The THREADS=4 of this run
against the release's 8 changed nothing.

The views of revision C
-----------------------

The top's views come from revision C's routed top, the gain's are copies of revision
B's and the lanes' copies of revision A's, as the integration notes list them. Against
revision B, the top's LEF is the same file, and its GDS, netlist, SPEF, Liberty and
SDC files differ.

============  ===========  ===========  ============  =============  ===========  ===========
Level         GDS          LEF          Netlist       Liberty, SS    SPEF, SS     SDC, func
============  ===========  ===========  ============  =============  ===========  ===========
gain          51.1 MB      125 kB       3.76 MB       1.19 MB        39.0 MB      211 kB
lane          37.8 MB      146 kB       2.76 MB       1.38 MB        27.6 MB      239 kB
ellijay       165.3 MB     136 kB       3.33 MB       1.90 MB        53.8 MB      310 kB
============  ===========  ===========  ============  =============  ===========  ===========

Reading the views back
----------------------

No check of the views existed, so ``make check-handoff`` was written for this run
(``checks/handoff_views.py`` and ``checks/handoff_timing.tcl``). For each level it needs
all eleven files. It compares the LEF's size and every pin shape with the routed DEF of
the revision that last changed the level, and the netlist's ports with the LEF's signal
pins. It requires the level as the GDS's only top cell, with the partitions in the top's.
In the timer it links the netlist with each corner's libraries and reads that corner's
SPEF, reads the SDC of each mode, and reads the three timing models on one instance of
the level. Every delay arc must be slower at SS than at TT and at TT than at FF.

``PASS`` at every level of the three revisions. Revision C's lines:

::

    ellijay: outline 367.092 x 184.140 um, 707 pins in the DEF, 707 in the LEF
    ellijay: 705 netlist port bits, 705 LEF signal pins
    ellijay: GDS top cells ellijay, 260 child cells, dbu 0.00025 um
    netlist: 31348 instances, 26910 nets, 705 ports
    spef: Found 525 unannotated drivers. (525 of them without load)
    sdc func: clk 1250, reg_clk 10000
    sdc shift: clk 10000, reg_clk 10000
    liberty: 820 delay arcs and 1968 timing checks
    liberty: latest delay arc slow 905.6 ps, typical 668.4 ps, fast 542.6 ps, slow on
      u_view/clk to u_view/scan_out[23] (Reg Clk to Q)

=========================  ==================  ==================  ==================
Figure                     gain (C = B)        lane (C = A)        ellijay, C
=========================  ==================  ==================  ==================
Outline                    82.728 x 133.38 um  60.696 x 148.5 um   367.092 x 184.14 um
Pins, with VDD and VSS     469                 550                 707
Netlist instances          30,756              22,700              31,348
Drivers without wires      274, none loaded    230, none loaded    525, none loaded
Delay arcs, timing checks  672 and 1,184       572 and 1,604       820 and 1,968
Latest arc, SS / TT / FF   569.5 / 392.4 /     422.2 / 299.6 /     905.6 / 668.4 /
                           293.8 ps            230.9 ps            542.6 ps
=========================  ==================  ==================  ==================

The drivers without wires are unused outputs of half adders and spare gates, which have
no net. The gain's latest arc in revisions B and C is the clock to ``spare_out[0]``, the
engage pulse from the S register through the floor's spare gates, which the top's
sign-off of revisions B and C times. A few timing checks have the same value at two corners (at most two at any
level), which is coincidence, and the check fails only above 1% of them.

The check fails on two bad views of the lane (``tests/cases/handoff_bad_views.py``):

::

    test-handoff-liberty: failed as it must, FAIL handoff liberty of lane: 12 faults
    test-handoff-lef: failed as it must, FAIL handoff views lane: 1 faults

With the slow model standing for the fast one, all 1,604 timing checks are equal at
SS and FF and none of the 572 delay arcs is in order. With one LEF pin moved by 24 nm,
the check names the pin ``cfg_mean_scale[0]`` and both shapes.

Seen on the way
---------------

The port delays of each revision's top SDC count from a different reference register:
``u_rows.g_entry[5].value[53]`` in revision A, ``u_beat.beat[9][12]`` in revision B and
``u_rows.g_entry[5].value[41]`` in revision C, all in the func mode. With that register
left out, the SDC files of the three revisions are the same line for line in both modes.
The reference is the port register nearest the mean clock arrival, and the metal-only
changes move arrivals by fractions of a picosecond. The three registers' arrivals on
revision C's wires at SS are 402.5 to 403.7 ps, so the budgets of the three revisions
agree within 1.3 ps. The gain's SDC changes its reference register from revision A to B
in the same way.

The three SPEF files of a level come from three extractions with the same rules, and
differ in the node numbers of a few hundred coupling lines (621 at the gain), not in
their totals.

Not run
-------

No sign-off was run on the views, and no chip-level placement of the top's LEF was
tried. The timing models were read and compared by corner, but their arcs were not
checked against the routed levels' own timing. The check is outside CI and ``make
signoff``, because it needs the routed layouts and views of every level.
