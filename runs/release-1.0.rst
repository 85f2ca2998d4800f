Release 1.0
===========

Release 1.0 is ``make signoff`` run on a fresh clone of commit 0768dd4,
as a new user would run it: an empty home folder
(``HOME=/var/cache/ikaite/rel/home``), ``TMPDIR=/tmp``, ``TERM=dumb``, and
``build/`` a link to an empty folder under ``/var/cache``. The machine had
15 cores and 47 GB and ran nothing else. The run started at
2026-12-22T19:37:04Z and exited 0 after 6,030 s (1 h 40 min)::

  release of 0768dd4535f09147d82c75543506b9ef7f4fd4e0, SIGNOFF_JOBS = 15, SIGNOFF_PAIR_JOBS = 8, FLOW_CORES = 8, ECO_THREADS = 4, started 2026-12-22T19:37:04Z

Verdicts
--------

The verdict list (``build/release/verdicts.txt``), every line::

  make router-views: PASS (165 s)
  make quad-final: PASS (201 s)
  make quad-b: PASS (90 s)
  signoff router: PASS (SIGNOFF PASS router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; 2476 s, 15 jobs)
  signoff quad_b: PASS (SIGNOFF PASS quad_b: 30 passed; not applicable: lock, antenna, rebuilt, faults; 2997 s, 8 jobs)
  signoff quad: PASS (SIGNOFF PASS quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults; 3124 s, 8 jobs)
  make targets: PASS (125 s)
  make targets-b: PASS (105 s)
  make eco-count: PASS (3 s)
  make handoff: PASS (31 s)

and the stages (``build/release/stages.txt``)::

  stage 1: 165 s
  stage 2: 2476 s
  stage 3: 3124 s
  stage 4: 264 s

Stage 1 built the router from RTL to GDS with its LEF and timing views.
Stage 2 ran the router's whole sign-off beside the quad's flow and
revision B's ECO (291 s together). Stage 3 ran the quad's and revision B's
whole sign-offs side by side at 8 jobs each. Stage 4 ran the block targets
of both revisions, the ECO count and the hand-off views. Every whole
sign-off ran with ``--release`` and without ``--record``, and each record
check held its run's figures to ``runs/signoff.csv`` (router 16 of 16
items, quad and quad_b 17 of 17).

The lock check is not applicable in this run: the locked copies of the
limits that it compares with lie outside the repository, beside the
project's own checkout, and a fresh clone elsewhere has none, so the
sign-off command compared nothing (its N/A line says so). The whole runs
of revision B in the project's checkout at 01d953a and bd74a2d passed it
(``PASS  lock  1 of 1 items passed``), and CI's lanes run it on each
landing.

Time before and after
---------------------

One step after another, ``make signoff`` of 52bbb89 was estimated from its
parts at about three hours and forty minutes; no such run ended (a run of
4cf19d7 passed the flows and the router's sign-off and was cut off by a
machine replacement). The staged release took 6,030 s. Side by side, the
quad's and revision B's runs took 3,124 s and 2,997 s, against 2,918 s
and 2,222 s each alone.

Memory in use, sampled every 20 s, peaked at 45.3 GB of 47 GB during
stage 3 (20:30:39), higher than the 40.9 GB of the same pair run by hand
at bd74a2d. No process was stopped and both runs passed, but the margin is
small: on a machine with less memory, ``SIGNOFF_PAIR_JOBS`` must be lower,
which was not tried.

Layouts
-------

The DEFs of the router, revision A's quad and revision B equal those of
the recorded builds (router-14, quad-12, quad-b-07) byte for byte. The
GDS files differ only in the dates of their library and structure records:
a record-by-record comparison of each GDS with the one built in the
project's checkout found 301 (router), 330 (quad) and 330 (quad_b) date
records that differ and no other difference.

Figures against the README
--------------------------

Every figure below was read from the release run's reports
(``build/signoff/*/report.json``, ``build/release/make_*.log``) and equals
the README's, which come from the recorded runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Router setup at SS, hold at FF (sign-off)
     - +34.5 ps, +6.6 ps
     - +34.5 ps, +6.6 ps
   * - Quad setup at SS, hold at FF (sign-off)
     - +21.3 ps, +7.4 ps
     - +21.3 ps, +7.4 ps
   * - Revision B setup at SS, hold at FF (sign-off)
     - +8.8 ps, +8.4 ps
     - +8.8 ps, +8.4 ps
   * - Block flat setup at SS, A and B
     - +23.7 ps, +8.8 ps
     - +23.7 ps, +8.8 ps
   * - Block flat hold at FF, A and B
     - +6.6 ps, +6.6 ps
     - +6.6 ps, +6.6 ps
   * - Revision B's budgets, flat on B (flit outputs, credit inputs)
     - +25.4 ps, +82.5 ps
     - +25.4 ps, +82.5 ps
   * - Clock insertion and skew at SS, A and B
     - 569.7 ps and 38.7 ps, 573.9 ps and 42.3 ps
     - 569.7 ps and 38.7 ps, 573.9 ps and 42.3 ps
   * - SLVT share: router, top A, block A, top B, block B
     - 22.12 %, 3.76 %, 20.38 %, 4.55 %, 20.44 %
     - 22.12 %, 3.76 %, 20.38 %, 4.55 %, 20.44 %
   * - Drop VDD and VSS: router, quad, revision B
     - 0.649 % and 0.821 %, 1.385 % and 1.517 %, 1.385 % and 1.517 %
     - 0.649 % and 0.821 %, 1.385 % and 1.517 %, 1.385 % and 1.517 %
   * - Drop sum at the routers, A and B (most on VSS)
     - 2.284 %, 2.284 %
     - 2.284 %, 2.284 %
   * - Power on the workload at TT: router, quad, revision B
     - 82.9 mW, 399.7 mW, 400.4 mW
     - 82.9 mW, 399.7 mW, 400.4 mW
   * - Coverage, lines and branches: router, quad
     - 100 % and 100 %, 99.79 % and 98.97 %
     - 100 % and 100 %, 99.79 % and 98.97 %
   * - Mutants, all and control: router, quad, revision B
     - 28 and 18, 26 and 17, 26 and 17
     - 28 of 30 and 18 of 20, 26 of 30 and 17 of 20, 26 of 30 and 17 of 20
   * - Revision B's change (eco count; frozen check)
     - 611 of 988, 1.85 %; 260 added, 621 resized, 351 moved, 1,438 nets
     - 611 of 988, 1.85 %; 260 added, 621 resized, 351 moved, 1,438 nets
   * - Hand-off views
     - 36 files
     - 36 files

No figure differs, so no difference needs explaining.

Release commit
--------------

Release 1.0 is commit d8701fe, which adds this record and the README's
release section to 0768dd4. It changes documents only: the code,
constraints, scripts and limits that the release run built and checked are
those of 0768dd4. A tag ``v1.0`` was made on it in the project's own
checkout, but tags do not reach the landed repository, where only the
branch lands, so releases are named by their commits.

Run again on the release commit
-------------------------------

The machine was replaced after the first run, and ``make signoff`` was run
again, the same way, on a fresh clone of d8701fe, the release commit:
15 cores, 47 GB, nothing else running. It started at
2026-12-22T21:30:19Z and exited 0 after 6,870 s (1 h 55 min)::

  release of d8701feafa2316da3b55fce01dfc68404cf8873c, SIGNOFF_JOBS = 15, SIGNOFF_PAIR_JOBS = 8, FLOW_CORES = 8, ECO_THREADS = 4, started 2026-12-22T21:30:19Z

  make router-views: PASS (183 s)
  make quad-final: PASS (221 s)
  make quad-b: PASS (96 s)
  signoff router: PASS (SIGNOFF PASS router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; 3087 s, 15 jobs)
  signoff quad_b: PASS (SIGNOFF PASS quad_b: 30 passed; not applicable: lock, antenna, rebuilt, faults; 3191 s, 8 jobs)
  signoff quad: PASS (SIGNOFF PASS quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults; 3267 s, 8 jobs)
  make targets: PASS (167 s)
  make targets-b: PASS (119 s)
  make eco-count: PASS (3 s)
  make handoff: PASS (44 s)

  stage 1: 183 s
  stage 2: 3087 s
  stage 3: 3267 s
  stage 4: 333 s

The sign-off command reported version 1.6d in each report. The record
checks passed again (router 16 of 16 items, quad and quad_b 17 of 17).
Every figure that ``runs/signoff.csv`` holds (router 14, quad 15, quad_b
15) equals the run's ``report.json`` figure to the recorded rounding, and
every figure of the table above came out the same: setup and hold at
sign-off, the flat timing of both revisions (+23.7 ps and +8.8 ps at SS,
+6.6 ps hold at FF), revision B's budgets (+25.4 ps at the flit outputs,
+82.5 ps at the credit inputs), the clock trees, the SLVT shares, the
drops and their sum, power, coverage, mutants, the ECO count and the
36 hand-off files.

The first run's build folder was lost with the machine, so the layouts of
the two runs were not compared file by file; their wire lengths and via
counts in sign-off's figures are equal. The router's sign-off took 611 s
longer than in the first run and the third stage 143 s longer; the cause
was not looked into. Memory in use, sampled every 20 s, peaked at
41.0 GB (22:39:41, in stage 3).

The router's views come from one session a corner, so that the fast view
does not take the slow corner's delays: in this run the first clock-to-
output arc of ``router_fast.lib`` starts at 239 ps against 417 ps in
``router_slow.lib`` (304 ps typical).

Third run, stopped by memory
----------------------------

A third ``make signoff`` on a fresh clone of d8701fe, run the same way on
a 15-core, 47 GB machine with nothing else running, exited non-zero.
Stages 1 and 2 passed, the router's sign-off with ``SIGNOFF PASS`` and 29
checks, the lock compared, in 2,226 s. In stage 3, 681 s in, with the
quad's and revision B's sign-offs at 8 jobs each, the kernel's
out-of-memory killer ended revision B's sign-off process just after its
bench check. At that moment 47.8 GB was resident: the two sign-off
processes 21.0 GB together (11.6 GB the one ended), Yosys 12.8 GB in three
processes, OpenROAD 10.5 GB in six, the C++ compiler 2.3 GB and Verilator
1.2 GB. The quad's sign-off went on and passed (30 checks, 2,604 s), and
``make targets-b`` then failed, as it should, on the missing report of
revision B's run. Run alone afterwards at 15 jobs, revision B's sign-off
passed (``SIGNOFF PASS``, 31 checks with the lock compared, 1,495 s), and
``make targets-b`` passed on it. Every figure of the README's table came
out the same in these runs. The run's own logs are not kept in this
project, and the figures above are those read from its verdicts, its kernel
log and its process list at the kill.

Release 1.0 therefore passed twice and failed once on the same kind of
machine: the 45.3 GB peak of the first run was the margin that ran out.

Memory of the third stage
-------------------------

``scripts/mem_sample.py`` samples, every 5 s, the resident memory of each
running sign-off over its whole process tree, split by the check that each
process belongs to (the folder under the run's ``--out`` that its command
line or working folder names), and the machine's memory in use. It was run
beside the pair as release 1.0 runs it, ``signoff run signoff/quad.toml``
and ``signoff/quad_b.toml`` with ``--release`` at 8 jobs each, from
02:37 to 03:48 on 2026-12-23 on the tree of 324d449, while trial runs of
the ECO at 4 threads and bench runs at 4 jobs shared the machine. Both
passed, in 4,198 s and 4,239 s (the quad 30 checks, revision B 31). The
layout of revision B was rebuilt while its run read it, so that run counts
here for its memory only. Its summary::

  peak quad: 25.5 GB at 03:21:45 (mutants 12.6, signoff 10.8, drc 2.0)
  peak quad_b: 24.7 GB at 02:47:37 (mutants 9.9, signoff 8.5, routing 4.1, timing 2.0)
  peak together: 41.5 GB at 02:53:08 (quad 20.2 GB: mutants 8.5, signoff 8.4, timing 2.1, ir 1.2; quad_b 21.2 GB: signoff 11.5, routing 7.7, timing 2.1, gatesim 0.0)
  peak machine: 43.3 GB in use at 02:53:08

Each sign-off peaks while its mutants check runs (9.9 to 12.6 GB in its
processes) beside the sign-off process itself (8.5 to 11.6 GB).
Where the two runs' mutants checks meet, as in the third run, the pair
needs the sum of its peaks, 50.2 GB, more than the machine's 47.2 GB
(MemTotal 49,490,104 kB). Where they miss each other, it needs 41 to 45 GB,
as in the other runs (40.9 GB by hand at f0643ac, 45.3 GB and 41.0 GB in the
two passing release runs, 43.3 GB here). Which happens depends on the
times of the checks before, which vary by minutes between runs.

The release now plans the third stage from these figures (Makefile,
section release). The pair runs side by side at ``SIGNOFF_PAIR_JOBS`` each
only where the sum of its peaks at that job count, 50.2 GB, and a headroom
of 4 GB for the rest of the machine fit ``MEM_TOTAL_KB`` (MemTotal unless
given). Otherwise the two sign-offs run one after the other at
``SIGNOFF_JOBS`` each, which needs the larger of their peaks alone at that
count. ``make signoff-plan`` prints the
plan and its figures, and the release writes them to
``build/release/settings.txt``. On the build machine::

  stage 3 plan: sequence; MemTotal 49490104 kB; the pair at 8 jobs each, 50.2 GB with 4 GB headroom, does not fit; one at a time at 15 jobs, 30.5 GB, fits

and with a memory figure that stands in for a larger machine
(``make signoff-plan MEM_TOTAL_KB=100000000``)::

  stage 3 plan: pair; MemTotal 100000000 kB; the pair at 8 jobs each, 50.2 GB with 4 GB headroom, fits; one at a time at 15 jobs, 30.5 GB, fits

and ``make -n signoff`` with that figure lists the side-by-side branch of
stage 3 (``if [ "pair" = pair ]``), and without it the other
(``if [ "sequence" = pair ]``).

The release also samples memory through its second and third stages and
writes the summary to ``build/release/memory_summary.txt``.

Alone at 15 jobs, revision B's sign-off peaked at 30.1 GB on quad-b-08
(2,487 s, sampled the same way) and at 30.5 GB in its recorded run on
quad-b-09 (2,067 s), and the quad's recorded run (1,957 s) at 28.8 GB, each
again while its mutants check ran::

  peak quad_b: 30.1 GB at 03:58:39 (mutants 11.2, signoff 8.3, routing 7.7, timing 2.0, power 0.9)
  peak quad_b: 30.5 GB at 06:10:16 (mutants 10.0, signoff 9.9, routing 7.7, timing 2.0, power 0.9)
  peak quad: 28.8 GB at 05:36:27 (mutants 10.5, signoff 8.1, routing 7.2, timing 2.0, power 0.9)

The router's recorded run at 15 jobs, which stage 2 runs beside the quad's
flow and revision B's ECO, peaked at 33.5 GB (timing 12.2, routing 8.2,
sign-off process 6.6, gate-level simulation 3.9). The plan does not cover
stage 2, whose machine peak was 36.5 GB in the second run of release 1.0.


What stays open
---------------

As the README lists: the bench's time in sign-off's bench check (47 to
52 s against 40 s), the surviving mutants within the bars, 100 of the
ECO's 260 repeaters west of the horizontal arm's mouth, the ECO's margins
on the extraction that two moved paths miss while passing sign-off and
the flat timing, the nets that the ECO's detailed route re-wired beyond
the change, and the small memory margin of the release's stage 3.
