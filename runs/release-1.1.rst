Release 1.1
===========

Release 1.1 is ``make signoff`` on a fresh clone of 80e7e90, which passed
every step on 2026-12-23 (section Release run of 80e7e90). This record also
holds the memory plan that the release follows, the runs that measured it,
and a trial run that failed.

Release run of 80e7e90
----------------------

``make signoff`` was run on a fresh clone of 80e7e90 made beside the
project's checkout, with ``build/`` a link to an empty folder under
``/var/cache``, an empty home folder, ``TMPDIR=/tmp`` and ``TERM=dumb``,
from 2026-12-23T21:10:55Z to 22:55:34Z (1 h 45 min), and exited 0. No
layout or sign-off run shared the machine. Testbench builds and short
simulations at two threads ran beside stages 1 and 2 until about 22:13,
which is the likely cause of the router's sign-off taking 2,607 s against
the 2,408 s of its recorded run. The settings and the plan, as the run
printed them::

  release of 80e7e90e94735f075b8a478143353ca5a7afe5dc, SIGNOFF_JOBS = 15, SIGNOFF_PAIR_JOBS = 8, FLOW_CORES = 8, ECO_THREADS = 4, started 2026-12-23T21:10:56Z
  stage 1 plan: alone; MemTotal 49487520 kB, 4 GB headroom; the router's flow, 1.8 GB, fits
  stage 2 plan: pair; the router's sign-off at 15 jobs beside the flows, 38.1 GB, fits; one after the other, 36.4 GB, fits
  stage 3 plan: sequence; the pair at 8 jobs each, 50.2 GB, does not fit; one at a time at 15 jobs, 30.5 GB, fits
  stage 4 plan: pair; both revisions' targets side by side, 3.3 GB, fits; one after the other, 1.8 GB, fits

Every verdict line passed::

  make router-views: PASS (189 s)
  memory stage1: PASS (76 lines sampled)
  make quad-final: PASS (212 s)
  make quad-b: PASS (135 s)
  signoff router: PASS (SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; 2607 s, 15 jobs)
  memory stage2: PASS (1105 lines sampled)
  signoff quad: PASS (SIGNOFF PASS quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults; 1687 s, 15 jobs)
  signoff quad_b: PASS (SIGNOFF PASS quad_b: 31 passed; not applicable: antenna, rebuilt, faults; 1604 s, 15 jobs)
  memory stage3: PASS (1306 lines sampled)
  make targets-b: PASS (118 s)
  make targets: PASS (144 s)
  make eco-count: PASS (6 s)
  make handoff: PASS (39 s)
  memory stage4: PASS (100 lines sampled)

Each sign-off ran with ``--release`` and compared the lock
(``PASS  lock  2 of 2 items passed`` for the router and the quad, ``1 of 1``
for revision B), and each record check passed (16 of 16 items for the
router, 17 of 17 for the quad and revision B), so every figure in
``runs/signoff.csv`` was measured again within its tolerance. The counts of
checks are one higher than in the recorded runs, which ran without the
lock.

.. list-table:: Stages, plans and peaks
   :header-rows: 1

   * - Stage
     - Plan
     - Time
     - Peak
     - Figure in the plan
   * - 1
     - alone
     - 190 s
     - 1.8 GB (the router's flow)
     - 1.8 GB
   * - 2
     - pair
     - 2,607 s
     - 38.2 GB together, the router's sign-off 36.4 GB
     - 38.1 GB, 36.4 GB
   * - 3
     - sequence
     - 3,292 s
     - the quad's sign-off 27.4 GB, revision B's 30.8 GB
     - 30.5 GB
   * - 4
     - pair
     - 189 s
     - 3.4 GB together, each target 1.7 GB
     - 3.3 GB, 1.8 GB

The memory summaries::

  stage2 peak router: 36.4 GB at 21:18:33 (timing 14.9, routing 8.2, signoff 7.1, gatesim 3.9, activity 2.2, mutants 0.0)
  stage2 peak together: 38.2 GB at 21:18:33 (quad-b 1.7 GB: tree 1.7; router 36.4 GB: timing 14.9, routing 8.2, signoff 7.1, gatesim 3.9, activity 2.2)
  stage3 peak quad: 27.4 GB at 22:03:17 (signoff 8.7, mutants 8.5, routing 7.6, timing 2.0, power 0.6, other 0.0)
  stage3 peak quad_b: 30.8 GB at 22:31:30 (mutants 10.6, signoff 9.7, routing 7.7, timing 2.0, power 0.9)
  stage4 peak together: 3.4 GB at 22:53:55 (targets 1.7 GB: tree 1.7; targets-b 1.7 GB: tree 1.7)

Three peaks passed the plan's figures by 0.1 to 0.3 GB: stage 2 together,
revision B's sign-off and stage 4 together. Each still fits with the 4 GB
headroom on this machine, and the plan now holds the higher figures.

.. list-table:: The README's figures at 80e7e90 against the release run
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Router sign-off
     - SIGNOFF PASS, 28 checks, +34.5 ps, +6.6 ps
     - SIGNOFF PASS, 29 checks with the lock, +34.5 ps, +6.6 ps
   * - Quad sign-off
     - SIGNOFF PASS, 29 checks, +21.3 ps, +7.4 ps, 399.7 mW
     - SIGNOFF PASS, 30 checks, +21.3 ps, +7.4 ps, 399.7 mW
   * - Revision B sign-off
     - SIGNOFF PASS, 30 checks, +19.3 ps, +8.5 ps, 400.5 mW
     - SIGNOFF PASS, 31 checks, +19.3 ps, +8.5 ps, 400.5 mW
   * - Router power, supply drop
     - 82.9 mW
     - 82.9 mW, VDD 0.649 %, VSS 0.821 %
   * - Quad supply drop
     - 1.385 % and 1.517 %
     - 1.385 % and 1.517 % (revision B 1.386 % and 1.517 %)
   * - Mutants
     - router 29 of 30 and 20 of 20, quad and revision B 29 of 30 and 19
       of 20
     - the same, survivors router 6, quad 24 and 106
   * - Coverage
     - router 100 %, quad 99.79 % and 98.97 %
     - router 587 of 587 lines and 229 of 229 branches, quad 971 of 973
       and 386 of 390
   * - Flat timing, revision A
     - +23.7 ps, +6.6 ps
     - +23.7 ps, +6.6 ps
   * - Flat timing, revision B
     - +10.0 ps, +6.6 ps
     - +10.0 ps, +6.6 ps
   * - Clock insertion and skew, block
     - 569.7 ps, 38.7 ps (revision B 573.1 ps, 41.5 ps)
     - 569.7 ps, 38.7 ps (revision B 573.1 ps, 41.5 ps)
   * - Supply drop, sum of both levels
     - 2.284 % (VSS)
     - 2.284 % on VSS at u_router_nw
   * - SLVT share
     - router 22.12 %, block 20.38 %
     - router 22.12 %, block 20.38 %
   * - ECO count
     - 842 of 988, router 0, macros in place
     - 842 added or moved, 2.55 % against 3 %, router 0, all 12 macros in
       place
   * - Hand-off
     - 36 files
     - ``PASS handoff: 36 files``

Stage 4 ran on a fresh clone for the first time here, and every figure of
the README was reproduced, revision B's block SLVT share of 20.44 % too.
In ``make targets`` the scan shift simulation passed on 8 and 37 chains,
and the four-state run had every control output known after reset.

Memory plan
-----------

Each stage of the release is planned from MemTotal (``MEM_TOTAL_KB``
stands in for it) and the peaks of its steps, each a whole process tree
sampled every 5 s by ``scripts/mem_sample.py``. A stage's steps run side by
side where the peak that they reached together and a headroom of 4 GB fit.
Otherwise they run one after the other, which needs the largest peak of a
step alone, and where that does not fit either the release stops before
its first step. The release samples each stage into a file of its own and
adds a verdict line for each stage's memory summary, which fails on a file
with no sample or an unparsed line.

.. list-table:: Measured peaks and the plan on the build machine (MemTotal 49,487,520 kB, 47.2 GB)
   :header-rows: 1

   * - Stage
     - Steps
     - Together
     - One after the other
     - Plan
   * - 1
     - the router's flow to its views
     - 1.8 GB
     - 1.8 GB
     - alone
   * - 2
     - the router's sign-off at 15 jobs beside the quad's flow and
       revision B's ECO
     - 38.9 GB
     - 37.1 GB (the router's sign-off)
     - pair
   * - 3
     - the quad's and revision B's sign-offs, 8 jobs each or 15 alone
     - 50.2 GB
     - 30.8 GB (revision B's sign-off)
     - sequence
   * - 4
     - both revisions' block targets, then the ECO count and the hand-off
       views
     - 3.4 GB
     - 1.8 GB (revision A's targets)
     - pair

Stages 1 and 2 were measured in a run of ``make signoff`` on a fresh clone
of 5998229 beside the project's checkout, with ``build/`` a link to an
empty folder under ``/var/cache`` and an empty home folder, from
2026-12-23T07:44:48Z. The sampler was started 34 s into stage 1 and
sampled the make steps by target (``--steps``) as well as the sign-off
runs. Stage 1 took 160 s. In stage 2, the quad's flow (07:47:28 to
07:50:54, 209 s) and revision B's ECO (to 07:53:10, 135 s) ran beside the
router's first checks, which is where the router's sign-off peaks::

  peak quad-b: 1.8 GB at 07:52:04 (tree 1.8)
  peak quad-final: 1.7 GB at 07:49:59 (tree 1.7)
  peak router: 34.7 GB at 07:51:49 (timing 12.7, routing 8.2, signoff 7.6, gatesim 3.9, activity 2.2, mutants 0.0)
  peak together: 36.4 GB at 07:51:49 (quad-b 1.6 GB: tree 1.6; router 34.7 GB: timing 12.7, routing 8.2, signoff 7.6, gatesim 3.9, activity 2.2)

Two short sign-off runs of the router's size and design checks, made
beside it in the project's checkout, carry the same run name, so the
samples from 07:50:45 to 07:51:15 and from 07:52:08 to 07:52:40 are left
out of these figures. After the flows had ended the router's sign-off
stayed below 26.1 GB up to 08:11, when the run was stopped, 1,432 s into
stage 2, to free the machine for the recorded sign-offs. The router's
recorded run alone at 15 jobs peaked at 33.5 GB in its early timing
checks as well. The trial run below reached 38.1 GB together and 36.4 GB
in the router's sign-off at the same point, and the release run 38.2 GB
together. The router's recorded run on the mended RTL reached 37.1 GB
alone and 38.9 GB beside revision B's ECO (run record Router sign-off
runs, section Run on the mended RTL). The plan holds the highest figure of
each step.

The layouts and views of that run equal those of the project's checkout
byte for byte: the router's, the quad's and revision B's DEF, the router's
LEF and its three timing views.

Because that clone stood beside the project's checkout, the router's
sign-off found the locked limits and compared them
(``PASS  lock         2 of 2 items passed, 0 s``), where release 1.0's
clones elsewhere gave N/A. Its first 23 checks had passed when it was
stopped, none had failed.

Stage 4 reads the sign-off runs' reports, so it was measured in the
project's checkout after the recorded runs at 9c85dff (run records Router
sign-off runs, Quad sign-off run and Revision B sign-off run, sections Run
with the short-packet and paused-tail cases), with the same sampler. Both
revisions' targets side by side took 73 s, from 09:46:25, and then one
after the other 68 s and 52 s, followed by the ECO count (5 s) and the
hand-off views (34 s). Every step passed::

  peak targets: 1.7 GB at 09:46:37 (tree 1.7)
  peak targets-b: 1.7 GB at 09:46:52 (tree 1.7)
  peak together: 3.3 GB at 09:46:52 (targets 1.7 GB: tree 1.7; targets-b 1.7 GB: tree 1.7)

Alone, ``make targets`` peaked at 1.8 GB, ``make targets-b`` at 1.7 GB and
``make handoff`` at 0.7 GB. The ECO count's one sample read less than
0.1 GB.

The recorded runs at 15 jobs gave the sign-offs' peaks alone with the new
bench: the router's 34.4 GB, the quad's 28.9 GB and revision B's 27.3 GB,
each below the figure that the plan holds for it. In the trial run the
quad's sign-off peaked at 27.3 GB and revision B's at 29.6 GB.

``make signoff-plan`` prints each stage's plan with its figures. On the
build machine, with the highest peaks::

  stage 1 plan: alone; MemTotal 49487520 kB, 4 GB headroom; the router's flow, 1.8 GB, fits
  stage 2 plan: pair; the router's sign-off at 15 jobs beside the flows, 38.9 GB, fits; one after the other, 37.1 GB, fits
  stage 3 plan: sequence; the pair at 8 jobs each, 50.2 GB, does not fit; one at a time at 15 jobs, 30.8 GB, fits
  stage 4 plan: pair; both revisions' targets side by side, 3.4 GB, fits; one after the other, 1.8 GB, fits

``make release-checks``, which ``make ci`` runs first, holds the plan to
stand-in memory sizes: at 100,000,000 kB every stage runs side by side,
at 43,253,760 kB stage 2 runs one step after the other, and at 20,000,000
kB stage 2 has no plan and ``make signoff`` stops before its first step
with ``FAIL release: a stage does not fit in 20000000 kB``. It also runs
the memory summary on a known sample and on one with an unparsed line,
which must fail, and ``scripts/power_parts.py`` on a report without its
leakage figure, which must fail and leave ``runs/power.csv`` as it was.
Given a wrong expectation (``RELEASE_CHECK_STAGE2_PLAN=pair``), the target
failed at ``grep -q '^stage 2 plan: pair;' build/release_check/plan_stage2.txt``.

Trial run of e7a2d56
--------------------

``make signoff`` was run on a fresh clone of e7a2d56 beside the project's
checkout, the same way, from 2026-12-23T10:27:27Z, with nothing else
running. It was stopped at 11:51, 470 s into revision B's sign-off, after
the verdicts below had shown the fault::

  make router-views: PASS (163 s)
  memory stage1: PASS (66 lines sampled)
  make quad-final: PASS (203 s)
  make quad-b: PASS (129 s)
  signoff router: FAIL (SIGNOFF FAIL router (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults; 2388 s, 15 jobs)
  memory stage2: PASS (1019 lines sampled)
  signoff quad: FAIL (SIGNOFF FAIL quad (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults; 1637 s, 15 jobs)

Both record checks failed on the power parts that e7a2d56 kept in
``runs/signoff.csv``::

  FAIL  record       15 of 16 items passed, 0 s
          fail measured: 8 recorded figures were not measured: clock_power_mw, combinational_power_mw, internal_power_mw, leakage_power_mw, macro_power_mw and 3 more

The quad's level check failed because the router's report said FAIL.
Every other check passed, the lock compared, and every main figure equals
the record. A run of only the power and record checks had passed with the
parts in the file, so the fault showed only in a whole run. The parts now
stand in ``runs/power.csv`` (018b395), and ``runs/signoff.csv`` holds the
main figures as the recorded runs wrote them. Stage 2 peaked higher than
in the run of 5998229's clone::

  peak router: 36.4 GB at 10:34:33 (timing 14.9, routing 8.2, signoff 6.9, gatesim 4.0, activity 2.2, mutants 0.1)
  peak together: 38.1 GB at 10:34:33 (quad-b 1.7 GB: tree 1.7; router 36.4 GB: timing 14.9, routing 8.2, signoff 6.9, gatesim 4.0, activity 2.2)

and the plan of 018b395 holds these figures. Stage 1 took 163 s and
stage 2 2,388 s. Stage 4 did not run in the trial.
