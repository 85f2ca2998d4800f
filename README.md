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

Release 1.0 is `make signoff` from a clean checkout: every level and
revision built to GDS, the whole sign-off of the router, the quad and
revision B with `--release`, the block targets of both revisions, the ECO
count and the hand-off views. It runs in four stages, with steps that
don't depend on each other side by side: the router's views; the router's
sign-off beside the quad's flow and revision B's ECO; the quad's and
revision B's sign-offs together at `SIGNOFF_PAIR_JOBS` (8 on 15 cores)
each; then the targets, the ECO count and the hand-off views. Each step
writes its log and a verdict line with its wall time to `build/release/`,
and each stage its time.

`make signoff` on a fresh clone of 0768dd4, with an empty home folder and
`build/` a link to an empty folder under `/var/cache`, on the 15-core
machine with 47 GB running nothing else, exited 0 in 6,030 s (1 h 40 min):
every step passed, the three whole sign-offs gave `SIGNOFF PASS` (router
28 checks, quad 29, revision B 30) with their record checks holding them to
`runs/signoff.csv`, the DEFs equal the recorded builds' byte for byte, and
every figure in the table below came out the same (runs/release-1.0.rst).
The commit tagged `v1.0` adds the release's documents to 0768dd4 and
changes no code, constraint, script or limit. On a replaced machine, the
same run on a fresh clone of that tagged commit, d8701fe, passed every
step again in 6,870 s with the same figures. One step after another, the
release was estimated from its parts at about three hours and forty
minutes; staged, it took 1 h 40 min and 1 h 55 min. Memory in use peaked
at 45.3 GB and 41.0 GB of 47 GB while the quad's and revision B's
sign-offs ran side by side.

Targets and results
-------------------

Revision A is the quad as built by the flow from the frozen RTL (95e8089).
Revision B is the late change, the SE core port moved to the east edge,
built as an ECO on revision A's routed quad. Revision A's figures come from
the recorded whole sign-off runs and the flows of commit 4cf19d7: the
router's layout `router-14` and revision A's quad `quad-12`, with the bench
of e347864. Revision B's figures come from its final build `quad-b-07`,
which `make quad-b` builds at 01d953a: its whole sign-off with `--record`
and `make targets-b`, `make eco-count` and `make handoff` on it, run at
01d953a and recorded at bd74a2d. The router's whole sign-off was run again
on router-14 before it, at 01d953a, and gave `SIGNOFF PASS` with 29 checks
in 2,509 s at 12 jobs, its record check holding it to the recorded
figures. Each level is timed on its own by its final checks and by
sign-off, and the block flat with all four routers by `make targets`.
The release run of 0768dd4 (`make signoff` from a clean checkout) gave every
figure below again (runs/release-1.0.rst).

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS` | router 28 checks (5,390 s), quad 29 checks (2,918 s) | 30 checks (2,222 s) | `signoff run --record`, runs/signoff-router.rst, runs/signoff-quad.rst, runs/signoff-quad-b.rst |
| Setup at SS, `func`, 0.952 ns | 0 ps | router +34.5 ps, quad +21.3 ps, block flat +23.7 ps | quad +8.8 ps, block flat +8.8 ps | sign-off, `make targets`, `make targets-b` |
| Hold at FF | 0 ps | router +6.6 ps, quad +7.4 ps, block flat +6.6 ps | quad +8.4 ps, block flat +6.6 ps | sign-off, `make targets`, `make targets-b` |
| Revision B's budgets (credit in 380 ps, flit out 476 ps) | 0 ps | +23.7 ps flat at SS on revision A's block | met at the quad level in sign-off with revision B's SDC, and flat (flit outputs +25.4 ps, credit inputs +82.5 ps) | `make targets`, sign-off, `make targets-b` |
| Revision B's change | 3 % of the top, 2 % of a router, macros unmoved | | 611 of 988 added or moved (1.85 %), router 0, all 12 macros in place | `make eco-count` |
| Frozen design | unchanged but the SE core port | | ports, clock tree, outline, pins, logic, V7 to M9 unchanged; 260 added, 621 resized, 351 moved, 1,438 nets rerouted | sign-off's frozen check |
| Port rate, workload | 134 Gb/s | 134.3 Gb/s at the lowest port | 134.3 Gb/s | sign-off bench |
| Hop latency without contention | 6 cycles | 5 cycles | 5 cycles | sign-off bench |
| SLVT share | 25 % | router 22.12 %, top 3.76 %, block 20.38 % | router 22.12 %, top 4.55 %, block 20.44 % | `make targets`, `make targets-b` |
| Clock insertion and skew across the block | 650 ps, 120 ps | 569.7 ps, 38.7 ps at SS | 573.9 ps, 42.3 ps at SS, tree unchanged (frozen check) | `make targets`, `make targets-b` |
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
  threads, then the early runs and both equivalence proofs). On a clean
  clone of bd74a2d, with an empty home folder and the 15-core machine
  otherwise idle, `.ci/run` exited 0 in 1,574 s (26 min), against 72 min
  for a clean checkout of 1f0efaa before the lanes; on a clean clone of
  d8701fe (`v1.0`), in the same way on the replaced machine, it exited 0
  in 1,581 s. The quad's sign-off
  subset sets that time (1,574 s, most of it its mutants); the router's
  took 443 s, the flows 356 s, then the early runs 409 s and the
  equivalence proofs 72 s and 20 s.
- Revision B's final build, quad-b-07, with its whole sign-off recorded
  and every block target met with the four routers; `signoff/pending` is
  empty.
- Release 1.0: `make signoff` from a clean checkout of 0768dd4 passed
  every step in 6,030 s and reproduced every figure of this README;
  tagged `v1.0` (section Release 1.0, runs/release-1.0.rst).

Open:

- The bench takes 47 to 52 s in sign-off's bench check against 40 s
  (doc/verification.rst, Listed misses).
- Router mutants 6 and 22 survive (doc/verification.rst), within the bar.
- The ECO's repair margins, derived from the moved paths' correlation
  (30 ps from an input port and 55 ps to an output port on the routed
  layout's extraction), are not met on two paths: `core_se_inj_valid` to
  `u_ni_se.u_inject.entries[7]` and `entries[6]` have +19.2 ps and
  +24.6 ps there, with every cell already SLVT. Sign-off (+19.5 ps) and
  the flat timing (+8.8 ps) pass them (runs/eco-quad-b.rst, section
  Repair margins).
- The ECO's detailed route re-wired 382 nets of revision A that touch no
  moved pin and no changed cell, four of them clock nets, and the moved
  nets' new wires beside `core_sw_inj_valid`'s net took 11.0 ps from the
  quad's worst path (`u_ni_sw.u_inject.entries[6]`, +19.1 ps on quad-12 and
  +8.1 ps on quad-b-07 with revision B's budgets in OpenROAD's timer at SS;
  +8.8 ps in sign-off); the first is more than the change needs (runs/eco-quad-b.rst, section Worst endpoint
  of the final checks).
- The release's third stage peaked at 45.3 GB (41.0 GB in the second run)
  of the machine's 47 GB with
  the quad's and revision B's sign-offs at 8 jobs each; a lower
  `SIGNOFF_PAIR_JOBS` for a machine with less memory was not tried
  (runs/release-1.0.rst).
- 100 of the ECO's 260 repeaters stand west of the horizontal arm's mouth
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
| `make quad-b quad-b-checks eco-count` | Revision B as an ECO on revision A's routed quad, its final checks with the moved paths' slack, and the count of added and moved instances with its bad input |
| `make eco-correlation` | The moved paths' slack on the ECO's estimate, the final checks' extraction, sign-off and the flat timing, side by side (after `quad-b-checks`, `targets-b` and revision B's sign-off) |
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
