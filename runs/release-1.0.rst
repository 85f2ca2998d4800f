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

Tag
---

``v1.0`` is the commit that adds this record and the README's release
section to 0768dd4. It changes documents only: the code, constraints,
scripts and limits that the release run built and checked are those of
0768dd4.

Run again on the tagged commit
------------------------------

The machine was replaced after the first run, and ``make signoff`` was run
again, the same way, on a fresh clone of d8701fe, the commit tagged
``v1.0``: 15 cores, 47 GB, nothing else running. It started at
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

What stays open
---------------

As the README lists: the bench's time in sign-off's bench check (47 to
52 s against 40 s), the surviving mutants within the bars, 100 of the
ECO's 260 repeaters west of the horizontal arm's mouth, the ECO's margins
on the extraction that two moved paths miss while passing sign-off and
the flat timing, the nets that the ECO's detailed route re-wired beyond
the change, and the small memory margin of the release's stage 3.
