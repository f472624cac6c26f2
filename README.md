# Ellijay-CE

Ellijay-CE is the uplink MU-MIMO channel tracker of a high-speed-rail 5G radio
baseband. For one 40 MHz carrier (106 resource blocks, 1,272 subcarriers) it keeps an
AR(1) channel state for each of eight receive antennas and four uplink layers per
resource block, updates it by a Kalman filter on every subcarrier from the detector's
soft decisions, and returns the predicted channel rows of each block to the detector.
One gain engine computes the Kalman gain for all antennas, and four lanes apply it to
two antennas each.

It is built on ASAP7 at 800 MHz in three levels: the top `ellijay`, the partition
`gain` placed once and the partition `lane` placed four times, with 28 SRAM macros.
Revision A is the first stepping. Revision B adds a variance floor in the gain and a
sticky FLOOR status bit at the top, as a metal-only change from V1 up on revision A's
placement and clock tree. Revision C fixes the clear races of revision A and B (review
row 17) with eleven spare gates at the top, as a metal-only change on revision B.
Revision D, not yet signed off, is a full-mask stepping with revision C's function, laid out
anew to recover the cells and power that the layout adds over synthesis.

![Placement of the whole block, each partition drawn from its own layout (runs/pictures.rst)](runs/ellijay_placement.png)

The specification is [doc/plan.rst](doc/plan.rst). Ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the integration notes and
hand-off views in [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/runs.rst).

## Status

**Release 1.2.1 is commit f1bdffe. Revision A is signed off; revisions B, C and D
fail only on rows of `signoff/pending`, so they are not signed off.** One `make
signoff` from a clean checkout, with the release bars and the locked limits beside it,
built the four revisions to GDS in 2 h 19 min and gave SIGNOFF PASS for the gain, the
lane and the top of revision A in that one run, with release 1.2's figures (Release
1.2.1, in runs/). Revisions B and C failed only on pending rows, as at release 1.2:
the sign-off's frozen check counts the V1 vias onto reconnected spare pins as changes
of M1 (a fault of the command, for which the project's GDS XOR below V1 stands in),
the tops' levels checks follow the gain of revision B, and the tops' mutants catch 25
of 30, with the five survivors that release 1.0.2 tried three times. Revision D failed
only on its pending rows: the goal on the layout's own cells at every level (gain
2,234 against 2,070, lane 2,136 against 1,890, top 5,532 against 4,390; revision A
had 4,140, 3,782 and 8,781), the top's levels check, which follows its partitions, and
the top's mutants (the same five survivors). Its workload power is under revision A's
at every level (28.90, 27.19 and 161.30 mW), and every own check of the four
revisions, the property proofs among them, passes. Release 1.2 was commit 5f18333,
release 1.1 commit f084f60, release 1.0.2 commit 8da03f6, release 1.0.1 commit bf451e3
and release 1.0 commit 3da87e7.

Release 1.2.1 carries revision D's two fixes after release 1.2. Release 1.2's top of
revision D had 382 of its 705 signal pins moved or on another layer against revision
A's (review row 26); the top now takes every signal pin from revision A's routed top,
and its hand-off LEF is the same file as revision A's. Release 1.2's gain of revision D
carried the floor's engage pulse on `spare_out[0]`, as revision B's metal-only change
must, and so kept three free spare boundary pins where the requirements ask for four
(review row 27); the gain now sends the pulse on a port of its own, `floor_engage`,
with `spare_out` tied low, and `check-spare-pins-revd` shows all four pins free at
both partitions. The top's sample and LLR inputs are held 5 ps earlier in its layout,
since the flat timing otherwise missed hold by 0.2 ps over the new gain.

Revisions A and B carry a functional fault that their sign-off does not see: a clear
written next to an LLR that opens a block, or next to a block whose last subcarrier
waits for row credit, loses or keeps that block's state (review row 17, Clear races at
the ports, in runs/). The integration notes give an erratum with a software rule that
avoids it, and the `clear_rule` run shows the rule holding on both revisions.
Revision C carries the fix: the drain decision also waits for an LLR taken in its own
cycle and for the launch register, and `llr_ready` stays high during the drain after an
LLR that opens a block. An independent review of the planned change found one more
fault before the patch was written (review rows 18 to 21). On revision C every offset
of every clear race sweep passes, the `clear_race` run is listed, and its listed runs
pass at seeds 3 to 102 (Bench runs at further seeds, in runs/). The change takes 11 of
its 12 spare gates and no flop, keeps setup and hold, and is proved against its RTL
(Revision C on the routed revision B, in runs/).

Figures are from the release 1.2.1 run of commit f1bdffe, which repeats release 1.2's
for revisions A, B and C and the sign-off at commit 9f5b3d9 for revision D (Release
1.2.1 and Revision D recovery, in runs/). CI (`.ci/run`) passed from a clean clone with an empty HOME on a
quiet machine in 27 min 56 s at commit 5109055, with `make -j3 check THREADS=4`. It
now runs `make -j4 check THREADS=4` and starts the tops' benches first, and passed the
same way in 23 min 49 s at commit addb21c and in 17 min 13 s at commit f9d1bd8 (on
another machine of the same kind, nothing else running), against the aim of 20
minutes. With the bench runs, coverage and mutants of revision D's gain and top and
revision D's proofs added, it passed the same way in 22 min 54 s at commit 9f3d310
and in 19 min 6 s at commit f82de35, each with nothing else running. The hand-off
views of revision C were built from commit 5109055, whose layouts are the same byte for
byte as release 1.1's (Hand-off views of revision C, in runs/), and those of revision D
from the layout of commit 9f5b3d9; `make check-handoff` read each back at every level.

| Target | Specification | Revision A | Revision B | Revision C | Revision D | Status |
|---|---|---|---|---|---|---|
| Setup at SS, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | gain +32.7 ps, lane +38.2 ps, top +29.8 ps; flat +17.9 ps (own check) | gain +32.7 ps, top +29.8 ps; flat +17.9 ps | top +29.8 ps; flat +14.7 ps; through the change +23.5 ps or more | gain +46.2 ps, lane +59.7 ps, top +30.8 ps; flat +12.0 ps | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | gain +7.8 ps, lane +9.4 ps, top +5.8 ps; flat +5.5 ps | gain +8.7 ps, top +5.8 ps; flat +5.5 ps | top +5.8 ps; flat +5.5 ps; through the change +58.2 ps or more | gain +9.7 ps, lane +7.9 ps, top +7.4 ps; flat +3.2 ps | met |
| Insertion delay and skew, flat over every flop and memory clock pin | at most 595 ps and 100 ps | 410.5 ps and 48.5 ps over 26,364 flops and 35 memory clock pins | the same | the same | 410.3 ps and 96.3 ps over 26,365 flops and 35 memory clock pins (108.9 ps at release 1.2, before the top took revision A's pins) | met; in D by 3.7 ps (review row 22) |
| Port budgets: samples 500 ps, LLRs 625 ps, outputs 550 ps, register port 40% | as stated | the sign-off's sdc, constrained and clocks checks pass at every level | the same | the same | sdc, constrained and clocks pass at every level | met |
| SLVT share | at most 35% of cells | 9.1% of 139,441 cells over all levels | 9.1% | 9.1% | 11.3% of 127,375 cells | met |
| Throughput (bench, workload) | N x cycles a subcarrier at most 120 | 15.00 cycles at N = 8 | 15.00 cycles | 15.00 cycles | 15.00 cycles | met |
| Block latency (bench, carrier rate) | at most 64 cycles | 55 cycles | 55 cycles | 55 cycles | 55 cycles | met |
| Cells | about 111,000 | 111,392 synthesized (gain 25,105, lane 17,445, top 16,507); as routed without taps, gain 29,250, lane 21,232, top 25,296 (runs/cells.rst) | no cell added | no cell added | synthesized gain 24,845, lane 17,445, top 16,440; placed gain 27,079, lane 19,581, top 21,972, against goals of half of revision A's own cells (runs/revision_d.rst) | met at synthesis; the revision D goal is open |
| Workload power (revision D goal) | no higher than revision A's | gain 29.08 mW, lane 27.23 mW, top 161.58 mW | - | - | gain 28.90 mW, lane 27.19 mW, top 161.30 mW | met in D |
| Outline at RTL freeze (die area goal) | gain 11,035, lane 9,014, top 67,597 um2 | 11,034, 9,013 and 67,596 um2 | unchanged | unchanged | unchanged | met |
| Aspect ratio, starting utilization, channels | about 2:1, 53%, at most 12 um | 1.99:1 (367.092 x 184.14 um), gain 52.8% and lane 53.4%, channels 10.392 um | unchanged | unchanged | unchanged | met |
| Pin edges, macro orientation, routing layers | as in the plan | floorplan, spare and scan checks pass at every level | placement frozen | placement frozen | floorplan, spare and scan checks pass at every level, on the chains after the tree; the top's 705 signal pins and its hand-off LEF are revision A's (review row 26) | met |
| Full scan | every flop on a chain | 32 chains of 68 to 867 flops, each shifted through in simulation | the FLOOR flop joins a clk chain | no flop added; the chains of revision B | 32 chains, stitched again by clock leaf after the tree, each shifted through | met |
| Static IR drop | 3%: 2% top, 1% each partition | gain 0.42%, lane 0.63%, top 1.12% (VDD) and 1.42% (VSS) | the same | the same | gain 0.42%, lane 0.64%, top 1.42% | met |
| Routing, DRC, LVS | clean | clean at every level | clean at the gain and the top | clean at the top | clean at the gain and the lane; clean at the top | met |
| Spare cells | every point within 25 um, at most 3% of cell area | gain 0.80%, lane 0.93%, top 2.01%, coverage met at every level | floor 25 of 25 gates; FLOOR 1 flop and 9 of 10 gates | clear 11 of 12 gates, no flop | gain 0.74%, lane 0.91%, top 1.99%, coverage met at every level; four free spare boundary pins at each partition, the floor's pulse on a port of its own (review row 27) | met |
| Metal-only change | no change below V1; placement and clock tree frozen | - | XOR of every layer below V1 clean at gain and top; placement, clock tree, pins and outline unchanged | XOR of every layer below V1 clean at the top against A and B; placement, clock tree, pins and outline unchanged | - (full-mask stepping) | met by own check; frozen M1 open (tool) |
| Mutants | 26 of 30 overall, 14 of 20 in control | top 26 and 20, gain 27 and 16, lane 26 and 16; proofs answer eight other survivors, ten stay open (runs/mutant_survivors.rst) | gain 27 and 16; top 25 and 20 | top 25 and 20 | gain 27 and 16, lane 26 and 16, top 25 and 20 | open (B, C and D top) |
| Function against the reference model | every behaviour of the specification | the listed runs pass at seeds 1 to 102 (runs/seed_sweep.rst); a clear next to an LLR that opens a block, or to a block waiting for row credit, loses or keeps that block's state (review row 17) | the same | the clear race passes every sweep; the listed runs, with `clear_race`, pass at seeds 1 to 102 | revision C's RTL with the gain's floor port; the listed runs pass at seed 1 with +revision=D | met in C; open in A and B (row 17, erratum) |
| Coverage | 90% of lines and branches | 99.3% or more at every level | 99.3% or more | 99.3% or more | 99.3% or more at every level | met |
| Equivalence | routed netlist proved against synthesis and RTL | every level | every register of both levels, the gain against its patched reference | the top against its patched reference, and the reference against the RTL | every level's routed netlist against its synthesis | met |

The physical overhead over synthesis is the layout's own cells, per level without
taps: at the gain 4,145 (clock tree and scan enable 388, port buffers 462, repair
1,697, hold 1,462, spares and ties 277, less the logic that repair removed), at each
lane 3,787, and at the top 8,789, most of it repair buffers on the broadcast buses to
the lanes (3,511) and hold cells on the scan paths of the row output (3,509).
Revision D takes these to 2,234 at the gain, 2,136 at each lane and 5,532 at the
top (runs/revision_d.rst): its chains are stitched again by clock leaf after the
tree, placement keeps no buffers of its own, the memories' clocks lead their flops by
a buffer level, and hold is repaired on extracted wires only; the top with revision
A's pins held 532 cells fewer than with its pins placed anew, and the gain's floor
port and the earlier sample and LLR inputs added 247 again. The goals of half of
revision A's figures are not met; one buffer at every port, which the sign-off asks
for, the input ports' hold and the top's broadcast buses take most of what remains.

## Closed and open

Closed: release 1.2.1, one run of `make signoff` over the four revisions with the
release bars (runs/release_1.2.1.rst), after release 1.2 (runs/release_1.2.rst);
revision A, signed off at every level by releases 1.1, 1.2 and 1.2.1, each in one run (with the
fault of review row 17 open and an erratum for it); revision C, the fix of that fault
as a metal-only change of revision B's top, with its patch, ECO script, reference
netlist, bench run, proofs and own checks; the specification, the interface manual
with the outcome of every clear case, the review table and the integration notes; the
reference model with its revision switch for A, B and C and the full-size RTL of every
level; the top-level bench with eleven runs in revision A and twelve in revisions B and
C, coverage and mutants in CI; synthesis, scan, floorplan, power grid, placement,
clock trees, routing and GDS of every level; the top's regfile floorplan, supply mesh
and hold repair (runs/); revision B's patches, ECO scripts, views and checks (spare
count, GDS XOR below V1); the hand-off views of the four revisions (`make handoff
REVISION=A`, `B`, `C` or `D`), each read back by `make check-handoff`; revision D's
top with every signal pin of revision A's (review row 26, `check-pins-revd`), its
gain with four free spare boundary pins (review row 27, `check-spare-pins-revd`), and
its own checks, the clock tree among them; the project's own
checks, each with a failing case in `tests/cases/`; property proofs of the RTL in
`formal/`, each with a twin that must fail, on every revision.

Open, each in `signoff/pending`:

- revision D's goal on the layout's own cells at every level, the gain's, the
  lane's and the top's, each after three or more attempts (runs/revision_d.rst), the
  top's levels check, which follows those partitions, the top's mutants (the five
  survivors of revisions B and C, on revision C's RTL with the gain's floor port),

- the frozen check of revisions B and C, which counts the V1 vias onto reconnected
  spare pins as changes of M1 (a fault of the command, seen again with version 1.6d
  of the command; the GDS XOR below V1 stands in), and revision C's levels check, which follows revision B's gain,
- the top's mutants in revisions B and C (25 of 30 against 26, the same five
  survivors; one is proved harmless by a property proof, but the sign-off's own
  analysis leaves it undecided under a processor limit that its `patience` key does
  not raise, and the other four lie in the lanes' load arbitration, which no port
  showed in any run).

Also open:

- Revision D in release 1.2 (commit 5f18333) has its top's signal pins placed anew,
  fails the own clock tree check (108.9 ps), and its gain has three free spare
  boundary pins; release 1.2.1 replaces it.
- Nothing proves revision D's RTL equal to revision C's; its bench runs compare it
  with the reference model (review row 29).
- The memories' clock lead in revision D holds the skew target by 3.7 ps, by the
  layout (review row 22); padding the partitions' clock pins at the tree stage was
  tried and taken back, and the tree stage does not time the tree again once the
  memory buffers are on it (review row 23).
- CI's time is near the aim of 20 minutes and varies between runs: 22 min 54 s at
  commit 9f3d310 and 19 min 6 s at commit f82de35 on the same quiet machine, since
  revision D's gain and top run their own bench, coverage and mutants now that its RTL
  differs from revision C's (17 min 13 s at commit f9d1bd8 without them).

- The fault of review row 17 stays in revisions A and B, whose RTL and layouts are
  frozen as released. Software avoids it by the erratum's rule (Ellijay-CE integration
  notes, Erratum of revisions A and B), which `make clear-rule` shows holding on both.
  The three failing runs are kept as known misses (`make known-misses`, which requires
  them to fail on A and B and to pass on C).
- Ten distinct survivors that no test or proof answers (runs/mutant_survivors.rst;
  four of them are the tops' rows above, and the others lie within the bars of their
  levels). Gain 90 is proved harmless only under a same-block rule that is not proved
  at the top. Four proofs of the lanes' arbitration by property-directed reachability
  did not decide within 30 minutes and are kept as `make proofs-open`, outside the own
  checks and CI.
- The equivalence checker run directly on a routed level against its RTL is
  inconclusive for revision B's gain (`make equivalence-revb-gain`) and for the tops of
  revisions B and C (`make equivalence-revc`, and the same run on revision B's top),
  where the sign-off's proofs against each revision's reference pass and the checker
  proves each reference against the RTL.
- The clear's rules proved on revision C do not include that a clear always finishes:
  a low `row_ready`, or symbols shorter than twelve LLRs (outside the interface), hold
  it off.

## RTL freeze

The RTL is frozen at commit daf1b74 (row output with its block and antenna reset).
Revisions B, C and D change it only through the patches in `eco/`. At the freeze the
outlines are:

| Level | Die | Core | Starting utilization |
|---|---|---|---|
| ellijay | 367.092 x 184.14 um | 367.092 x 184.14 um | top's own logic 19% of its area outside the partitions |
| gain | 82.728 x 133.38 um | 82.728 x 132.84 um (one row kept clear north and south) | 53.2% |
| lane | 60.696 x 148.5 um | 60.696 x 147.96 um | 53.4% |

Utilization is counted as the placement check counts it (cells, taps and macros over
the core) on the scan netlist at the floorplan.

## Building

The flow needs the installed synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the ASAP7 platform under
`$FLOW_HOME`, KLayout, and the installed sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make -j4 check THREADS=4` | the test command, run by CI: the model's self-test under each revision; the reciprocal sweep's pattern check and its failing case; the known misses and the clear rule; the property proofs of the four revisions; the bench, coverage and mutants of every level and of revisions B, C and D (revision D's lane is revision A's RTL, which revision A's runs serve); the gain through placement with its legality, supply and equivalence checks; early constraint checks at every level; the floorplan and scan check and its failing case |
| `make synth`, `make layout` | synthesis, and every level from synthesis to routed database and GDS |
| `make revb-layout` | revision B: the patched RTL's synthesis and the metal-only change of the gain and the top |
| `make revc-layout`, `make revc-reference` | revision C: the metal-only change of revision B's top, and the sign-off's reference netlist; `make equivalence-revc-reference` proves that against the patched RTL |
| `make proofs`, `make proofs-revb`, `make proofs-revc`, `make proofs-revd` | the property proofs of `formal/` on each revision's RTL, each with its failing twin |
| `make proofs-open` | the proof jobs that have not decided yet, outside the own checks and CI |
| `make known-misses` | the bench runs that fail on the known fault of review row 17, passing only while each still fails as expected on revisions A and B and passes on revision C |
| `make clear-rule` | the erratum's software rule around a clear, on revisions A, B and C |
| `make seed-sweep` | every listed bench run at seeds 3 to 102 on each revision, outside CI (runs/seed_sweep.rst) |
| `make own-checks`, `make own-checks-revb`, `make own-checks-revc` | the project's own checks on each revision's build; `make own-tests`, `make own-tests-revb` and `make own-tests-revc` show each failing on a bad input |
| `make signoff` | every level of the four revisions from a clean checkout to GDS, the sign-off of each level (two at a time, partitions first), and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make revd-layout`, `make own-checks-revd`, `make revd-overhead` | revision D: synthesis and layout of every level in `build/revd` (after revision A's top, whose signal pins its top takes), the own checks on it with `check-pins-revd` and `check-spare-pins-revd` (`make test-pins-revd` and `make test-spare-pins-revd` show them failing on a moved pin and on revision B's gain), and its own cells by cause on its sign-off extraction |
| `make handoff`, `make handoff REVISION=B`, `C` or `D` | the hand-off views of every level |
| `make check-handoff REVISION=A`, `B`, `C` or `D`, `make test-handoff` | each level's views of that revision read back against its layout and in the timer, and the check failing on two bad views |
| `make pictures` | the pictures of runs/ |

`build/` holds every generated file and is never committed.
