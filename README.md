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

Releases
--------

A release is `make signoff` from a clean checkout: every level and revision
built to GDS, the whole sign-off of the router, the quad and revision B
with `--release`, the block targets of both revisions, the ECO count and
the hand-off views. It runs in four stages, with steps that don't depend
on each other side by side: the router's views; the router's sign-off
beside the quad's flow and revision B's ECO; the quad's and revision B's
sign-offs; then the targets, the ECO count and the hand-off views. Each
step writes its log and a verdict line with its wall time to
`build/release/`, and each stage its time. Releases are named by their
commits, since tags stay in the checkout that made them.

Release 1.0 is commit d8701fe (runs/release-1.0.rst). Its release run
passed every step twice on the 15-core, 47 GB build machine, in 6,030 s on
a fresh clone of 0768dd4 (whose code d8701fe keeps) and in 6,870 s on a
fresh clone of d8701fe after the machine was replaced, and reproduced every
figure of its README both times. A third run of d8701fe failed in stage 3:
with the quad's and revision B's sign-offs side by side at 8 jobs each, the
kernel's out-of-memory killer ended revision B's sign-off at 47.8 GB in use.
Release 1.0 thus passed twice and failed once on the same kind of machine.
A tag `v1.0` was made on d8701fe in the project's own checkout only, and
that commit stays buildable as it is.

Release 1.1 will be the release run of the main branch as it stands. Since
1.0, main plans the third stage from the machine's memory (on 47 GB the two
sign-offs run one after the other at 15 jobs, `make signoff-plan`), holds
revision A's wiring in revision B's ECO and places its repeaters at a
derived spacing (build quad-b-09), and answers the surviving mutants with
new cases in the bench. Its release run has not been made yet.

Targets and results
-------------------

Revision A is the quad as built by the flow from the frozen RTL (95e8089).
Revision B is the late change, the SE core port moved to the east edge,
built as an ECO on revision A's routed quad. Revision A's figures come from
the layouts of commit 4cf19d7, the router's `router-14` and revision A's
quad `quad-12`, and from their whole sign-offs with `--record` and the
bench of ef638c9, run at ef638c9 and 9d462fa. Revision B's figures come from its
final build `quad-b-09`, which `make quad-b` builds since d0023e6: its
whole sign-off with `--record` (run at 9d462fa) and `make quad-b-checks`,
`make targets-b`, `make eco-count` and `make handoff` on it. Each level is
timed on its own by its final checks and by sign-off, and the block flat
with all four routers by `make targets`.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS` | router 28 checks (3,310 s), quad 29 checks (1,957 s) | 30 checks (2,067 s) | `signoff run --record`, runs/signoff-router.rst, runs/signoff-quad.rst, runs/signoff-quad-b.rst |
| Setup at SS, `func`, 0.952 ns | 0 ps | router +34.5 ps, quad +21.3 ps, block flat +23.7 ps | quad +19.3 ps, block flat +10.0 ps | sign-off, `make targets`, `make targets-b` |
| Hold at FF | 0 ps | router +6.6 ps, quad +7.4 ps, block flat +6.6 ps | quad +8.5 ps, block flat +6.6 ps | sign-off, `make targets`, `make targets-b` |
| Revision B's budgets (credit in 380 ps, flit out 476 ps) | 0 ps | +23.7 ps flat at SS on revision A's block | met at the quad level in sign-off with revision B's SDC, and flat (flit outputs +25.7 ps, credit inputs +82.9 ps) | `make targets`, sign-off, `make targets-b` |
| Revision B's change | 3 % of the top, 2 % of a router, macros unmoved | | 842 of 988 added or moved (2.55 %), router 0, all 12 macros in place | `make eco-count` |
| Frozen design | unchanged but the SE core port | | ports, clock tree, outline, pins, logic, V7 to M9 unchanged; 491 added, 624 resized, 351 moved, 1,308 nets rerouted | sign-off's frozen check |
| Revision A's wiring beyond the change | | | no clock net re-wired, 22 other nets (each across a cell placed anew) | `make eco-count` |
| Port rate, workload | 134 Gb/s | 134.3 Gb/s at the lowest port | 134.3 Gb/s | sign-off bench |
| Hop latency without contention | 6 cycles | 5 cycles | 5 cycles | sign-off bench |
| SLVT share | 25 % | router 22.12 %, top 3.76 %, block 20.38 % | router 22.12 %, top 4.65 %, block 20.44 % | `make targets`, `make targets-b` |
| Clock insertion and skew across the block | 650 ps, 120 ps | 569.7 ps, 38.7 ps at SS | 573.1 ps, 41.5 ps at SS, tree wiring unchanged | `make targets`, `make targets-b` |
| Static IR drop per rail | 3 % (router 1 %, quad 2 %) | router 0.649 % VDD, 0.821 % VSS; quad 1.385 %, 1.517 %; sum at the routers 1.915 %, 2.284 % | quad 1.386 %, 1.517 %; sum 1.851 %, 2.284 % | sign-off, `make targets`, `make targets-b` |
| Power on the workload at TT | | router 82.9 mW, quad 399.7 mW with the routers | 400.5 mW | sign-off |
| Instances and SRAM macros | about 310,000 and 48 | 346,767 cells (4 x 78,452 and 32,959), 48 macros | 347,258 cells (4 x 78,452 and 33,450), 48 macros | `make targets`, runs/runs.csv |
| Router utilization | 56 % at the start | 59.0 % placed, 64 % routed | router unchanged | floorplan check, routing report |
| Plain channels | 12 um | 11.94 um | unchanged | floorplan check |
| Line and branch coverage | 90 % | router 100 % of 587 lines and 229 branches, quad 99.79 % of 973 lines and 98.97 % of 390 branches | as revision A | sign-off coverage |
| Mutants, all and control | 85 % and 70 % | router 29 of 30 and 20 of 20, quad 28 of 30 and 19 of 20 | quad 28 of 30 and 19 of 20 | sign-off mutants |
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
  its instance limits, with every macro in place. Its final build,
  quad-b-09, holds revision A's wiring: no clock net is re-wired, and the
  22 nets re-wired beyond the change all cross cells placed anew
  (`make eco-count` limits them to none and 50, and refuses a DEF with a
  clock net moved). Its 491 repeaters stand 136 um apart along the moved
  nets, none west of the horizontal arm's mouth, and every moved path meets
  the ECO's derived margins on the routed extraction (+40.5 ps from an
  input against 30 ps, +64.0 ps to an output against 55 ps). Run record
  Revision B on revision A's routed quad, section Wiring held and repeaters
  planned.
- The surviving mutants: new cases catch router 19, 22, 101 and 104 and
  quad 7, 13, 93 and 97, and router 6 and quad 24 and 106 are argued with
  their input rules (verification document, section Survivors).
- The hand-off views of both revisions and levels (`make handoff`, 36
  files on quad-b-09).
- The bench's time: the ten runs took 30.4 s of simulation in the router's
  bench check and 23.8 s in the quad's (whole runs with the bench of ef638c9), against the
  40 s that they may take together.
- The release's memory: the third stage is planned from MemTotal and each
  sign-off's measured peak (run record Release 1.0, section Memory of the
  third stage).
- CI (`.ci/run`, which runs `make ci`). Its checks run in lanes side by
  side (each level's sign-off subset at three jobs, the flows at eight
  threads, then the early runs and both equivalence proofs). On a clean
  clone of a9aaf32 with an empty home folder it exited 0 in 1,445 s, the
  machine idle but for a four-thread ECO run in its first 80 s, and on
  9d462fa in 1,452 s beside the router's last two timing checks; at
  bd74a2d and d8701fe it took 1,574 s and 1,581 s. The quad's sign-off
  subset sets that time (1,444 s, most of it its mutants); the router's
  took 504 s, the flows 492 s, then the early runs 498 s and the
  equivalence proofs 84 s and 25 s.
- Release 1.0, commit d8701fe (section Releases).

Open:

- Release 1.1 has not been run: `make signoff` on a fresh clone of main,
  in a session of its own, is the next step.
- Back-to-back two-flit packets of one flow leave an idle cycle each (48
  flits in 71 cycles), against the interface specification, section
  Allocation. The run stays in the bench as a listed miss
  (`make bench-misses`, verification document, Listed misses); the RTL is
  frozen, so the specification or the RTL must change.
- Quad mutant 2 survives: it changes only a latency that the
  specification does not state (verification document, section
  Survivors). Router 6 and quad 24 and 106 survive with their arguments.
  Both levels are within the bars.
- The flat timing of revision B with the four routers reads up to 54.0 ps
  below the final checks' extraction on a moved output path
  (`core_se_ej_data[45]`, +10.0 ps flat), inside the 55 ps margin that was
  derived from quad-b-06 and quad-b-07's 50.2 ps.
- Revision B's clock tree keeps its wiring but not its loads: insertion
  and skew read 573.1 ps and 41.5 ps against revision A's 569.7 ps and
  38.7 ps, from moved nets beside clock leaves that have no non-default
  rule (`clknet_leaf_20_clock_top`, `clknet_leaf_71_clock_top`).
- The router's sign-off at 15 jobs peaked at 33.5 GB alone; stage 2 runs it
  beside the quad's flow and revision B's ECO, and the memory plan covers
  stage 3 only.
- In a clone outside the project's checkout, the lock check is N/A in the
  release run. In the project's checkout, `signoff lock` passes.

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
| `make bench-misses` | The bench runs that are listed misses, each failing on the frozen RTL; fails while any does |
| `make model` | Both Murphi protocol models |
| `make router-views quad-final` | Both levels to GDS, with the router's LEF and timing views |
| `make router-checks quad-checks` | Constraints, slack at both corners, macros, supplies and wiring of each routed level |
| `make targets`, `make targets-b`, `make targets-bad` | The block targets that sign-off does not measure on the whole block, for revision A and for revision B's layout, and their bad inputs |
| `make quad-b quad-b-checks eco-count` | Revision B as an ECO on revision A's routed quad, its final checks with the moved paths' slack, and the count of added and moved instances with its bad input |
| `make eco-correlation` | The moved paths' slack on the ECO's estimate, the final checks' extraction, sign-off and the flat timing, side by side (after `quad-b-checks`, `targets-b` and revision B's sign-off) |
| `make handoff` | GDS, LEF, timing models, netlist, SPEF and constraints of both levels and revisions in `build/handoff/`, with a manifest |
| `make signoff` | The release: every level and revision built to GDS, the whole sign-off of the router, the quad and revision B, the block targets, the ECO count and the hand-off views, with a verdict line for each |
| `make signoff-plan` | The release's plan for its third stage from the machine's memory (`MEM_TOTAL_KB` stands in for MemTotal) |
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
