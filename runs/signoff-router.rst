Router sign-off runs
====================

The whole sign-off of the router ran on the layout of run router-13 (flow
of e914e74, RTL 95e8089), with the bench and configuration of a5f5751, by
``signoff run signoff/router.toml -j 4``. It took 6,702 s. The verdict
lines, with the failing items::

  PASS  placement    4 of 4 items passed, 76 s
  PASS  size         2 of 2 items passed, 89 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  structure    6 of 6 items passed, 106 s
  PASS  crossings    2 of 2 items passed, 260 s
  PASS  lvs          7 of 7 items passed, 535 s
  PASS  equiv        6 of 6 items passed, 984 s
  PASS  rtl          6 of 6 items passed, 1469 s
  PASS  coverage     3 of 3 items passed, 1471 s
  PASS  bench        13 of 13 items passed, 1577 s
  PASS  macros       11 of 11 items passed, 1942 s
  PASS  electrical   13 of 13 items passed, 2106 s
  PASS  parasitics   3 of 3 items passed, 2112 s
  PASS  slack        36 of 36 items passed, 2120 s
  PASS  corners      11 of 11 items passed, 2120 s
  PASS  power        3 of 3 items passed, 3009 s
  PASS  routing      6 of 6 items passed, 3590 s
  FAIL  ir           1 of 2 items passed, 4175 s
          fail drop/VDD: 1.0349 % (at most 1), 7.24 mV at memory_clock_g_mesh_input_1_u_input_u_high_u_macro_buffer (88.236, 166.05)
  PASS  gatesim      20 of 20 items passed, 4408 s
  PASS  drc          3 of 3 items passed, 4592 s
  FAIL  mutants      1 of 2 items passed, 5274 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  exceptions   3 of 3 items passed, 6697 s
  PASS  constrained  19 of 19 items passed, 6700 s
  PASS  clocks       10 of 10 items passed, 6700 s
  PASS  sdc          20 of 20 items passed, 6702 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for router: run once with --record, and commit it
  figures: bench_port_gbps=134.3 bench_hop_cycles=5 synth_cells=57844 die_area_um2=26107
    core_area_um2=25413 cell_area_um2=13106 wire_length_um=6.1702e+05 power_mw=82.872
    period_ns=0.952 setup_slack_ns=0.042484 hold_slack_ns=0.006967 timed_endpoints=84550
    exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL router (not signed off): 25 passed; failed: mutants, ir, record

The supply drop on VDD exceeds the router's share by 0.035 points at the
clock buffer of a memory of the north pair, 2.7 um below the north edge.
The router's DEF holds 15 VDD and 16 VSS straps on M6 at 10.8 um: the
topmost VDD strap lies at 160.3 um, 8.4 um below the north edge, and the
topmost VSS strap at 165.7 um. VSS drops 0.912 %. The grid was not changed
in this pass. The mutant miss is described in the
verification document. The run was made without ``--record``, so its
figures have no row in ``runs/signoff.csv``. Two later runs with
``--record --only size,placement`` and ``--record --only bench`` wrote the
size, area and bench figures. The timing, power and wire figures of this
run are not recorded there.

Run on router-14
----------------

The whole sign-off ran again on the layout of router-14 (flow of 9431528,
paired M6 straps and the memories' clock buffers on VDD straps), with the
bench of e347864 and the configuration of df3de66, by
``signoff run signoff/router.toml --record -j 12``. It took 5,390 s, of
which the two timing audits took most. The verdict lines::

  PASS  equiv        6 of 6 items passed, 463 s
  PASS  coverage     3 of 3 items passed, 601 s
  PASS  slack        36 of 36 items passed, 722 s
  PASS  lvs          7 of 7 items passed, 742 s
  PASS  bench        13 of 13 items passed, 1325 s
  PASS  routing      6 of 6 items passed, 1543 s
  PASS  gatesim      20 of 20 items passed, 1728 s
  PASS  drc          3 of 3 items passed, 1891 s
  PASS  mutants      2 of 2 items passed, 2018 s
  PASS  power        3 of 3 items passed, 2094 s
  PASS  ir           2 of 2 items passed, 2247 s
  PASS  sdc          20 of 20 items passed, 5390 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items behind the earlier misses::

  drop/VDD pass 0.649 % (at most 1), 4.54 mV at g_mesh_input[2].u_input.u_high.u_macro (149.44, 127.968)
  drop/VSS pass 0.82086 % (at most 1), 5.75 mV at clkbuf_4_2__f_clk (56.214, 72.36)
  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - router-13, a5f5751
     - router-14, df3de66
   * - Setup at SS, hold at FF
     - +42.5 ps, +7.0 ps
     - +34.5 ps, +6.6 ps
   * - Drop on VDD and VSS
     - 1.0349 %, 0.912 %
     - 0.649 %, 0.821 %
   * - Mutants, all and control
     - 24 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches
     - 567, 209, all covered
     - 587, 229, all covered
   * - Power of the workload
     - 82.9 mW
     - 82.9 mW

The DRC deck ran on 55 of the die's 272 windows, as sign-off draws them,
and the 30,793 markers of the rules that stock blocks break too were not
judged. The power and drop are estimates, since both memories have only
the power that Liberty and the locked limits state.

Run with the cases for the surviving mutants
--------------------------------------------

The bench of ef638c9 adds cases for the survivors of the current draws
(verification document, section Survivors), so the router's whole run was
repeated on router-14 with ``signoff run signoff/router.toml --record -j
15`` at ef638c9. A three-job check of revision B ran beside it for its
first nine minutes, and CI for its last 24, when only two single-threaded
timing checks of the router were left. It gave ``SIGNOFF PASS`` with 28 checks in
3,310 s, the lock compared::

  PASS  mutants      2 of 2 items passed, 990 s
        note: survivor 6 (all): rtl/common/clock_gate.sv:8: g_route[0].u_route.g_slot[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of g_mesh_input[1].u_input.g_frame[64].u_frame_gate.u_icg
  SIGNOFF PASS router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants rose from 28 of 30 and 18 of 20 to 29 of 30 and 20 of 20, and
the 14 recorded figures came out equal to those that ``runs/signoff.csv``
held, so the file did not change. The ten bench runs took 30.4 s of
simulation in the bench check, under the 40 s that they may take together.
Lines and branches stayed covered in full (587 and 229). The memory of the
run's process tree, sampled every 5 s, peaked at 33.5 GB while the timing,
routing and gate-level checks ran together, 6 minutes in.

Run with the short-packet and paused-tail cases
-----------------------------------------------

The bench of 9c85dff checks two-flit streams at exactly 3n - 1 cycles and
paused tails at 2 cycles a router (interface specification, sections
Allocation and Latency), so the router's whole run was repeated on
router-14 with ``signoff run signoff/router.toml --record -j 15`` at
9c85dff, alone on the machine but for a memory sampler. It gave
``SIGNOFF PASS`` with 28 checks in 2,408 s, the lock compared::

  PASS  bench        13 of 13 items passed, 113 s
  PASS  mutants      2 of 2 items passed, 566 s
        note: survivor 6 (all): rtl/common/clock_gate.sv:8: g_route[0].u_route.g_slot[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of g_mesh_input[1].u_input.g_frame[64].u_frame_gate.u_icg
  SIGNOFF PASS router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 14 recorded figures came out equal to those that ``runs/signoff.csv``
held. The mutants stayed at 29 of 30 and 20 of 20, lines and branches at
587 and 229, all covered. The ten bench runs took 22.5 s of simulation in
the bench check, against 40 s. The run's process tree peaked at 34.4 GB,
3.6 minutes in, while the timing, routing and gate-level checks ran
together::

  peak router: 34.4 GB at 08:15:44 (timing 13.2, routing 8.2, signoff 6.8, gatesim 3.9, activity 2.2, mutants 0.0)

Run on the mended RTL
---------------------

The router's counters are sized from the queue depths since b943bc1, which
keeps every width at ``VCS_PER_SET`` = 3. Synthesis of the mended RTL gave
a netlist byte-identical to that of 80e7e90, so the flow's stages were
kept and router-14's DEF came out byte-identical to the one that release
1.1 built. The whole run was repeated on it with ``signoff run
signoff/router.toml --record -j 15`` at 8ac45ef, beside the quad's flow and
revision B's ECO for its first 10 minutes, and gave ``SIGNOFF PASS`` with
28 checks in 2,362 s, the lock compared::

  PASS  bench        13 of 13 items passed, 135 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  mutants      2 of 2 items passed, 670 s
        note: survivor 9 (all): rtl/common/clock_gate.sv:8: g_route[0].u_route.g_slot[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of g_mesh_input[1].u_input.g_frame[64].u_frame_gate.u_icg
  SIGNOFF PASS router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence check proved all 736 outputs and 19,943 registers of the
routed netlist equal to the synthesized netlist of the mended RTL. The 14
recorded figures came out equal to those that ``runs/signoff.csv`` held.
The mutants stayed at 29 of 30 and 20 of 20. The draw is made from the
RTL's text, which changed, so the surviving mutant, the inverted clock of
a FIFO entry's clock gate, is numbered 9 where it was 6. Lines and
branches stayed covered in full (587 and 229). The ten bench runs took
22.8 s of simulation in the bench check. The run's process tree peaked at
37.1 GB, 7 minutes in, and 38.9 GB together with revision B's ECO::

  peak router: 37.1 GB at 23:03:01 (timing 14.7, routing 8.2, signoff 7.1, gatesim 3.9, activity 2.2, mutants 0.9)
  peak together: 38.9 GB at 23:03:01 (quad-b 1.8 GB: tree 1.8; router 37.1 GB: timing 14.7, routing 8.2, signoff 7.1, gatesim 3.9, activity 2.2)

``make equivalence-final-router`` then proved the routed netlist of
router-14, with ``scan_out`` left out and ``scan_en`` held at 0, equivalent
to the mended RTL of 8ac45ef in 21 s, with no difference found.
