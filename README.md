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
Revision A is the base stepping. Revision B adds a variance floor in the gain and a
sticky FLOOR status bit at the top, as a metal-only change from V1 up on revision A's
placement and clock tree. Revision D is a full-mask stepping with revision B's
function, laid out anew to recover the cells and power that the layout adds over
synthesis. Revision C, a metal-only fix of the clear races on revision B, is
withdrawn, since its fix is now part of the RTL of every revision.

![Placement of the whole block, each partition drawn from its own layout (runs/pictures.rst)](runs/ellijay_placement.png)

The specification is [doc/plan.rst](doc/plan.rst). Ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the integration notes and
hand-off views in [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/runs.rst).

## Status

**Release 1.3 (commit c76f2df) signs off revision A: one `make signoff` with the
release bars from a clean clone gave SIGNOFF PASS at the gain, the lane and the top,
and every own check of the three revisions passed (runs/release_1.3.rst).** No locked
limits stood beside that clone, so its lock check did not apply; the lock was
compared at each level in runs of their own on the same clone, and passed.

The RTL of every revision mends seven faults that inputs legal by the interface
manual showed at the top's ports: subcarriers dropped in a legal stream, a filter that
diverged above QPSK because S saturated at 4.0, buffer words overwritten after a
forward jump of the sequence numbers, two blocks' rows colliding at the row merge, a
register read across a core reset, a symbol start counted by the lanes and not by the
top, and the clear races of review row 17 (Functional faults at the ports, in runs/;
review rows 30 to 44).

- Revision A is signed off at every level.
- Revision B fails only the frozen check, a fault of the sign-off command (a 'tool:'
  row of `signoff/pending`, for which the project's GDS XOR below V1 stands in), and
  its top's levels check, which follows revision B's gain. Revision B is not signed
  off.
- Revision D is not signed off. Its levels, signed off on the release's build after
  the run, fail only their goals (the layout's own cells at every level, the
  workload's power at the lane and the top) and the top's levels check.
- Each of these misses stands in `signoff/pending` with its figure and cause. With
  those rows, the five levels of revisions B and D, signed off again on the release's
  build with the locked limits beside it, each end SIGNOFF OPEN on their listed rows
  alone, and their lock check passes (Release 1.3, in runs/). The design as a whole
  is not signed off.

Figures below are from the release 1.3 run of commit c76f2df: the sign-offs and own
checks of revisions A and B, and for revision D the own checks of that run and the
sign-offs of its levels on the same build afterwards. CI (`.ci/run`, `make -j4 check
THREADS=4`) passed from a clean clone of commit f640007 with an empty HOME in 30 min
10 s on this machine, with two sign-off runs of four threads beside it (23 min 57 s at
commit 1bc6336 with no other run beside it); commit f640007 has the code and flow of
c76f2df, and the commits after it change only the README and the run records.

| Target | Specification | Revision A | Revision B | Revision D | Status |
|---|---|---|---|---|---|
| Setup at SS, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | gain +39.2 ps, lane +52.7 ps, top +30.7 ps; flat +12.0 ps (own check) | gain +23.8 ps, top +30.7 ps; flat +12.0 ps | gain +55.0 ps, lane +60.9 ps, top +30.9 ps; flat +22.4 ps | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | gain +10.1 ps, lane +7.5 ps, top +6.1 ps; flat +6.4 ps | gain +10.1 ps, top +6.1 ps; flat +6.4 ps | gain +9.8 ps, lane +3.7 ps, top +6.8 ps; flat +8.5 ps | met |
| Insertion delay and skew, flat over every flop and memory clock pin | at most 595 ps and 100 ps | 418.0 ps and 62.6 ps over 26,396 flops and 35 memory clock pins | the same as revision A | 449.4 ps and 76.9 ps over 26,397 flops and 35 memory clock pins, with the top's tree bounded at 30 ps (100.7 ps at 60 ps) | met |
| Port budgets: samples 500 ps, LLRs 625 ps, outputs 550 ps, register port 40% | as stated | the sign-off's sdc, constrained and clocks checks pass at every level | the same at the gain and the top; the floor's engage port within its budget | the same at every level | met |
| SLVT share | at most 35% of cells | 11.5% of 141,550 cells over all levels | 11.5% | 12.6% of 128,982 cells | met |
| Throughput (bench, workload) | N x cycles a subcarrier at most 120 | 15.00 cycles at N = 8 | 15.00 cycles | 15.00 cycles | met |
| Block latency (bench, carrier rate) | at most 64 cycles | 55 cycles | 55 cycles | 55 cycles | met |
| Cells | about 111,000 | 112,739 synthesized (gain 25,769, lane 17,748, top 16,977); placed gain 30,229, lane 21,210, top 26,481 | no cell added | synthesized gain 24,869, lane 17,748, top 16,930; the layout's own cells gain 2,272, lane 1,983, top 5,987 against goals of 2,070, 1,890 and 4,390 | met at synthesis; the revision D goal is missed at each level (`signoff/pending`) |
| Workload power (revision D goal) | no higher than revision A's of release 1.1 (29.1, 27.3, 161.6 mW) | gain 29.13 mW, lane 27.12 mW, top 161.29 mW | gain 29.13 mW, top 161.30 mW | gain 29.06 mW, lane 27.36 mW, top 162.78 mW | missed at D's lane (0.06 mW) and top (1.18 mW); a lane at 27.08 mW left no top that routed clean (runs/revision_d.rst) |
| Outline at RTL freeze (die area goal) | gain 11,035, lane 9,014, top 67,597 um2 | 11,034, 9,013 and 67,596 um2 | unchanged | unchanged | met |
| Aspect ratio, starting utilization, channels | about 2:1, 53%, at most 12 um | 1.99:1 (367.092 x 184.14 um), gain 53.3% and lane 53.6%, channels 10.392 um | unchanged | unchanged | met |
| Pin edges, macro orientation, routing layers | as in the plan | floorplan, spare and scan checks pass at every level | placement frozen | floorplan, spare and scan checks pass at every level; the top's 705 signal pins are revision A's (review row 26) | met |
| Full scan | every flop on a chain | 32 chains of 68 to 870 flops, each shifted through in simulation | the FLOOR flop joins a clk chain; each chain shifted through | 32 chains of 68 to 870 flops, stitched again by clock leaf after the tree, each shifted through | met |
| Static IR drop | 3%: 2% top, 1% each partition | gain 0.42%, lane 0.64%, top 1.41% | the same as revision A | gain 0.42%, lane 0.64%, top 1.42% | met |
| Routing, DRC, LVS | clean | clean at every level | clean at the gain; clean at the top | clean at the gain and the lane; clean at the top | met |
| Spare cells | every point within 25 um, at most 3% of cell area | gain 0.79%, lane 0.92%, top 1.98%, coverage met at every level | floor 21 of 25 gates; FLOOR 1 flop and 7 gates | gain 0.74%, lane 0.91%, top 1.93%; four free spare boundary pins at each partition | met |
| Metal-only change | no change below V1; placement and clock tree frozen | - | XOR of every layer below V1 clean at the gain (20 layers) and the top (22); placement, clock tree, pins and outline unchanged | - (full-mask stepping) | met by own check; frozen M1 open (tool) |
| Mutants | 26 of 30 overall, 14 of 20 in control | gain 27 and 15, lane 26 and 16, top 26 and 18 | gain 27 and 16, top 26 and 19 | gain 27 and 16, lane 26 and 16, top 26 and 19 | met |
| Function against the reference model | every behaviour of the specification | the listed runs pass, with the tests of the seven faults (review rows 30 to 36) | the same | the same | met on the RTL and at 3,400 runs of further seeds |
| Coverage | 90% of lines and branches | passes at every level | passes | passes at every level | met |
| Equivalence | routed netlist proved against synthesis and RTL | every level | the sign-off's proofs at the gain and the top | every level | met |

The physical overhead over synthesis is the layout's own cells, the placed cells less
the synthesized ones as the sign-off counts them. On the mended RTL revision A places 4,460 at the gain, 3,462 at each lane and
9,504 at the top, and revision D 2,272, 1,983 and 5,987, against its goals of
half of revision A's figures of release 1.1 (2,070, 1,890 and 4,390): its chains are
stitched again by clock leaf after the tree, placement keeps no buffers of its own,
the memories' clocks lead their flops by a buffer level, and hold is repaired on
extracted wires only (Revision D recovery, in runs/).

## Closed and open

Closed: the seven functional faults at the ports, each mended in the RTL of every
revision with a test of its own in the bench that fails on the RTL of release 1.2.1
and passes now (Functional faults at the ports, in runs/; review rows 30 to 36), and
a case review of the mended documents (rows 37 to 44); the layouts of revisions A, B
and D on the mended RTL, with revision B's floor and status bit again as metal-only
changes from spare cells (the floor 20 of its 25 gates, FLOOR one flop and 8 gates);
the sign-off of revision A at every level in release 1.3; the specification, the
interface manual, the review table and the integration notes; the reference model and
the full-size RTL of every level; the top-level bench with eleven listed runs in
revisions A and B and twelve in revision D, one of them the tests of the seven faults,
with coverage and mutants in CI, and every listed run at seeds 3 to 102 on each
revision (runs/seed_sweep.rst); synthesis, scan, floorplan, power grid, placement,
clock trees, routing and GDS of every level; the hand-off views of revisions A, B and
D, built from these layouts and read back at every level (`make check-handoff`); the
project's own checks, each with a failing case in `tests/cases/`; property proofs of
the RTL in `formal/`, each with a twin that must fail, on every revision, with a proof
that the register port's read data is stable whenever it may be loaded.

Open:

- Revision B is not signed off. Its gain and top fail the frozen check, which counts
  each V1 via onto a reconnected spare pin as a change of M1 (41 at the gain, 28 at the
  top); this is a fault of the sign-off command, listed in `signoff/pending` as a
  'tool:' row, and the project's GDS XOR of every layer below V1 stands in (`make
  check-gds-xor`). The top's levels check follows the gain.
- Revision D is not signed off. In its layouts of the mended RTL at the settings of
  commit c76f2df, the layout's own cells are 2,272 at the gain, 1,983 at the lane and
  5,987 at the top against goals of 2,070, 1,890 and 4,390, and the workload's power
  is 27.36 mW at the lane and 162.78 mW at the top against 27.3 and 161.6 mW. Each
  miss stands in `signoff/pending` with its figure and cause, and the top's levels
  check follows them. The three attempts on the own cells were made at release 1.2,
  on the RTL before the mends (Revision D recovery, in runs/). On the mended RTL a
  lane met both of its goals (27.08 mW, 1,807 own cells) in a whole sign-off, but no
  top laid out over it routed clean; the top's congestion in front of regfile bank 0
  would need a floorplan change of revision D's top.
- The bench's model ignores the sample at the sixth clk edge after `rst_n` rises,
  where every level now takes it, and one listed run assumes how fast the engine
  issues (at most 250 cycles after an LLR), which the specification does not give.
  The register port's repeat of an access whose `reg_req` fell just before `rst_n`
  rose is left free by the interface manual, and no run fixes it. The reciprocal
  sweep's failing case (64 patterns) does not reach the range above 4.0.
- Revision C's patch, ECO script, reference generator and configuration are kept in
  `eco/revc/`, outside the build and CI; they run at commit f1bdffe (release 1.2.1).
  The layouts of releases up to 1.2.1 keep the seven faults.
- Nothing proves revision D's RTL equal to revision B's with its port; its bench runs
  compare it with the reference model (review row 29).
- Ten distinct survivors of earlier releases that no test or proof answers
  (runs/mutant_survivors.rst), and four proofs of the lanes' arbitration that did not
  decide within 30 minutes (`make proofs-open`, outside the own checks and CI). The
  mended RTL adds survivors of its own at the top, in the reciprocal's split count
  (gain_reciprocal.sv line 193) and the register port's access (register_port.sv line
  112), within the bar.
- The equivalence checker run directly on a routed level against its RTL was
  inconclusive for revision B at release 1.2.1 (`make equivalence-revb-gain`), where
  the sign-off's proofs against its reference pass; it was not run on the new layouts.

## RTL freeze

The RTL was frozen at commit daf1b74 and changed again, through the mends of the
seven faults, up to commit d5e6f81 and the interface manual's commit 3fb6e0c. Revisions
B and D change it only through the patches in `eco/`. The outlines are those of the
freeze:

| Level | Die | Core | Starting utilization |
|---|---|---|---|
| ellijay | 367.092 x 184.14 um | 367.092 x 184.14 um | top's own logic 19% of its area outside the partitions |
| gain | 82.728 x 133.38 um | 82.728 x 132.84 um (one row kept clear north and south) | 53.3% |
| lane | 60.696 x 148.5 um | 60.696 x 147.96 um | 53.6% |

Utilization is counted as the placement check counts it (cells, taps and macros over
the core) on the scan netlist at the floorplan.

## Building

The flow needs the installed synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the ASAP7 platform under
`$FLOW_HOME`, KLayout, and the installed sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make -j4 check THREADS=4` | the test command, run by CI: the model's self-test under each revision; the reciprocal sweep's pattern check and its failing case; the clear race cases and the clear rule on revisions A, B and D; the property proofs of the three revisions; the bench, coverage and mutants of every level and of revisions B and D (revision D's lane is revision A's RTL, which revision A's runs serve); the gain through placement with its legality, supply and equivalence checks; early constraint checks at every level; the floorplan and scan check and its failing case |
| `make synth`, `make layout` | synthesis, and every level from synthesis to routed database and GDS |
| `make revb-layout` | revision B: the patched RTL's synthesis and the metal-only change of the gain and the top |
| `make proofs`, `make proofs-revb`, `make proofs-revd` | the property proofs of `formal/` on each revision's RTL, each with its failing twin |
| `make proofs-open` | the proof jobs that have not decided yet, outside the own checks and CI |
| `make clear-races`, `make clear-rule` | the clear race cases and the software rule around a clear, on revisions A, B and D |
| `make seed-sweep` | every listed bench run at seeds 3 to 102 on each revision, outside CI (runs/seed_sweep.rst) |
| `make own-checks`, `make own-checks-revb`, `make own-checks-revd` | the project's own checks on each revision's build; `make own-tests` and `make own-tests-revb` show each failing on a bad input |
| `make signoff` | every level of the three revisions from a clean checkout to GDS, the sign-off of each level (two at a time, partitions first), and the own checks; `SIGNOFF_FLAGS=--release` for a release, and `--record` only in a run of its own, since the sign-off refuses both together; `SIGNOFF_LEVELS` names a subset |
| `make revd-layout`, `make revd-overhead` | revision D: synthesis and layout of every level in `build/revd` (after revision A's top, whose signal pins its top takes), and its own cells by cause on its sign-off extraction; `make test-pins-revd` and `make test-spare-pins-revd` show its pin checks failing on a moved pin and on revision B's gain |
| `make handoff`, `make handoff REVISION=B` or `D` | the hand-off views of every level |
| `make check-handoff REVISION=A`, `B` or `D`, `make test-handoff` | each level's views of that revision read back against its layout and in the timer, and the check failing on two bad views |
| `make pictures` | the pictures of runs/ |

`build/` holds every generated file and is never committed.
