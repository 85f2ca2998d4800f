Quad sign-off run
=================

The whole sign-off of the quad ran on the layout of run quad-10 (flow of
3c17d74, RTL 95e8089, views of router-13), by ``signoff run
signoff/quad.toml -j 4 --record``. It was stopped after 67 minutes in its
DRC check, which had finished 38 of its 260 windows in about 45 minutes.
At four jobs the windows took 3 to 18 minutes each, so the check alone
would have needed about five hours at that rate. Mutants, levels, goals and the record had not run. The
verdict lines that the run printed, with the failing items (the first of
the twenty gate-level items only)::

  PASS  placement    4 of 4 items passed, 55 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 223 s
  FAIL  crossings    6 of 9 items passed, 1034 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_stretch.in_reset (clk) to u_apb.u_core_reset_sync.first_stage (pclk)
          fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
          fail synchroniser/u_reset_stretch.reset_out_n: u_reset_stretch.reset_out_n: matches no crossing that an earlier entry has not taken
  PASS  rtl          6 of 6 items passed, 1101 s
  PASS  routing      6 of 6 items passed, 1286 s
  PASS  grid         7 of 7 items passed, 1330 s
  PASS  bench        14 of 14 items passed, 1340 s
  PASS  parasitics   3 of 3 items passed, 1363 s
  PASS  electrical   13 of 13 items passed, 1364 s
  PASS  slack        36 of 36 items passed, 1366 s
  PASS  corners      11 of 11 items passed, 1366 s
  ERROR power        0 of 1 items passed, 1369 s
          error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
  ERROR ir           0 of 1 items passed, 1369 s
          error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
  PASS  macros       11 of 11 items passed, 1773 s
  PASS  lvs          7 of 7 items passed, 1804 s
  PASS  coverage     3 of 3 items passed, 3272 s
  PASS  exceptions   3 of 3 items passed, 3302 s
  PASS  clocks       16 of 16 items passed, 3303 s
  PASS  constrained  19 of 19 items passed, 3304 s
  FAIL  gatesim      0 of 20 items passed, 3305 s
          fail synth/test=workload: fails from ones: %Error: router_epoch_tracker.sv:78: Assertion failed in quad_tb.dut.u_u_router_ne.u_epoch_tracker
  PASS  sdc          21 of 21 items passed, 3311 s

The crossings entries named the core reset's copy that the stretch no
longer sends to the register side, and held an entry for ``shift``, which
the check does not search. With the entries of 5e34bb9 the check passes on
the same layout::

  PASS  crossings    8 of 8 items passed, 105 s

The power and drop checks stop because the locked limits of the quad give a
power for ``fakeram7_256x32``, which lies only inside the router. Every
gate-level run fails from the all-ones start at a router assertion, and
passes from the three random starts, for the cause given in the
verification document. The quad's coverage and mutants were measured by
``make ci-checks`` on a clean checkout of 84d20ec: 99.79 % of lines (951
of 953), 98.919 % of branches (366 of 370), 26 of 30 mutants over all
modules and 17 of 20 in control logic, all passing.

A later run of ``--only bench,goals,levels --record`` on the same tree gave::

  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_port_gbps=134.3 bench_hop_cycles=5
  SIGNOFF PARTIAL quad (not signed off): 2 passed; open: levels

The level check is open under its pending row, because the router's whole
run failed. ``runs/signoff.csv`` is written by sign-off's ``--record`` runs
and holds the router's size, area and bench figures and the quad's bench
figures.

Run on quad-11
--------------

The whole sign-off ran on the layout of quad-11 (flow of 9431528, M7 pairs
of 0.8 um), with the bench of e347864 and the configuration of df3de66, by
``signoff run signoff/quad.toml --record -j 11``, started while the router's
run was in its timing audits. It took 3,842 s. Every check but two passed,
among them power, drop, gate-level runs from every start, crossings,
coverage and mutants::

  PASS  gatesim      20 of 20 items passed, 858 s
  PASS  coverage     3 of 3 items passed, 1124 s
  PASS  power        4 of 4 items passed, 1302 s
  PASS  ir           2 of 2 items passed, 1536 s
  PASS  mutants      2 of 2 items passed, 3246 s
  FAIL  drc          3 of 4 items passed, 3842 s
          fail rule/M7.W.2: 124 of 'Max. horizontal width of M7 : 640nm' at (163.42, 179.28) in quad, (164.52, 181.98) in quad, (194.84, 179.28) in quad and 121 more; stock blocks have none
  FAIL  levels       0 of 1 items passed, 0 s
          fail router: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL quad (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The DRC markers lie on the M7 pairs of the new grid, whose 0.8 um straps
are wider than the kit's 0.64 um limit for M7. The pairs are now 0.576 um
wide (runs/supply-drop.rst). The level check had read the router's report
when the run started, before the router's run had written it: run alone
afterwards (``--only levels``) it passed, 1 of 1. The DRC checked all 260
windows that sign-off draws in about 45 minutes at 11 jobs, each window
taking 2 to 3 minutes of one core, as the router's do; the routers are
streamed as cell instances in the quad's GDS, and the windows are cut flat
by sign-off.

Run on quad-12
--------------

With the M7 pairs at 0.576 um, the quad was routed again as quad-12
(f510d07), and its whole sign-off ran once the router's run had passed, by
``signoff run signoff/quad.toml --record -j 14``. It took 2,918 s::

  PASS  gatesim      20 of 20 items passed, 416 s
  PASS  routing      6 of 6 items passed, 683 s
  PASS  power        4 of 4 items passed, 862 s
  PASS  ir           2 of 2 items passed, 1068 s
  PASS  sdc          21 of 21 items passed, 1501 s
  PASS  lvs          7 of 7 items passed, 1560 s
  PASS  mutants      2 of 2 items passed, 1600 s
  PASS  drc          3 of 3 items passed, 2918 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items and figures::

  ir drop/VDD pass 1.3854 % (at most 2), 9.7 mV at u_ni_sw.u_inject.u_queue_high.u_macro (163.966, 123.504)
  ir drop/VSS pass 1.5173 % (at most 2), 10.6 mV at u_ni_ne.u_inject.u_queue_high.u_macro (195.394, 235.92)
  coverage lines pass 99.794 % (at least 90), 971 of 973 covered
  coverage branches pass 98.974 % (at least 90), 386 of 390 covered
  mutants all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  power total pass 399.7 mW on the run test=workload, mode func, corner TT
  levels router pass build/signoff/router/report.json says PASS
  goals die_area_um2 pass 1.2919e+05 (at most 1.2919e+05)

Setup at SS is +21.3 ps and hold at FF +7.4 ps at the quad's level. The
sum of both levels' drops at the routers, by ``make targets-ir`` on the two
runs, is at most 1.915 % on VDD (SE router) and 2.284 % on VSS (NW router)
against 3 %.

Run with the cases for the surviving mutants
--------------------------------------------

With the bench of ef638c9 the quad's whole run was repeated on quad-12,
after the router's run of the same bench (run record Router sign-off runs,
section Run with the cases for the surviving mutants), with
``signoff run signoff/quad.toml --record -j 15`` at 9d462fa, whose bench
and quad are those of ef638c9, alone on the machine. It gave ``SIGNOFF PASS`` with 29 checks in 1,957 s, the lock
compared::

  PASS  mutants      2 of 2 items passed, 1278 s
        note: survivor 2 (all): rtl/router/router_mesh_input.sv:139: u_router_sw.g_mesh_input[2].u_input.to_queue[3] stuck at 0 in 'to_queue[queue] && !kept[queue]', in the logic of u_router_sw.g_mesh_input[2].u_input.bypass
        note: survivor 24 (all): rtl/router/router_mesh_input.sv:78: bit 1 of a constant inverted in 'count[queue] < 5'(queue_depth(queue) - 1)', in the logic of u_router_ne.g_mesh_input[2].u_input.abort_room (Yosys's $lt, pin B, bit 1 of 5)
        note: survivor 106 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
  SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants rose from 26 of 30 and 17 of 20 to 28 of 30 and 19 of 20.
Setup (+21.3 ps at SS), hold (+7.4 ps at FF), the drops (1.385 % and
1.517 %), the power of the workload (399.7 mW) and coverage (971 of 973
lines, 386 of 390 branches) are those recorded before, and the 15 recorded
figures equal those that ``runs/signoff.csv`` held. The ten bench runs took
23.8 s of simulation in the bench check. ``make targets`` on the same
reports gave its figures again (flat +23.7 ps setup at SS and +6.6 ps hold
at FF, insertion 569.7 ps and skew 38.7 ps, the drop sum 2.284 %). The
memory of the run's process tree peaked at 28.8 GB five minutes in, while
its mutants, routing and timing checks ran together.

Run with the short-packet and paused-tail cases
-----------------------------------------------

With the bench of 9c85dff the quad's whole run was repeated on quad-12,
after the router's run of the same bench (run record Router sign-off runs,
section Run with the short-packet and paused-tail cases), with
``signoff run signoff/quad.toml --record -j 15`` at 9c85dff, alone on the
machine but for a memory sampler. It gave ``SIGNOFF PASS`` with 29 checks
in 1,742 s, the lock compared::

  PASS  bench        14 of 14 items passed, 183 s
  PASS  mutants      2 of 2 items passed, 1303 s
        note: survivor 24 (all): rtl/router/router_mesh_input.sv:78: bit 1 of a constant inverted in 'count[queue] < 5'(queue_depth(queue) - 1)', in the logic of u_router_ne.g_mesh_input[2].u_input.abort_room (Yosys's $lt, pin B, bit 1 of 5)
        note: survivor 106 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
  SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutant 2 is caught in ``latency``, whose log gives "latency: paused tail
from e1 to w1 in set 1 on VC index 0 took 6 cycles over 2 routers,
expected 4", so the mutants rose to 29 of 30 and stayed at 19 of 20. The
15 recorded figures equal those that ``runs/signoff.csv`` held, and
coverage stayed at 971 of 973 lines and 386 of 390 branches. The ten bench
runs took 29.3 s of simulation in the bench check, against 40 s. The run's
process tree peaked at 28.9 GB, 5.6 minutes in, while its mutants, routing
and timing checks ran together::

  peak quad: 28.9 GB at 08:57:52 (mutants 10.4, signoff 8.1, routing 7.6, timing 2.0, power 1.0)

Runs on the mended RTL
----------------------

The quad's RTL changed in 3f7d2bd, where the APB3 reset sets RESET_STATUS
bit 0, so the quad was laid out again by the unchanged flow from the new
netlist (18,420 cells in the sign-off's count, against 18,429), with the
router's layout kept (run record Router sign-off runs, section Run on the
mended RTL). The first layout, run quad-13 (flow of 8ac45ef), failed its
whole run (``signoff run signoff/quad.toml --record -j 15``, 1,550 s)::

  FAIL  electrical   12 of 13 items passed, 119 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[3], apb_paddr[4]
  SIGNOFF FAIL quad (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

In quad-13 both ports fed ``_22284_``, an AO221, directly as well as
through slew buffers. Up to the detailed placement each port drove one
buffer (``rebuffer1411`` and ``rebuffer1412``). The repair after the clock
tree removed 426 buffers, those two among them, and joined the gate to the
port nets. b115a6d holds every net between a port and its one buffer from
that repair to the final stage, where the nets are released for revision
B's ECO. In quad-14 (flow of b115a6d) 354 port nets were held, both ports
keep their buffers, and ``signoff run signoff/quad.toml --only electrical``
passed all 13 items. The rest of quad-13's run had passed: setup +25.5 ps,
hold +8.7 ps, drops of 1.385 % and 1.515 %, 398.8 mW.

The whole run on quad-14, at b115a6d with the bench of fd7a9ad, gave
``SIGNOFF PASS`` with 29 checks in 1,571 s, the lock compared::

  PASS  equiv        6 of 6 items passed, 87 s
  PASS  electrical   13 of 13 items passed, 123 s
  PASS  bench        15 of 15 items passed, 158 s
  PASS  mutants      2 of 2 items passed, 1373 s
          note: survivor 105 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
          note: survivor 109 (control): rtl/router/router_vc_alloc.sv:171: 'pop_tail[vc] && alloc_valid[vc] && !alloc_sink[vc]' inverted in 'pop_tail[vc] && alloc_valid[vc] && !alloc_sink[vc] && route_matches[vc]', in the logic of u_router_ne.u_vc_alloc.keep
  SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The draw is made from the RTL's text, which changed, and caught 30 of 30
over all modules and 18 of 20 in control logic. Mutant 105 is the earlier
106. Mutant 109 is new, and the bench of d2c78e9 catches it in ``stream``
(verification document, section Mutants and coverage). Setup came to
+24.9 ps at SS and hold to +8.7 ps at FF, against +21.3 ps and +7.4 ps on
quad-12, the drops to 1.385 % and 1.515 %, and the workload's power to
398.9 mW. Lines and branches stayed at 971 of 973 and 386 of 390. The
eleven bench runs took 24.7 s of simulation. The run's process tree peaked
at 27.9 GB, 5 minutes in::

  peak quad: 27.9 GB at 00:25:23 (mutants 9.5, signoff 8.4, routing 7.1, timing 2.0, power 0.9)

After revision B's run, the quad's whole run was repeated on quad-14 with
the bench of d2c78e9, ``signoff run signoff/quad.toml --record -j 15`` at
e011013, alone on the machine but for a memory sampler. It gave
``SIGNOFF PASS`` with 29 checks in 1,570 s::

  PASS  mutants      2 of 2 items passed, 1288 s
        note: survivor 105 (control): rtl/router/router_route_state.sv:203: 'state == SLOT_PENDING' stuck at 0 in 'state == SLOT_PENDING || state == SLOT_LOOKUP', in the logic of u_router_sw.g_route[3].u_route.route_coming
  SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants rose to 30 of 30 and 19 of 20, mutant 109 being caught, and
the 15 recorded figures equal those of the first run on quad-14. The
eleven bench runs took 23.6 s of simulation. The run's process tree
peaked at 29.2 GB, 5 minutes in::

  peak quad: 29.2 GB at 01:21:31 (mutants 10.6, signoff 8.3, routing 7.5, timing 2.0, power 0.9)

``make targets`` on router-14 and quad-14 gave flat setup +25.1 ps at SS
and hold +6.6 ps at FF, clock insertion 569.1 ps with 36.4 ps of skew, an
SLVT share of 22.12 % in the router and 20.53 % in the block, and the drop
sum 2.282 % on VSS at the NW router. The scan shift simulation passed on 8
and 37 chains, and the four-state run had every control output known
after reset.
