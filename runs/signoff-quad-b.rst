Revision B sign-off run
=======================

Revision B's whole sign-off runs ``signoff run signoff/quad_b.toml``, with
revision A's limits, the SDC with ``SDC_REVISION = B`` and the frozen table
that starts from revision A's routed DEF. The router's whole run
(router-14) and revision A's quad run (quad-12) had passed and written
their reports before each run below started, so the level check read the
router's run.

Run on quad-b-05
----------------

The first whole run, ``signoff run signoff/quad_b.toml --record -j 13``, ran
on quad-b-05, the ECO on quad-12 at 4 threads (setup +13.3 ps at SS and hold
+8.3 ps at FF in the final checks). It took 3,692 s. Every check passed but
one::

  FAIL  slack        35 of 36 items passed, 245 s
          fail setup/func/SS: -0.008778 ns (at least 0), core_se_inj_data[120] to u_ni_se.u_inject.word_data[120]$_DFF_P_/D; 2 of 22086 endpoints miss, by 0.01495 ns in all
  PASS  frozen       10 of 10 items passed, 278 s
  PASS  ir           2 of 2 items passed, 1579 s
  PASS  drc          3 of 3 items passed, 3692 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL quad_b (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

The two endpoints are bits 120 and 31 of the SE core's injection data. Each
path runs from the port buffer at the new east pins through the ECO's
repeater and the two hold buffers that revision A had put in front of the
register::

  Fanout    Cap     Slew    Delay    Time   Description
       1  36.0129  0.1545  0.0502  0.9866 ^ input3463/Y (BUFx4f_ASAP7_75t_R)
       1  37.9942  0.1643  0.1580  1.1446 ^ eco_repeater_153/Y (BUFx4f_ASAP7_75t_R)
       1   0.5185  0.0317  0.1746  1.3191 ^ hold8354/Y (HB3xp67_ASAP7_75t_R)
       1   0.5540  0.0222  0.0506  1.3698 ^ hold8355/Y (HB2xp67_ASAP7_75t_R)
                                  1.3698   data arrival time
                                 -0.0088   slack (VIOLATED)

The ECO repaired each moved path that read under 10 ps on the global
route's estimate, and this one read +15.3 ps there and +13.3 ps on the final
checks' extraction. Timed again with OpenROAD on the same DEF and SDC, it
read +11.7 ps with the final checks' SPEF and -4.7 ps with sign-off's, whose
caps on the two long nets are within 4 % of the flow's. The difference lies
in the wire delay of the long nets. On sign-off's parasitics the repeater's
stage is 23 ps slower and the first hold buffer's 11 ps slower, and the port
buffer's 17 ps faster. The same OpenROAD session timed all 271 moved paths
with sign-off's SPEF. Its launch reference lies 4.1 ps earlier than
sign-off's, so its slacks read that much better. Against it, the global
route's estimate was up to 20 ps better on the paths within 30 ps of a miss,
and up to 49 ps better on paths with over 40 ps of slack.

The ECO now repairs each moved path under 25 ps on the global route's
estimate (88369c0). Built again as quad-b-06, the moved paths have +30.9 ps
or more on the final checks' extraction (``core_se_inj_data[38]``), and the
quad's final checks give setup +14.3 ps at SS and hold +7.0 ps at FF. The
ECO count is 611 added or moved against 988.

Run on quad-b-06
----------------

The whole run, ``signoff run signoff/quad_b.toml --record -j 14``, ran on
quad-b-06 and took 3,067 s. Every check passed::

  PASS  slack        36 of 36 items passed, 213 s
  PASS  frozen       10 of 10 items passed, 253 s
  PASS  coverage     3 of 3 items passed, 351 s
  PASS  gatesim      20 of 20 items passed, 516 s
  PASS  routing      6 of 6 items passed, 629 s
  PASS  power        4 of 4 items passed, 1102 s
  PASS  ir           2 of 2 items passed, 1320 s
  PASS  sdc          21 of 21 items passed, 1693 s
  PASS  lvs          7 of 7 items passed, 1822 s
  PASS  mutants      2 of 2 items passed, 1849 s
  PASS  drc          3 of 3 items passed, 3067 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check read 0 changes on ports, clock tree, outline, pins, logic
and the layers V7, M8, V8 and M9, and counted 260 cells added, 0 removed,
615 resized, 351 moved and 1,273 nets rerouted. The level check read the
router's run (``build/signoff/router/report.json says PASS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - quad-b-05
     - quad-b-06
   * - Setup at SS, ``func``
     - -8.8 ps (``core_se_inj_data[120]``)
     - +15.0 ps
   * - Hold at FF, ``func``
     - +8.5 ps
     - +6.8 ps
   * - Drop, VDD and VSS
     - passed, figures not kept
     - 1.385 %, 1.517 % (at most 2 %)
   * - Power on the workload at TT
     - 400.3 mW
     - 400.4 mW
   * - Cell area, wire
     - 5,533.3 um2, 446,589 um
     - 5,538.3 um2, 446,246 um
   * - Lines and branches covered
     - 99.79 %, 98.97 %
     - 99.79 %, 98.97 %
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Checks passed
     - 29, slack failed
     - 30

``runs/signoff.csv`` holds this run's 15 figures under ``quad_b``. The
configuration then lost revision B's ``func`` entries for ``credit_in_*``
and ``flit_out_*``, which bind nothing after the locked entries
(constraints document, section Port limits in sign-off). The release run
signs off the configuration without them.

Run on quad-b-07
----------------

quad-b-07 is the final build (run record Revision B on revision A's routed
quad, section Repair margins): its flat timing with the four routers
passes, where quad-b-06's missed by 2.4 ps at ``core_se_ej_valid``, and
``make quad-b`` builds it by default since 01d953a. On a new machine the
router's whole run was made again first, so that the level check reads a
run on this router-14 layout: ``signoff run signoff/router.toml -j 12`` at
01d953a gave ``SIGNOFF PASS router: 29 passed`` in 2,509 s, its record
check holding it to the recorded router figures (16 of 16 items). Then
``signoff run signoff/quad_b.toml --record -j 15``, at 01d953a on
quad-b-07, took 2,222 s, and every check passed::

  PASS  frozen       10 of 10 items passed, 182 s
  PASS  slack        36 of 36 items passed, 156 s
  PASS  gatesim      20 of 20 items passed, 329 s
  PASS  routing      6 of 6 items passed, 432 s
  PASS  power        4 of 4 items passed, 765 s
  PASS  ir           2 of 2 items passed, 918 s
  PASS  sdc          21 of 21 items passed, 1166 s
  PASS  lvs          7 of 7 items passed, 1296 s
  PASS  mutants      2 of 2 items passed, 1535 s
  PASS  drc          3 of 3 items passed, 2215 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The slack check's worst items::

  pass setup/func/SS : 0.008804 ns (at least 0), core_sw_inj_valid to u_ni_sw.u_inject.entries[6]$_DFF_P_/D
  pass hold/func/FF : 0.008361 ns (at least 0), flit_in_s0_data[39] to u_router_sw/yo_flit_in_data[39]

The frozen check read 0 changes on ports, clock tree, outline, pins, logic
and the layers V7, M8, V8 and M9, and counted 260 cells added, 0 removed,
621 resized, 351 moved and 1,438 nets rerouted. The level check read
``build/signoff/router/report.json says PASS``. The worst setup path lies
in revision A's logic; the run record Revision B on revision A's routed
quad, section Worst endpoint of the final checks, traces the 6.2 ps that
it lost against quad-b-06 to the coupling of the moved nets' new wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad-b-06
     - quad-b-07
   * - Setup at SS, ``func``
     - +15.0 ps (``u_ni_sw.u_inject.entries[6]``)
     - +8.8 ps (``u_ni_sw.u_inject.entries[6]``)
   * - Worst moved path, setup at SS in sign-off
     - +19.8 ps (``core_se_inj_data[38]``)
     - +19.5 ps (``core_se_inj_valid``)
   * - Hold at FF, ``func``
     - +6.8 ps
     - +8.4 ps
   * - Drop, VDD and VSS
     - 1.385 %, 1.517 %
     - 1.385 %, 1.517 %
   * - Power on the workload at TT
     - 400.4 mW
     - 400.4 mW
   * - Cell area, wire
     - 5,538.3 um2, 446,246 um
     - 5,542.7 um2, 446,398 um
   * - Cells resized, nets rerouted (frozen check)
     - 615, 1,273
     - 621, 1,438
   * - Lines and branches covered
     - 99.79 %, 98.97 %
     - 99.79 %, 98.97 %
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Flat timing with the four routers, setup at SS (``make targets-b``)
     - -2.4 ps (``core_se_ej_valid``)
     - +8.8 ps (``core_se_inj_valid``)
   * - Checks passed
     - 30
     - 30

The worst moved path of quad-b-06 in sign-off comes from its slack check
run alone at 52bbb89 (``--only slack``, which reproduced that run's
+15.0 ps and +6.8 ps). ``runs/signoff.csv`` now holds quad-b-07's 15
figures under ``quad_b``; quad-b-06's are in that file's history (4cf19d7).
``make targets-b`` on quad-b-07 then passed every target, the drop sum
included (2.284 % on VSS at ``u_router_nw`` and 1.915 % on VDD at
``u_router_se``, against 3 %), so ``signoff/pending`` is empty.

Side by side with revision A
----------------------------

The release (``make signoff``) runs the quad's and revision B's whole
sign-offs together, with the cores split between them. That stage was run
by hand at bd74a2d, after the router's run above, as the release runs it:
``signoff run signoff/quad.toml --release -j 8`` and
``signoff run signoff/quad_b.toml --release -j 8`` side by side, each into
a folder of its own. Both passed, and both record checks held the runs to
``runs/signoff.csv`` (17 of 17 items each)::

  SIGNOFF PASS quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS quad_b: 31 passed; not applicable: antenna, rebuilt, faults

The pair took 2,888 s (quad) and 2,837 s (quad_b), DRC 2,883 s and
2,831 s of it, against 2,222 s for revision B's run alone at 15 jobs and
2,918 s recorded for the quad's. The memory in use, sampled every 20 s,
peaked at 40.9 GB of 47 GB about nine minutes into the pair, against
29.8 GB about six minutes into revision B's run alone; a peak between
two samples was not seen.

Run on quad-b-08
----------------

Quad-b-08 is the first build of the ECO that holds revision A's wiring
(run record Revision B on revision A's routed quad, section Wiring held and
repeaters planned). Its whole sign-off, ``signoff run signoff/quad_b.toml
-j 15`` without ``--record``, ran alone on the working tree after 0ad9f72,
whose bench held part of the cases that ef638c9 adds, sampled for memory,
and took 2,487 s. Every check passed but one::

  FAIL  electrical   7 of 13 items passed, 184 s
        fail slew/func/SS: 6 pins over; worst eco_repeater_120/A 0.3477 ns (at most 0.32), eco_repeater_112/A 0.3339 ns (at most 0.32)
  PASS  frozen       10 of 10 items passed, 212 s
  PASS  drc          3 of 3 items passed, 2479 s
  SIGNOFF FAIL quad_b (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The six pins are the inputs of ECO repeaters whose nets the detailed router
took round by the south edge, up to 390 um for repeaters 127 um apart. The
ECO's global route now holds back a tenth of each layer instead of a
quarter, and quad-b-09 routes no such detour (run record Revision B on
revision A's routed quad, section Detours at the arm's mouth).

Run on quad-b-09
----------------

Quad-b-09 is revision B's final build. Its whole sign-off,
``signoff run signoff/quad_b.toml --record -j 15``, ran at 9d462fa with the
bench of ef638c9, alone on the machine after the router's and the quad's
runs of the same bench, and gave ``SIGNOFF PASS`` with 30 checks in
2,067 s, the lock compared::

  PASS  electrical   13 of 13 items passed, 122 s
  PASS  slack        36 of 36 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  frozen       10 of 10 items passed, 145 s
  PASS  frozen       10 of 10 items passed, 124 s
  PASS  mutants      2 of 2 items passed, 1167 s
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - quad-b-07
     - quad-b-09
   * - Setup at SS
     - +8.8 ps, ``u_ni_sw.u_inject.entries[6]``
     - +19.3 ps, ``flit_in_e0_epoch`` to ``u_router_ne/xo_flit_in_epoch``
   * - Hold at FF
     - +8.4 ps
     - +8.5 ps
   * - Drop on VDD and VSS
     - 1.385 %, 1.517 %
     - 1.386 %, 1.517 %
   * - Power of the workload at TT
     - 400.4 mW
     - 400.5 mW
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Frozen check: added, removed, resized, moved cells, nets routed again
     - 260, 0, 621, 351, 1,438
     - 491, 0, 624, 351, 1,308

The frozen check found no change to the ports, the clock tree, the outline,
the pins other than the SE core port's, the logic, or V7 to M9. The
equivalence check proved all 1,674 outputs and 9,071 registers equal to the
synthesised netlist. ``runs/signoff.csv`` now holds quad-b-09's figures
under ``quad_b`` (setup, hold, power, cell area and wire length changed).
``make targets-b`` on this run passed every target: flat setup +10.0 ps at
SS and hold +6.6 ps at FF, insertion 573.1 ps and skew 41.5 ps, the SLVT
share 20.44 % of the block, and the drop sum 2.284 % on VSS at
``u_router_nw`` and 1.851 % on VDD at ``u_router_se``, against 3 %. The
ten bench runs took 28.7 s of simulation. The memory of the run's process
tree peaked at 30.5 GB, while its mutants check ran beside the sign-off
process.

``make eco-correlation`` puts the moved paths' slack side by side. On the
130 output paths the flat timing with the four routers reads 14.4 to
54.0 ps below the final checks' extraction (50.2 ps at most on quad-b-06
and quad-b-07), inside the 55 ps margin on that extraction, and sign-off's
quad-level slack 52.8 to 53.1 ps above the flat timing. On the 141 input
paths sign-off reads up to 13.6 ps and the flat timing up to 15.5 ps above
the extraction, and up to 28.5 ps and 26.5 ps below it, inside the 30 ps
margin; the worst input path reads +21.5 ps in sign-off and +23.3 ps flat.

Run with the short-packet and paused-tail cases
-----------------------------------------------

With the bench of 9c85dff, revision B's whole run was repeated on
quad-b-09 after the router's and the quad's runs of the same bench, with
``signoff run signoff/quad_b.toml --record -j 15`` at 9c85dff, alone on
the machine but for a memory sampler and, in its first minutes, the bench
runs in the four-state simulator at four threads. It gave
``SIGNOFF PASS`` with 30 checks in 1,497 s, the lock compared::

  PASS  frozen       10 of 10 items passed, 124 s
  PASS  mutants      2 of 2 items passed, 1167 s
        note: survivor 24 (all): rtl/router/router_mesh_input.sv:78: bit 1 of a constant inverted in 'count[queue] < 5'(queue_depth(queue) - 1)', in the logic of u_router_ne.g_mesh_input[2].u_input.abort_room (Yosys's $lt, pin B, bit 1 of 5)
        note: survivor 106 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutants rose to 29 of 30 and stayed at 19 of 20, mutant 2 being caught
as in the quad's run. The 15 recorded figures equal those that
``runs/signoff.csv`` held (setup +19.3 ps, hold +8.5 ps, 400.5 mW). The
ten bench runs took 22.1 s of simulation in the bench check, against 40 s.
The run's process tree peaked at 27.3 GB, 4.7 minutes in::

  peak quad_b: 27.3 GB at 09:25:58 (signoff 9.2, mutants 7.9, routing 7.5, timing 2.0, power 0.7, gatesim 0.0)

``make targets`` and ``make targets-b`` on the three runs' reports gave
their figures again: flat setup +23.7 ps and +10.0 ps at SS and hold
+6.6 ps at FF, insertion and skew 569.7 ps and 38.7 ps, and 573.1 ps and
41.5 ps, and the drop sum 2.284 % on VSS. ``make eco-count`` and
``make handoff`` (36 files) passed.

Run on quad-b-11
----------------

Revision B's ECO was made again on quad-14, the quad laid out from the
mended RTL (run record Revision B on revision A's routed quad). Its whole
run, ``signoff run signoff/quad_b.toml --record -j 15`` at d2c78e9 with its
bench, gave ``SIGNOFF PASS`` with 30 checks in 1,532 s, the lock
compared::

  PASS  equiv        6 of 6 items passed, 107 s
  PASS  frozen       10 of 10 items passed, 123 s
  PASS  mutants      2 of 2 items passed, 1251 s
        note: survivor 105 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Every frozen item had 0 changes, with the 260 pin changes that
``frozen.except`` allows. Setup came to +22.9 ps at SS and hold to +8.2 ps
at FF, the drops to 1.385 % and 1.515 %, and the workload's power to
399.6 mW. The draw of the mended RTL caught 30 of 30 and 19 of 20, control
mutant 109 being caught by the flow that ``stream`` gained in d2c78e9.
Lines and branches stayed at 971 of 973 and 386 of 390, and the eleven
bench runs took 24.2 s of simulation. The run's process tree peaked at
27.8 GB, 5 minutes in::

  peak quad_b: 27.8 GB at 00:51:00 (signoff 9.2, mutants 8.0, routing 7.6, timing 2.0, power 0.9, gatesim 0.1)

``make targets-b`` then gave flat setup +21.3 ps at SS and hold +6.6 ps at
FF, clock insertion 570.1 ps with 35.9 ps of skew, an SLVT share of
20.58 % and the drop sum 2.282 % on VSS. ``make eco-count`` and
``make handoff`` (36 files) passed.
