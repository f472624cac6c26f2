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
placement and clock tree.

![Placement of the whole block, each partition drawn from its own layout (runs/pictures.rst)](runs/ellijay_placement.png)

The specification is [doc/plan.rst](doc/plan.rst). Ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the integration notes and
hand-off views in [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/runs.rst).

## Status

**Release 1.0.2 is commit 8da03f6. Revision A is signed off; revision B is not.**
One `make signoff` from a clean checkout, with the release bars and the locked
limits beside it, built both revisions to GDS and gave SIGNOFF PASS for the gain,
the lane and the top of revision A in that one run (Release 1.0.2, in runs/).
Revision B failed only on rows of `signoff/pending`: the sign-off's frozen check
counts the V1 vias onto reconnected spare pins as changes of M1 (a fault of the
command, for which the project's GDS XOR below V1 stands in), the top's mutants
catch 25 of 30, and the top's levels check follows the gain's frozen row. The
project's own checks of both revisions, the fourteen property proofs among them,
pass on both revisions. Release 1.0.1 was commit bf451e3 and release 1.0 commit 3da87e7.

Both revisions carry a functional fault that the sign-off does not see, because no
listed bench run meets it: a clear written next to an LLR that opens a block, or
next to a block whose last subcarrier waits for row credit, loses or keeps that
block's state (review row 17, Clear races at the ports, in runs/). It was found by a
property proof of the top's control and shown at the ports by the `clear_race` run.
The RTL is frozen, so it stays open for the next stepping.

Release 1.0.2 changes the bench, the proofs and the records only. The `carrier`
run's reciprocal sweep now reaches every target S at every seed, and every listed run
passes at seeds 3 to 102 on both revisions (Bench runs at further seeds, in runs/).
Of the ten mutant survivors left open by release 1.0.1, none is answered in full:
proofs by property-directed reachability did not decide, a stall at the highest rates
that the interface allows did not reach the queue states they need, the sign-off's
own analysis does not take a longer `patience`, and gain 90 is proved harmless only
under a rule not proved at the top (Surviving mutants and their answers, in runs/).
New proofs show at the top where they are produced the input side's bound of eight
blocks, the partitions' reset and the absence of beats around a reset or clear.

Figures are from the release 1.0.2 run of commit 8da03f6. CI (`.ci/run`, which runs
`make -j3 check THREADS=4`) passed from a clean clone with an empty HOME in 21
minutes at the same commit, and in 23 minutes at commit d19ecbe, which adds only the
records of this release.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | gain +32.7 ps, lane +38.2 ps, top +29.8 ps; flat +17.9 ps (own check) | gain +32.7 ps, top +29.8 ps; flat +17.9 ps | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | gain +7.8 ps, lane +9.4 ps, top +5.8 ps; flat +5.5 ps | gain +8.7 ps, top +5.8 ps; flat +5.5 ps | met |
| Insertion delay and skew, flat over every flop and memory clock pin | at most 595 ps and 100 ps | 410.5 ps and 48.5 ps over 26,364 flops and 35 memory clock pins | the same | met |
| Port budgets: samples 500 ps, LLRs 625 ps, outputs 550 ps, register port 40% | as stated | the sign-off's sdc, constrained and clocks checks pass at every level | the same | met |
| SLVT share | at most 35% of cells | 9.1% of 139,441 cells over all levels | 9.1% | met |
| Throughput (bench, workload) | N x cycles a subcarrier at most 120 | 15.00 cycles at N = 8 | 15.00 cycles | met |
| Block latency (bench, carrier rate) | at most 64 cycles | 55 cycles | 55 cycles | met |
| Cells | about 111,000 | 111,392 synthesized (gain 25,105, lane 17,445, top 16,507); as routed without taps, gain 29,250, lane 21,232, top 25,296 (runs/cells.rst) | no cell added | met at synthesis |
| Outline at RTL freeze (die area goal) | gain 11,035, lane 9,014, top 67,597 um2 | 11,034, 9,013 and 67,596 um2 | unchanged | met |
| Aspect ratio, starting utilization, channels | about 2:1, 53%, at most 12 um | 1.99:1 (367.092 x 184.14 um), gain 52.8% and lane 53.4%, channels 10.392 um | unchanged | met |
| Pin edges, macro orientation, routing layers | as in the plan | floorplan, spare and scan checks pass at every level | placement frozen | met |
| Full scan | every flop on a chain | 32 chains of 68 to 867 flops, each shifted through in simulation | the FLOOR flop joins a clk chain | met |
| Static IR drop | 3%: 2% top, 1% each partition | gain 0.42%, lane 0.63%, top 1.12% (VDD) and 1.42% (VSS) | the same | met |
| Routing, DRC, LVS | clean | clean at every level | clean at the gain and the top | met |
| Spare cells | every point within 25 um, at most 3% of cell area | gain 0.80%, lane 0.93%, top 2.01%, coverage met at every level | floor 25 of 25 gates; FLOOR 1 flop and 9 of 10 gates | met |
| Metal-only change | no change below V1; placement and clock tree frozen | - | XOR of every layer below V1 clean at gain and top; placement, clock tree, pins and outline unchanged | met by own check; frozen M1 open (tool) |
| Mutants | 26 of 30 overall, 14 of 20 in control | top 26 and 20, gain 27 and 16, lane 26 and 16; proofs answer eight other survivors, ten stay open (runs/mutant_survivors.rst) | gain 27 and 16; top 25 and 20 | open (B top) |
| Function against the reference model | every behaviour of the specification | the listed runs pass at seeds 1 to 102 (runs/seed_sweep.rst); a clear next to an LLR that opens a block, or to a block waiting for row credit, loses or keeps that block's state (review row 17) | the same | open (row 17) |
| Coverage | 90% of lines and branches | 99.3% or more at every level | 99.3% or more | met |
| Equivalence | routed netlist proved against synthesis and RTL | every level | every register of both levels, the gain against its patched reference | met |

The physical overhead over synthesis is the layout's own cells, per level without
taps: at the gain 4,145 (clock tree and scan enable 388, port buffers 462, repair
1,697, hold 1,462, spares and ties 277, less the logic that repair removed), at each
lane 3,787, and at the top 8,789, most of it repair buffers on the broadcast buses to
the lanes (3,511) and hold cells on the scan paths of the row output (3,509).

## Closed and open

Closed: revision A, signed off at every level by release 1.0.2 in one run (with the
fault of review row 17 open); the specification, the interface manual, the review table and the
integration notes; the reference model with its revision switch and the full-size RTL
of every level; the top-level bench with eleven runs in revision A and twelve in revision B, whose
floor run covers the floor and FLOOR, coverage and mutants in CI; synthesis, scan, floorplan, power grid, placement, clock trees,
routing and GDS of every level; the top's regfile floorplan, supply mesh and hold
repair (runs/); revision B's patches, ECO scripts, views and checks (spare count,
GDS XOR below V1); the hand-off views of both revisions (`make handoff`); the
project's own checks, each with a failing case in `tests/cases/`; property proofs
of the RTL in `formal/`, each with a twin that must fail, on both revisions.

Open, each in `signoff/pending`:

- revision B's frozen check, which counts the V1 vias onto reconnected spare pins as
  changes of M1 (a fault of the command; the GDS XOR below V1 stands in),
- the top's mutants in revision B (25 of 30 against 26; one survivor is proved
  harmless by a property proof, but the sign-off's own analysis leaves it undecided
  under a processor limit that its `patience` key does not raise, and the other four
  lie in the lanes' load arbitration, which no port showed in any run).

Also open:

- A fault of the frozen RTL of both revisions (review row 17): the clear control's
  drain decision misses an LLR accepted in its own cycle and a subcarrier that waits
  for row credit, so a block can lose its state before the clear or keep it after.
  The listed bench runs do not meet it. The `clear_race` run shows it at the ports,
  and its three failing runs are kept as known misses (`make known-misses`, which
  passes only while each still fails as expected; Clear races at the ports, in runs/).
  The fix belongs to the next stepping.
- Ten distinct survivors that no test or proof answers (runs/mutant_survivors.rst;
  four of them are revision B's top row above, and the others lie within the bars of
  their levels). Gain 90 is proved harmless only under a same-block rule that is not
  proved at the top. Four proofs of the lanes' arbitration by property-directed
  reachability did not decide within 30 minutes and are kept as `make proofs-open`,
  outside the own checks and CI.
- The equivalence checker run directly on the routed revision B gain against its RTL
  (`make equivalence-revb-gain`) is inconclusive, where the sign-off's proof against
  the patched reference passes.

## RTL freeze

The RTL is frozen at commit daf1b74 (row output with its block and antenna reset).
Revision B changes it only through the patches in `eco/`. At the freeze the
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
| `make -j3 check THREADS=4` | the test command, run by CI: the model's self-test; the reciprocal sweep's pattern check and its failing case; the known misses; the property proofs of both revisions; the bench, coverage and mutants of every level and of revision B; the gain through placement with its legality, supply and equivalence checks; early constraint checks at every level; the floorplan and scan check and its failing case |
| `make synth`, `make layout` | synthesis, and every level from synthesis to routed database and GDS |
| `make revb-layout` | revision B: the patched RTL's synthesis and the metal-only change of the gain and the top |
| `make proofs`, `make proofs-revb` | the property proofs of `formal/` on each revision's RTL, each with its failing twin |
| `make proofs-open` | the proof jobs that have not decided yet, outside the own checks and CI |
| `make known-misses` | the bench runs that fail on the known fault of review row 17, passing only while each still fails as expected |
| `make seed-sweep` | every listed bench run at seeds 3 to 102 on both revisions, outside CI (runs/seed_sweep.rst) |
| `make own-checks`, `make own-checks-revb` | the project's own checks on each revision's build; `make own-tests` and `make own-tests-revb` show each failing on a bad input |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off of each level, and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff`, `make handoff REVISION=B` | the hand-off views of every level |
| `make pictures` | the pictures of runs/ |

`build/` holds every generated file and is never committed.
