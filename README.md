Ikaite-RTR fabric quad
======================

The quad is one block of the mesh network of a wafer-scale training
accelerator. It holds four mesh routers, one hardened `router` placed four
times in the corners (R0, MY, MX and R180), and the top logic in the cross
between them: four network interfaces with their injection queues, the
epoch-marker controller, the APB3 slave and the link-fault synchronisers.
Each link carries one 128-bit flit a cycle with credit flow control and six
VCs in two epoch sets, and routes come from tables that firmware rewrites
around dead links. The kit is ASAP7 and the core clock runs at 1.05 GHz
(0.952 ns) at the SS corner.

![Routed quad, 359.4 um square](doc/images/quad_routed.png)

Release 1.0
-----------

Release 1.0 is not made yet, and no commit is tagged. The release is
`make signoff` from a clean checkout: every level and revision built to
GDS, the whole sign-off of the router, the quad and revision B with
`--release`, the block targets of both revisions, the ECO count and the
hand-off views, about three hours and forty minutes on 15 cores. A run
from a fresh clone of 4cf19d7 with an empty home folder built all three
layouts identical to the recorded ones and passed the router's whole
sign-off (`SIGNOFF PASS`, 29 checks, 4,811 s), and was cut off in the
quad's sign-off when its machine was replaced; no record of it remains
beyond these lines.

Targets and results
-------------------

Revision A is the quad as built by the flow from the frozen RTL (95e8089).
Revision B is the late change, the SE core port moved to the east edge,
built as an ECO on revision A's routed quad. The figures come from the
recorded whole sign-off runs and the flows of commit 4cf19d7: the router's
layout `router-14`, revision A's quad `quad-12` and revision B's
`quad-b-06`, with the bench of e347864. Revision B's block targets come
from `make targets-b` (c6c175a) on the same layouts; quad-b-06 was built
again at 998a6ca with the same final checks, ECO count and flat timing. Each level is timed on its own by
its final checks and by sign-off, and the block flat with all four routers
by `make targets`.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS` | router 28 checks (5,390 s), quad 29 checks (2,918 s) | 30 checks (3,067 s) | `signoff run --record`, runs/signoff-router.rst, runs/signoff-quad.rst, runs/signoff-quad-b.rst |
| Setup at SS, `func`, 0.952 ns | 0 ps | router +34.5 ps, quad +21.3 ps, block flat +23.7 ps | quad +15.0 ps, block flat -2.4 ps at `core_se_ej_valid` (open) | sign-off, `make targets`, `make targets-b` |
| Hold at FF | 0 ps | router +6.6 ps, quad +7.4 ps, block flat +6.6 ps | quad +6.8 ps, block flat +6.6 ps | sign-off, `make targets`, `make targets-b` |
| Revision B's budgets (credit in 380 ps, flit out 476 ps) | 0 ps | +23.7 ps flat at SS on revision A's block | met at the quad level in sign-off with revision B's SDC, and flat (flit outputs +21.4 ps, credit inputs +80.0 ps) | `make targets`, sign-off, `make targets-b` |
| Revision B's change | 3 % of the top, 2 % of a router, macros unmoved | | 611 of 988 added or moved (1.85 %), router 0, all 12 macros in place | `make eco-count` |
| Frozen design | unchanged but the SE core port | | ports, clock tree, outline, pins, logic, V7 to M9 unchanged; 260 added, 615 resized, 351 moved, 1,273 nets rerouted | sign-off's frozen check |
| Port rate, workload | 134 Gb/s | 134.3 Gb/s at the lowest port | 134.3 Gb/s | sign-off bench |
| Hop latency without contention | 6 cycles | 5 cycles | 5 cycles | sign-off bench |
| SLVT share | 25 % | router 22.12 %, top 3.76 %, block 20.38 % | router 22.12 %, top 4.32 %, block 20.42 % | `make targets`, `make targets-b` |
| Clock insertion and skew across the block | 650 ps, 120 ps | 569.7 ps, 38.7 ps at SS | 574.3 ps, 42.8 ps at SS, tree unchanged (frozen check) | `make targets`, `make targets-b` |
| Static IR drop per rail | 3 % (router 1 %, quad 2 %) | router 0.649 % VDD, 0.821 % VSS; quad 1.385 %, 1.517 %; sum at the routers 1.915 %, 2.284 % | quad 1.385 %, 1.517 %; sum 1.915 %, 2.284 % | sign-off, `make targets`, `make targets-b` |
| Power on the workload at TT | | router 82.9 mW, quad 399.7 mW with the routers | 400.4 mW | sign-off |
| Instances and SRAM macros | about 310,000 and 48 | 346,767 cells (4 x 78,452 and 32,959), 48 macros | 347,027 cells (4 x 78,452 and 33,219), 48 macros | `make targets`, runs/runs.csv |
| Router utilization | 56 % at the start | 59.0 % placed, 64 % routed | router unchanged | floorplan check, routing report |
| Plain channels | 12 um | 11.94 um | unchanged | floorplan check |
| Line and branch coverage | 90 % | router 100 % of 587 lines and 229 branches, quad 99.79 % of 973 lines and 98.97 % of 390 branches | as revision A | sign-off coverage |
| Mutants, all and control | 85 % and 70 % | router 28 of 30 and 18 of 20, quad 26 of 30 and 17 of 20 | quad 26 of 30 and 17 of 20 | sign-off mutants |
| Routed netlist equal to RTL | proved | both levels | passed | sign-off equivalence |

Status
------

The RTL is frozen at 95e8089. The outlines are fixed with it: the router is
154.71 um wide and 168.75 um high, and the quad is 359.424 um square. The
only change since is simulation code: the router's assertions wait for a
first reset (5f7caf3), which synthesis does not read, so the netlist is the
same.

Closed:

- The specification, interface, integration, microarchitecture, floorplan,
  constraints and verification documents, and the review table with the
  plan's findings DR-1 to DR-13, the second review's cases R2-1 to R2-4,
  the protocol model findings M-1 to M-8 and the revision B plan's cases
  B-1 to B-10.
- Both Murphi protocol models (`make model`), a reference model and a
  self-checking bench of ten runs that pass in Verilator and in the
  four-state simulator on the frozen RTL.
- Whole sign-off of the router, revision A's quad and revision B, each
  `SIGNOFF PASS` and recorded in `runs/signoff.csv`. The sum of both levels'
  drops is 2.284 % at most, against 3 %.
- Both levels at full size through scan, clock trees, detailed routing with
  no violation, and GDS, with the router's LEF and one timing view a corner.
  Both supply grids are designed for sign-off's drop analysis
  (runs/supply-drop.rst).
- Flat timing of the block in both modes at SS and FF and for revision B's
  budgets, the clock tree across the block, the SLVT share, scan shift
  through all chains and a reset from an unknown state, each by a project
  script seen to fail on a bad input.
- Revision B as an ECO on revision A's routed quad (`make quad-b`), within
  its instance limits, with every macro in place (runs/eco-quad-b.rst).
- The hand-off views of both revisions and levels (`make handoff`).
- CI (`.ci/run`, which runs `make ci`). Its checks run in lanes side
  by side (each level's sign-off subset at three jobs, the flows at eight
  threads, then the early runs and both equivalence proofs).

Open:

- Release 1.0: `make signoff` from a clean checkout has not run to its
  end, and `v1.0` is not tagged (section Release 1.0).
- CI's time with lanes on an idle machine is not measured. Before the
  lanes, `.ci/run` took 72 min on a clean checkout of 1f0efaa; with them,
  a clean checkout of 63ee319 passed in 5,081 s while a whole sign-off run
  shared the machine, which is no measure of the lanes' own time.
- The bench takes 47 to 52 s in sign-off's bench check against 40 s
  (doc/verification.rst, Listed misses).
- Router mutants 6 and 22 survive (doc/verification.rst), within the bar.
- Revision B's flat timing with the four routers misses setup by 2.4 ps
  at SS at `core_se_ej_valid` (`make targets-b`, row in `signoff/pending`).
  Sign-off passes the path at the quad level, whose output budgets count
  from another reference register than the flat session's. The ECO's
  other block targets pass. Build quad-b-07 (`make quad-b
  ECO_OUTPUT_MARGIN=50`, repairing the moved output paths under 50 ps)
  passes flat at +8.8 ps, with final checks +9.4 ps and +8.7 ps and 611
  of 988 instances added or moved, but has no whole sign-off yet, so the
  default build stays the recorded quad-b-06 (runs/eco-quad-b.rst).
- 99 of the ECO's 260 repeaters stand west of the horizontal arm's mouth
  after legalisation, against the floorplan document's rule (section
  Revision B).

Building and testing
--------------------

The project needs the tools of its build machine: the sign-off command
`signoff`, which judges each level and is the project's sign-off (only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, Python 3 and, for the protocol models,
the Murphi compiler Rumur (Debian package `rumur`). The team's synthesis,
layout, simulation and equivalence tools, their versions and the step that
each runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: lock, design, bench, coverage and mutant checks of both levels; both levels through detailed routing with their final checks and the bad layout that the checks must refuse; the floorplan check and its bad input; the early sign-off of each level; equivalence of the routed netlists with the RTL |
| `make bench-sim` | The ten bench runs in Verilator, with their times and figures |
| `make model` | Both Murphi protocol models |
| `make router-views quad-final` | Both levels to GDS, with the router's LEF and timing views |
| `make router-checks quad-checks` | Constraints, slack at both corners, macros, supplies and wiring of each routed level |
| `make targets`, `make targets-b`, `make targets-bad` | The block targets that sign-off does not measure on the whole block, for revision A and for revision B's layout, and their bad inputs |
| `make quad-b quad-b-checks eco-count` | Revision B as an ECO on revision A's routed quad, its final checks, and the count of added and moved instances with its bad input |
| `make handoff` | GDS, LEF, timing models, netlist, SPEF and constraints of both levels and revisions in `build/handoff/`, with a manifest |
| `make signoff` | The release: every level and revision built to GDS, the whole sign-off of the router, the quad and revision B, the block targets, the ECO count and the hand-off views, with a verdict line for each |
| `make routed-pictures` | The layout pictures in doc/images |
| `signoff run signoff/router.toml`, then `signoff run signoff/quad.toml` and `signoff/quad_b.toml` | Whole sign-off of each level and of revision B |

Every result goes to `build/`, which is never committed. A stage is redone
when the content of its inputs changes.

Documents
---------

The specification, interface, microarchitecture, floorplan, constraints,
verification, review and block target documents are listed in
[doc/index.rst](doc/index.rst). Runs that decided something are recorded in
[runs/](runs/), with the table of runs in `runs/runs.csv`. Misses that
sign-off reports are listed with their figures in `signoff/pending`.
