Layout overhead of revision A by cause
=======================================

Run: ``make overhead THREADS=4`` (``checks/overhead_classes.tcl``) on the release 1.1
build of commit f084f60. The script read each level's ``final.odb``, its clock tree
netlist ``4_cts.v``, the partitions' views and the sign-off's extracted parasitics
(``FF.spef`` for the fast run, ``SS.spef`` for the slow one), all copied unchanged
from that build into ``build/``. Constraints are the level's own in the flow's mode,
which leaves ``scan_en`` free, so shift and functional paths are timed together as hold
repair saw them, with the 5% derates and 8 ps of hold uncertainty. The worst hold path
of the lane at FF is the one that the sign-off reports (+9.4 ps, ``product_im[1][9]``
to ``product_im[1][7]/SI``), so the timer and its inputs agree with sign-off.

The script takes its classes from the cell breakdown's own rules, so its totals are
those of Cell count by class: 1,462, 1,571 and 3,509 hold cells, 1,697, 1,091 and
3,511 repair buffers, and 462, 540 and 692 port buffers in the gain, the lane and the
top. Every cell of the three classes was given a class at both corners::

    PASS overhead classes: gain at fast, 1462 hold cells, 1697 repair buffers in 59 groups, 462 port buffers on 462 ports
    PASS overhead classes: lane at fast, 1571 hold cells, 1091 repair buffers in 40 groups, 540 port buffers on 540 ports
    PASS overhead classes: ellijay at fast, 3509 hold cells, 3511 repair buffers in 112 groups, 692 port buffers on 692 ports

The lane is one layout placed four times, so its counts enter the block four times.

Hold cells
----------

Each hold cell is classed by the worst hold path through its output, which is taken
as the path that it was put in for. A path that ends on the SI pin of a scan flop is a
scan shift path. A path from a flop to the D pin of a flop is register to register. A
path that ends on a memory pin, or starts at a memory output, is a memory path, and
one that starts at an input port or a partition output, or ends at an output port or
a partition input, is a port path. No path from a memory output needed a cell, and
none fell into any other class.

====================  =============  =============  =============  ======
Class                 gain           lane           top            block
====================  =============  =============  =============  ======
Scan shift            997 (958)      768 (743)      2,352 (1,860)  6,421
Register to register  0              2 (2)          73 (49)        81
Memory inputs         404 (330)      397 (338)      179 (151)      2,171
Ports                 61 (61)        404 (393)      905 (400)      2,582
Total                 1,462 (1,349)  1,571 (1,476)  3,509 (2,460)  11,255
====================  =============  =============  =============  ======

Endpoints are in parentheses. The clock tree stage put in 609 of the gain's, 1,017
of the lane's and 34 of the top's hold cells (those in ``4_cts.v``). The rest came from
the repair on the global routes, but for two of the top's from the repair on the
routed wires.

Causes at FF
~~~~~~~~~~~~

The figures are medians over the endpoints, in ps. Skew is the early arrival of the
capture clock less that of the launch clock. The derate column is what the 5% OCV adds
on the clock paths below their common point (the late capture arrival, less the
reconvergence credit, less the early one). The requirement is the library's hold time
and the uncertainty. The data path and the slack "without" are the path's delay and
slack less the hold cells' own stages on it.

==========================  ======  =======  ====  ======  ===========  =========  =======  ====
Level and class             Launch  Capture  Skew  Derate  Requirement  Data path  Without  Now
==========================  ======  =======  ====  ======  ===========  =========  =======  ====
gain, scan shift            107.6   108.4    1.0   12.5    16.9         38.8       +8.5     25.1
lane, scan shift            105.5   107.5    0.7   12.8    16.4         37.9       +7.6     24.1
top, scan shift             224.5   225.1    0.6   12.9    17.1         37.3       +6.5     24.7
top, register to register   223.8   228.8    4.2   16.4    15.6         59.6       +28.3    54.2
gain, memory inputs         106.4   112.6    5.9   9.5     58.0         67.5       -6.7     32.1
lane, memory inputs         103.1   108.3    6.2   10.1    58.0         65.2       -8.2     35.3
top, regfile inputs         224.8   232.0    5.7   5.6     58.0         63.3       -5.8     29.9
gain, input ports           109.7   107.2    -2.5  19.2    13.5         40.8       +11.5    28.2
lane, input ports           106.3   106.1    -0.3  19.9    13.0         13.1       -18.8    20.8
==========================  ======  =======  ====  ======  ===========  =========  =======  ====

The early clock arrivals of the flops lie between 96 and 111 ps in the lane (median
105), 100 and 114 ps in the gain (108) and 220 and 228 ps in the top (10% to 90%,
median 224). The memories' clock pins arrive at 107 to 109 ps in the lane (the sample
regfile at 118), 110 to 114 ps in the gain and 228 to 234 ps at the top.

Scan shift paths hop between gated branches of the tree. The pairs stand on two
different clock gates at 846 of the gain's 958 endpoints, 442 of the lane's 743 and
1,471 of the top's 1,860, of which 1,453 run from one entry of ``u_rows.g_entry`` to
another. Most of the rest pair a gated flop with an ungated one, and only 4, 4 and 13
pairs share a leaf. The nominal skew is under 1 ps. The derate below the common point,
which lies above the clock gates, costs 12.5 to 13.5 ps on pairs with two gates and
0.4 to 0.7 ps on a shared leaf:

=====================  =========  =========  ===========
Launch and capture     gain       lane       top
=====================  =========  =========  ===========
Two clock gates        846, 12.7  442, 12.9  1,471, 13.5
Gated and ungated      94, 11.9   253, 12.5  333, 16.9
Ungated, other leaves  8, 9.5     40, 11.2   39, 14.3
Same leaf              4, 0.6     4, 0.4     13, 0.7
=====================  =========  =========  ===========

Endpoints, then the mean derate in ps. With the requirement this asks for about 30 ps
against a QN to SI path of about 38 ps, so nearly every scan endpoint would meet hold
at sign-off without its hold cells (all but 17, 11 and 168). It is the repair's
10 ps margin that needs them at 658, 565 and 1,403 endpoints, and 283, 167 and 289
endpoints keep more than 10 ps without them.

Memory inputs need their cells. The memories ask for 50 ps of hold, 58 ps with the
uncertainty, against about 65 ps of data path, and their clock pins arrive about 6 ps
after those of the registers that drive them, 16 ps with the derate. At 216 of the
gain's 330 endpoints, 163 of the lane's 338 and 105 of the top's 151 the data path
alone covers the 58 ps, and the later memory clock makes them fail. At 58, 88 and 24
the 50 ps requirement alone fails.

The ports' minimum delays explain the port cells of the partitions. An input has a
minimum delay of 0 at the mean clock arrival, and its port register stands at that
mean (skew about 0). The launch is an input delay, which gets no reconvergence credit,
so the capture clock's full derate of about 20 ps counts. The lane's inputs reach their
registers through a port buffer and about 13 ps of wire, and need about 19 ps more
(every input bus: ``gain_k`` 170 cells, ``iss_mean`` 128, ``smp_data`` 65). In the gain
the input paths are longer (about 41 ps), and 57 of its 61 port cells are not needed
at sign-off.

At the top the port cells are:

========================  ========  =====  =========  ========  ========
From, to                  Bus       Cells  Endpoints  Unneeded  At 10 ps
========================  ========  =====  =========  ========  ========
input port, register      llr_data  374    160        202       124
u_gain output, register   gain_k    439    160        439       439
input port, u_lane0 to 3  smp_data  50     48         50        30
input port, register SE   scan_en   9      7          9         8
other                     -         33     25         28        25
========================  ========  =====  =========  ========  ========

``llr_data`` reaches ``u_llr_input.held_data`` about 34 ps after the input delay's
reference pin, and needs about 36 ps more without its cells. ``gain_k`` from the gain
reaches ``k_value`` with 15 ps to spare even without its cells. For partition
pins the skew is not meaningful, because the abstracts hold the partitions' own clock
latency in their arcs and checks.

Cells that the sign-off's wires do not need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each endpoint the shortest of its hold cells are taken off one by one while the
slack stays at or above a margin. This is an estimate from the path delays. The cross
check below found it about 3 ps pessimistic.

====================  =====  ===========  =====  =====
Margin                gain   lane (x4)    top    block
====================  =====  ===========  =====  =====
0 ps (sign-off)       1,167  946 (3,784)  3,035  7,986
10 ps (the repair's)  439    271 (1,084)  1,505  3,028
====================  =====  ===========  =====  =====

The top's hold cells came almost all (3,475 of 3,509) from the repair on the global
routes. A copy of the top's clock tree database, routed globally and timed as that
repair times it, gave::

    after global route: hold WNS -57.2 TNS -9529.1
    after global route: u_llr_input.held_data[58]$_DFF_P_/D slack -57.2 capture 320.1
    after global route: k_value[1]$_DFF_P_/D slack 0.9 capture 305.4

The routed, extracted tree has ``held_data[58]`` and ``k_value[1]`` at about 258 ps,
50 to 60 ps earlier than these estimates, and ``k_value[1]`` took three cells (54 ps)
where 9 ps reached the margin. The top's hold endpoints now hold 25 ps (scan) to
60 ps (ports) of slack at the median.

Cross check by removal
~~~~~~~~~~~~~~~~~~~~~~

The extraction cannot be repeated on a design without its hold cells, because their
nets would lose their routes. Instead each level was timed on placement estimates
with its hold cells and again after removing all of them from a copy in memory. Against
the removal, the estimate by subtraction was low by a median of 3.0 ps in the lane
(10% to 90%, -2.4 to +10.3 ps), 3.4 ps in the gain and 2.9 ps at the top, and put
1,360 of the lane's 1,476 endpoints on the same side of zero. Without hold cells the
placement estimates give hold WNS -24.7 ps (TNS -7,616 ps) in the lane, -19.2 ps
(-426 ps) in the gain and -34.6 ps (-4,383 ps) at the top. This check and the global
route above are trials outside the project's scripts.

Repair buffers
--------------

Each repair buffer is traced back through the added buffers (repair, hold and port) to
the driver of its net. The tree that this driver feeds is measured once: its repair
buffers, its routed wire and the wire's layers, the span of the driver and its final
loads, and the partition pins that it reaches. A tree of 16 or more loads is counted
as repaired for fanout, one of fewer loads on 100 um or more of wire for wire, and the
rest for timing.

=====  ======  =====  ======  =====
Level  Fanout  Wire   Timing  Total
=====  ======  =====  ======  =====
gain   994     79     624     1,697
lane   714     42     335     1,091
top    787     1,929  795     3,511
=====  ======  =====  ======  =====

In the partitions the repair is mostly for fanout, and nearly all of it is rebuffering (``rebuffer*``), with few ``load_slew`` cells. The largest
trees are a single register or gate that feeds several hundred loads over about 100 um:

=====================  =====  =======  =========  =========  =====
Driver                 Level  Buffers  Wire (um)  Span (um)  Loads
=====================  =====  =======  =========  =========  =====
``a_cycle[0]``         lane   38       862        101        524
``sum_start``          gain   19       749        113        306
gate ``_28737_``       gain   19       882        94         524
gate to ``select_op``  gain   17       672        100        374
gate to ``m_wb``       lane   15       505        99         258
=====================  =====  =======  =========  =========  =====

By driver, the gain's repair is 613 buffers on gate outputs
of no single register, then ``product`` (190, timing), gates to ``operand_x``,
``product`` and ``accumulator`` (109, 93, 70, fanout), ``operand_x`` (74), the scan
enable tree's own nets (50), ``operand_y`` (40) and the configuration inputs
``cfg_proc_noise``, ``cfg_cov_scale`` and ``cfg_cov_init`` (32, 30, 26, on 94 to 120 um
from their pins). The lane's is 763 on gates, then ``product_im`` and ``row_data`` (42
each), ``a_cycle`` (40) and the scan enable tree (33).

At the top, 1,421 buffers sit on the buses into the partitions, the same figure by bus
as in Cell count by class:

==================  ====  =======  ==========  =============  =================
Bus                 Nets  Buffers  Wire (um)   Wire a buffer  M2/M3/M4/M5/M6/M7
==================  ====  =======  ==========  =============  =================
``iss_mean``        175   618      299         85             19/10/27/13/25/6
``gain_k``          222   545      249         101            19/9/27/14/25/6
``cfg_mean_scale``  23    69       269         90             21/11/29/12/23/3
``scan_in``         18    43       273         114            13/5/31/10/36/6
``iss_seq``         11    38       282         82             22/11/28/13/22/4
``iss_block``       12    35       258         88             19/8/27/11/28/7
12 other buses      23    73       135 to 450  62 to 193      -
==================  ====  =======  ==========  =============  =================

Wire is the mean routed length of a buffered net's tree, and the layers are shares of
its wire in percent. The buses run on M2, M4 and M6 along the strip, with 3 to 7% on
M7, and take a repeater every 80 to 115 um. Their repair is for wire.

The other 2,090 of the top are on nets inside it. Gates of no single register carry
766 (455 of them for fanout), the gates to the row entries ``u_rows.g_entry.value``
140 and to ``u_rows.side_row`` 123, ``u_rows.side_row`` itself 166 and the scan enable
tree 62. The row outputs of the outer lanes carry 215 (``u_lane0/row_data``) and 135
(``u_lane3/row_data``) on nets of about 80 um with one or two loads, which is repair for
timing, about one buffer every 45 to 57 um. ``u_reset.top_reset`` takes 14 on 962 um
of wire to 183 loads.

Port buffers
------------

The placement gives every port a buffer of its own (``buffer_ports``), as the
sign-off's electrical check asks of every port that switches. Every port buffer is on
exactly one port, and every port has at most one. The ports without a buffer are
the clocks, the spare pins and a few unused ones (``iss_seq[2:1]`` and ``scan_en`` in
the lane, ``llr_valid``, ``reg_wdata[31:24]`` and one ``scan_in`` bit at the top).

Neither the budgets nor the loads ask for them. An input buffer stands about 1 um from
its pin and drives one register, most often 3 to 20 um away, through a load of 1 to
5 fF. An output buffer drives its pin and the SDC's 10 fF over 1 to 3 um. The longest
are the scan ports (38 to 240 um between pin and register), the top's ``smp_first``
and ``smp_valid`` (345 um to five loads) and ``scan_en``. The worst setup slack at SS
through a port buffer is 28.8 ps on the top's ``row_ready`` and 66.8 ps on its
``scan_out`` ports, and over 86 ps everywhere else.
Hold repair has put delay cells in place of 238 of the gain's port buffers, 139 of the
lane's and 339 of the top's (154 of the 160 ``llr_data`` inputs).

Not run and not classified
--------------------------

No cell was left without a class. ``make test-overhead`` adds a delay cell on new,
unconnected nets to the lane, and the script then fails as it must (``1 hold cells on
no timed path, such as delay_stray``). The slack without a hold cell is estimated from
the path delays and was not timed on extracted wires. Only the worst path through each
hold cell is examined, and a cell that also serves another endpoint may be needed there
(9 of the top's and 10 of the gain's hold cells have more than one sink). The repair
buffers are classed by their trees, not by the repair step or the timing that put
them in, and the fanout, wire and timing reasons follow the thresholds above. The
flat design across levels was not timed. At SS the worst path through two of the top's hold
cells changes class, and hold is easier than at FF in every class but
the lane's input ports (-1.6 ps without their cells at the median), so the figures are
those of FF.
