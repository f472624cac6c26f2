First synthesis and the choice of GAIN_MULTIPLIERS
==================================================

Run: ``make synth`` at commit 5dd9c39, every level synthesized on its own at SS
with RVT, LVT and SLVT cells, registers kept with their names.

========  =======  =======  ==========  ==========  ==============================
Level     Cells    Plan     Difference  SLVT share  Worst path, no wires (SS)
========  =======  =======  ==========  ==========  ==============================
gain      25,635   26,000   -1%         12.2%       +96 ps, pool products
lane      17,448   19,000   -8%         8.3%         +98 ps, lane products
ellijay   15,746   9,000    +75%        5.2%        +79 ps, row_ready fan-out
all       111,173  111,000  +0.2%
========  =======  =======  ==========  ==========  ==============================

The lane count is for one copy and the total counts four.

The top is larger than its estimate. Its flops alone are about 4,840: the row
FIFO and its output register hold 2,346, the beat path about 1,000, the issue
control 368 and the LLR input 355, of which 128 are the stale flags. A builder with
one datapath per layer took about 26,000 cells on its own, so the builder runs one
four-stage datapath over the four layers, one layer a cycle, at the cost of three
cycles of latency (55 cycles measured against 64 at the carrier's rate).

GAIN_MULTIPLIERS stays at 8. The plan's rule picks, among the values whose
single-block loop closes within 20 cycles, the one that brings all levels nearest
111,000 cells. N = 6 needs a 24-cycle loop. The RTL carries the schedule for N = 8
only, so N = 9 and 10 were not synthesized. At N = 8 the total is 0.2% from the
plan, so the planned sizes were corrected to these counts and nothing was padded
or cut.

The estimates without wires all meet 1.25 ns with about 80 to 100 ps to spare, and
the synthesizer's own layout-aware estimate leaves 0 to 2 ps. The single-cycle
20 x 20 and 20 x 18 products in the gain and the lanes are the paths to watch.
