Release 1.1
===========

Release 1.1 is ``make signoff`` on a fresh clone of main. Its release run
has not been made yet. This record holds the memory plan that the release
follows, the runs that measured it, and a trial run that failed.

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

.. list-table:: Measured peaks and the plan on the build machine (MemTotal 49,490,104 kB, 47.2 GB)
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
     - 38.1 GB
     - 36.4 GB (the router's sign-off)
     - pair
   * - 3
     - the quad's and revision B's sign-offs, 8 jobs each or 15 alone
     - 50.2 GB
     - 30.5 GB (revision B's sign-off)
     - sequence
   * - 4
     - both revisions' block targets, then the ECO count and the hand-off
       views
     - 3.3 GB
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
in the router's sign-off at the same point, and the plan holds those
higher figures.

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
build machine::

  stage 1 plan: alone; MemTotal 49490104 kB, 4 GB headroom; the router's flow, 1.8 GB, fits
  stage 2 plan: pair; the router's sign-off at 15 jobs beside the flows, 38.1 GB, fits; one after the other, 36.4 GB, fits
  stage 3 plan: sequence; the pair at 8 jobs each, 50.2 GB, does not fit; one at a time at 15 jobs, 30.5 GB, fits
  stage 4 plan: pair; both revisions' targets side by side, 3.3 GB, fits; one after the other, 1.8 GB, fits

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
