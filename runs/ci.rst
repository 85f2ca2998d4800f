CI runs
=======

CI runs ``.ci/run`` on a clean clone, which calls ``make ci``. Its checks
run in lanes side by side: each level's sign-off subset (lock, design,
bench, coverage and mutants at three jobs), both levels' flows through
detailed routing at eight threads with their final checks, the bad layout
and the floorplan check with its bad input, and then the early sign-off
of each level beside both equivalence proofs. Each lane writes its log
and a verdict line with its time to ``build/ci/``, and the run fails if
any lane does.

.. list-table:: Clean clones with an empty home folder, 15 cores and 47 GB
   :header-rows: 1

   * - Commit
     - Exit
     - Time
     - What else ran on the machine
   * - bd74a2d
     - 0
     - 1,574 s
     - nothing
   * - d8701fe
     - 0
     - 1,581 s
     - nothing (machine replaced before the run)
   * - 9d462fa
     - 0
     - 1,452 s
     - the router's last two timing checks
   * - a9aaf32
     - 0
     - 1,445 s
     - a four-thread ECO run in the first 80 s
   * - 529fb8e
     - 0
     - 1,193 s
     - a four-job run of the router's power check in the first 11 minutes
   * - 018b395
     - 0
     - 1,131 s
     - nothing
   * - 5693633
     - 0
     - 1,138 s
     - nothing

The quad's sign-off subset sets the time, most of it its mutants. In the
run of a9aaf32 the lanes took 1,444 s (quad checks), 504 s (router
checks), 492 s (flows), 498 s (early runs), and 84 s and 25 s (the two
equivalence proofs). In the run of 529fb8e, which first runs
``make release-checks`` (4 s), they took 1,190 s, 360 s, 363 s, 368 s,
55 s and 16 s, and in that of 018b395 1,129 s, 299 s, 315 s, 351 s, 50 s
and 15 s.

Since 5693633 the router's lane also runs the bench at 1 and 2 VCs per
epoch set (``make bench-sizes``) after the router's subset. In that run
the lanes took 1,133 s (quad checks), 408 s (router checks) and then
264 s (the bench at the other sizes), 374 s (flows), 342 s (early runs),
and 68 s and 17 s (the two equivalence proofs). The quad's draw caught
30 of 30 and 19 of 20, with mutant 105 surviving, and the router's 29 of
30 and 20 of 20, with mutant 9 surviving.
