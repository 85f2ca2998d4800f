Revision B on revision A's routed quad
=======================================

Run quad-b-01 built revision B with ``make quad-b`` (``eco/quad_b.tcl``, 8
threads) on revision A's routed quad database of 31,175 standard cells and
the router views that it was built with. The ECO moves the SE core port's
260 pins to the east edge, moves their port buffers to the pins, puts one
repeater on each net behind a port buffer and repairs setup on the moved
paths by resizing. The ECO itself took under a minute, and the flow's final
stage and GDS two more.

Runs quad-b-02 to quad-b-04 repeated the ECO on revision A's layout of
quad-11, and runs quad-b-05 to quad-b-09 on quad-12. Run quad-b-09 is the
final build, which ``make quad-b`` builds (section Wiring held and
repeaters planned). Quad-b-07 was the final build of release 1.0 (section
Repair margins), and its whole sign-off passed (run record Revision B
sign-off run). The results give quad-b-06's figures beside quad-b-07's,
with a row for each earlier build.

Gate at the old pins
--------------------

The first build put two repeaters on ``core_se_inj_valid`` and left it at
-90.3 ps on global-route parasitics. Its path ran from the east edge down
to the AND gate of the NI's accept, which the placer had left beside the
old pins on the south edge, and 74 um back up to the entry counter::

  _27791_ AND2x4_ASAP7_75t_SL 196.722 14.58
  _27792_ FAx1_ASAP7_75t_L 191.106 88.56

A gate behind an input whose other connections lie more than 20 um away
is now moved to their middle, and each net gets one repeater halfway along
its path. Buffers behind a port are left where they stand.

Setup of the moved paths
------------------------

After the edit, ``core_se_inj_valid`` read -116.7 ps at SS on global-route
parasitics, and many data inputs, whose hold buffers had given them their
hold margin in revision A, missed as well. The repair resizes cells on each
path under 10 ps, with no cell added: hold buffers to plain buffers and
port buffers and repeaters to larger buffers first, then SLVT twins, and
from the third round the register at the path's end::

  eco: setup repair round 1, 521 cells resized, worst setup on the moved paths -102.5 ps at slow
  eco: setup repair round 2, 168 cells resized, worst setup on the moved paths -41.4 ps at slow
  eco: setup repair round 3, 15 cells resized, worst setup on the moved paths -16.6 ps at slow
  eco: setup repair round 4, 0 cells resized, worst setup on the moved paths -15.7 ps at slow

On the extracted layout the same path has +14.4 ps, and every moved path
has +14.4 ps or more at SS and +83.7 ps or more of hold at FF. The figures
of each port group are in the specification, section Revision B.

Opens left by the detailed router
---------------------------------

Every build left seven or eight port nets of the boundary links open at
their port buffers in the ring, on nets that the ECO did not touch and far
from any changed net. In this build they were bit 11 of ``e0``, bit 9 of
``e1`` and bits 113 and 114 of ``s1``, each flit input with the flit output
of the same bit, where the two port buffers stand side by side at the die
edge. The router reported more nets than tracks at each pair.

Routing the named nets again opened others (8, then 14, then 9 nets in
three rounds), and routing their neighbours as well opened more (19, 22,
26, 40). The same detailed route on revision A's database with no edit, or
with 128 of its nets unrouted, left none. The ECO now keeps a copy of the
revision A wiring of the 2,240 boundary port nets before it edits, and a
held net that the router leaves open gets its old wiring back. The eight
nets of this build got theirs, the router's check then found no violation,
and sign-off's routing check found no open, short or rule violation.

Pin order
---------

The first sign-off run held the order of the pins along each edge and
failed on two pins beside the moved ones, which have new neighbours::

  fail pin_order: 2 changes: flit_in_s1_data[127] (was bottom edge after core_se_ej_data[39], is bottom edge after core_sw_ej_data[38]), flit_out_e0_data[0] (was right edge after flit_out_e1_data[0], is right edge after core_se_ej_data[99])

Revision B's configuration holds the pins' shapes and no longer their
order.

Results
-------

The figures are those of quad-b-06 and of the final build, quad-b-07,
against revision A's layout of quad-12 that both start from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, quad-12
     - Revision B, quad-b-06
     - Revision B, quad-b-07
   * - Standard cells (no fill, taps or macros)
     - 32,959
     - 33,219
     - 33,219
   * - Cells added, removed, resized, moved
     -
     - 260, 0, 615, 351
     - 260, 0, 621, 351
   * - Added or moved against 3 %
     -
     - 611 of 988, 1.85 %
     - 611 of 988, 1.85 %
   * - Router instances added or moved against 2 %
     -
     - 0 of 78,452
     - 0 of 78,452
   * - Macro instances changed in master, place or orientation
     -
     - 0 of 12
     - 0 of 12
   * - Nets routed again
     -
     - 1,273
     - 1,438
   * - Wire length
     - 363,882 um
     - 446,246 um
     - 446,398 um
   * - SLVT cells of the top, counted in the DEF
     - 1,240, 3.76 %
     - 1,435, 4.32 %
     - 1,512, 4.55 %
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup at SS, ``func``, quad level
     - +23.5 ps (A's budgets)
     - +14.3 ps (B's budgets, ``u_ni_sw.u_inject.entries[6]``)
     - +9.4 ps (B's budgets, ``u_ni_sw.u_inject.entries[6]``)
   * - Hold at FF, ``func``, quad level
     - +7.1 ps
     - +7.0 ps (``u_router_se/yo_flit_in_data[21]``)
     - +8.7 ps (``u_router_sw/yo_flit_in_data[39]``)
   * - Setup at SS, ``shift``
     - +645.3 ps
     - +645.2 ps
     - +645.1 ps
   * - Worst moved path, setup at SS
     - +56.8 ps (``core_se_inj_valid``)
     - +31.5 ps (``core_se_inj_data[38]``)
     - +19.2 ps (``core_se_inj_valid``)
   * - Worst moved path, hold at FF
     - +19.8 ps
     - +66.3 ps
     - +71.6 ps
   * - Power on the workload at TT, whole sign-off
     - 399.7 mW
     - 400.4 mW
     - 400.4 mW

The cells added, removed, resized and moved and the nets routed again are
the figures of the frozen check in revision B's whole sign-off, and the
counts against the limits are ``make eco-count``'s, which agree with them.
The quad-level slacks are the final checks' on each layout's extraction.
Cells, SLVT cells and wire were counted in each DEF, and the wire length
equals sign-off's figure for both layouts. The power is that of each
layout's whole sign-off. The moved-path figures were read for every
``core_se_*`` port with OpenROAD's timer on the final checks' extraction of
each layout and each revision's budgets, with both corners in one session
as in the final checks. That timer reads the quad's worst setup path 0.1 ps
lower than the final checks on quad-12 and on quad-b-06. A session with the
slow corner alone takes another register as the reference of the port
budgets and reads the worst moved path of quad-b-06 as +30.9 ps.
quad-b-07's moved-path figures come from ``make quad-b-checks``
(``eco/moved_paths.tcl``, both corners in one session, which reads the
quad's worst path as the final checks do), and its wire length is
sign-off's figure. That script reads quad-b-06's worst moved path as
+21.8 ps at ``core_se_inj_valid``, 9.7 ps below the earlier session's
figure in the table, whose script is not kept.

The quad's worst setup path in quad-b-06 runs from ``core_sw_inj_valid`` to
the SW NI's entry counter, whose cells and wires the ECO leaves as they
are. On quad-12 it has +23.4 ps with revision B's budgets in OpenROAD's
timer, and on quad-b-06 +14.2 ps. The reference register of the port
budgets (``u_ni_se.u_eject.ej_valid``) sees its clock 3.9 ps later, and the
input's 81 um net on M7 in the vertical arm now runs beside the repeater
nets of three moved inputs. Its coupling capacitance rises from 0.4 fF to
3.0 fF, which makes its port buffer and AND gate 5.8 ps slower.

Report lines::

  PASS macro places quad: all 12 macro instances keep master, place and orientation
  quad: 32959 instances in the start, 260 added, 351 moved, 0 removed, 615 resized (290 in place)
  PASS eco count quad: 611 added or moved, 1.85 % against 3 % (988 instances)
  PASS macro places router: all 10 macro instances keep master, place and orientation
  PASS eco count router: 0 added or moved, 0.00 % against 2 % (1569 instances)
  FAIL eco count quad: 3 added or moved, 15.00 % against 3 % (0 instances)
  FAIL macro places quad: 1 of 1 macro instances changed: queue fakeregfile_128x64 at ('5000', '5000', 'N') is now fakeregfile_128x64 at ('5000', '5000', 'FN')
  PASS  frozen       10 of 10 items passed, 253 s
          note: pins: frozen.except allows 260 changes
  SIGNOFF PASS quad_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The two FAIL lines are the count's bad inputs (``tests/cases/eco_count/``),
one with too many cells moved and one with a queue memory turned, which the
count must refuse. The frozen check holds the ports, the clock tree, the
outline, the pins, the logic and the supply-only layers above the ECO's
routing (V7, M8, V8 and M9), and each read 0 changes. The pins' count
leaves out the 260 changes that the except list allows, and every name on
that list matched a change. The whole sign-off is described in the run
record Revision B sign-off run. A second build of quad-b-05 at 4 threads
wrote the same filled database (MD5 618e4ceb34d47eeec5acd0ecf764a4df), DEF
and netlist, byte for byte. No second build of quad-b-06 was compared.

The earlier builds gave these figures. The moved-path figures are from an
extraction of each final database with the flow's rules.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Added or moved
     - Setup at SS, quad level
     - Hold at FF, quad level
     - Worst moved path, setup at SS
   * - quad-b-01
     - quad-10
     - 620 of 935, 1.99 %
     - +12.9 ps
     - +8.2 ps
     - +14.4 ps
   * - quad-b-02
     - quad-11
     - 584 of 963, 1.82 %
     - -15.9 ps
     - +6.3 ps
     - -15.9 ps
   * - quad-b-03
     - quad-11
     - not counted
     - -1.3 ps
     - +6.3 ps
     - +13.2 ps
   * - quad-b-04
     - quad-11
     - 608 of 963, 1.89 %
     - +13.4 ps
     - +6.3 ps
     - +27.7 ps
   * - quad-b-05
     - quad-12
     - 610 of 988, 1.85 %
     - +13.3 ps
     - +8.3 ps
     - +13.3 ps, final checks

Run quad-b-01 started from 31,175 standard cells, 1,303 of them SLVT
(4.18 %), and ended with 31,435 and 1,426 (4.54 %) and 444,096 um of wire. Its
frozen check counted 260 cells added, none removed, 640 resized and 360
moved, and 1,291 nets routed again, and no router instance was added or
moved. Its moved paths had +83.7 ps or more of hold at FF. The same paths
of quad-10 had +74.2 ps of setup and +15.2 ps of hold with revision A's
budgets. Setup in shift mode read +540.1 ps. Sign-off's frozen, routing and
placement checks passed on it, and two builds at 8 threads wrote the same
DEF. The builds on quad-11 are described below. Run quad-b-05 is the ECO
on quad-12 with the repair aiming at 10 ps, and its worst moved path
(``core_se_inj_data[120]``) was the quad's worst path in its final checks.
Its whole sign-off failed setup at ``core_se_inj_data[120]`` by 8.8 ps (run
record Revision B sign-off run).

Targets of revision B
---------------------

Nothing stays unrun on the final build: revision B's whole sign-off passed
on quad-b-06 and on quad-b-07, and the targets that the sign-off command
does not measure (the flat timing of the block with four routers, the
clock tree's insertion and skew across the block, the block's SLVT share
and the sum of both levels' drops) were measured on both with
``make targets-b`` (c6c175a and 01d953a). A second build of quad-b-07 was
compared: the default build of 01d953a wrote the same DEF as quad-b-07's
build at 52bbb89, byte for byte.

Rerun on quad-11
----------------

Run quad-b-02 repeated the ECO at 4 threads on revision A's layout of
quad-11 (9431528), whose grid has M7 pairs over the routers and the memory
columns. The edit and the four repair rounds ran as before::

  eco: setup repair round 4, 3 cells resized, worst setup on the moved paths -11.9 ps at slow, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  eco: 260 cells moved, 260 repeaters added, 129 resized in the edit and 598 in the repair, 1024 nets routed again
  eco: detailed route round 1, 9 nets with violations, 9 given their old wiring back
  eco: 0 violations left after the detailed route

The final checks then failed on the same path::

  FAIL  setup/func/SS slack -15.9 ps at u_ni_se.u_inject.entries[7]$_DFF_P_/D, not listed in signoff/pending
  pass  hold/func/FF slack +6.3 ps
  pass  0 violations left by the detailed router

Revision B on quad-11 was therefore not met. The cause is given in the
next section.

Closure on quad-11
------------------

Runs quad-b-03 and quad-b-04 repeated the ECO at 4 threads on revision A's
layout of quad-11 (9431528), with the ECO script of the working tree after
29905be and the changes below. Each took about four minutes with the final
checks.

Cause
~~~~~

On the extracted layout of quad-b-02 the path to ``entries[7]`` ran from
the repeater at the mouth of the horizontal arm (203.2, 180.4 um) down
to ``load_slew7264`` at 44.5 um above the south edge and 72 um back up to
the AND gate of the NI's accept at 116.4 um. That buffer drives the AND
gate alone, and revision A's placer had left it between the old pins and
the gate. In quad-11, 26 such buffers stood behind the inputs, 2 to 77 um
above the south edge, while the registers that they feed lie up to 123 um
above it. The two wires below the repeater took 44 ps and the buffer
51.9 ps, and the seven carry stages after the AND gate about 220 ps::

  35.5   31.4   33.4 1017.2 v eco_repeater_259/Y (BUFx12f_ASAP7_75t_SL)
        106.6   34.2 1051.5 v load_slew7264/A (BUFx3_ASAP7_75t_SL)
  17.4   56.3   51.9 1103.4 v load_slew7264/Y (BUFx3_ASAP7_75t_SL)
         61.8    9.8 1113.2 v _27717_/B (AND2x2_ASAP7_75t_SL)
                      -15.9   slack (VIOLATED)

``core_se_inj_data[0]`` read +8.3 ps through ``rebuffer7598`` at 29.2 um,
whose single load is a hold buffer at 122.6 um. The changed nets also ran
on M2 for 9.7 % of the wire of those over 100 um, and some port nets of the
arm for most of their length (``eco_net_221``, 156 of 159 um on M2 in run
quad-b-03), at 46 ohm/um against 12 on M6.

Fix
~~~

A buffer behind a moved input that drives a single load more than 20 um
away now joins the repeater, and the repeater and these buffers are spaced
evenly along the path from the port buffer to the first cell that stays.
Run quad-b-03 made only this change. Its moved paths had +13.2 ps or more
at SS and ``core_se_inj_valid`` +46.4 ps, but the final checks failed on a
flit output::

  FAIL  setup/func/SS slack -1.3 ps at flit_out_e1_data[102], not listed in signoff/pending

Revision A's own layout of quad-11, timed with revision B's budgets, leaves
bit 102 of all four flit outputs 0.4 to 1.2 ps short. The router takes
621 ps to its pin and the ``HB1xp67`` hold buffer at the quad's pin 91 ps.
In revision B the SE router's clock pin sees 1.5 fF more, and the path
loses 0.9 ps more. Run quad-b-04 therefore also gives a cell on a flit
output path under 10 ps its SLVT twin, which keeps its footprint and wires,
and routes the changed nets globally on M4 to M7. The four port buffers of
bit 102 took their twins::

  eco: 286 cells moved, 26 of them buffers from the old pins, 260 repeaters added
  eco: after the edit, worst setup on the moved paths -79.2 ps at slow, u_ni_se.u_eject.ej_data[84]$_DFF_P_/QN to core_se_ej_data[84]
  eco: 4 cells on flit outputs under 10.0 ps took their SLVT twin: output5576 output5710 output6514 output6380
  eco: setup repair round 4, 6 cells resized, worst setup on the moved paths 9.8 ps at slow, core_se_inj_data[77] to u_ni_se.u_inject.word_data[77]$_DFF_P_/D
  eco: detailed route round 1, 12 nets with violations, 12 given their old wiring back: {flit_in_e0_data[53]} {flit_in_e0_data[54]} {flit_in_e1_data[51]} {flit_in_e1_data[52]} {flit_in_s1_type[1]} flit_in_s1_valid {flit_out_e0_data[53]} {flit_out_e0_data[54]} {flit_out_e1_data[51]} {flit_out_e1_data[52]} {flit_out_s1_type[1]} flit_out_s1_valid
  eco: 0 violations left after the detailed route
  pass  setup/func/SS slack +13.4 ps
  pass  hold/func/FF slack +6.3 ps
  quad: final checks pass
  PASS eco count quad: 608 added or moved, 1.89 % against 3 % (963 instances)
  PASS eco count router: 0 added or moved, 0.00 % against 2 % (1569 instances)

The repair's estimate on global-route parasitics moves between rounds
(-5.7, -34.8 and +9.8 ps after rounds 2 to 4), so the extracted layout is
the measure. ``core_se_inj_valid`` kept +42.7 ps on it, so the entry counter's logic was
not restructured and the netlist differs from revision A's only in sizes,
buffers and places.

Results
~~~~~~~

The moved-path figures are from an extraction of each final database with
the flow's rules, read for every ``core_se_*`` port.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad-b-02
     - quad-b-03
     - quad-b-04
   * - Worst moved path, setup at SS
     - -15.9 ps (``inj_valid``)
     - +13.2 ps (``inj_data[64]``)
     - +27.7 ps (``inj_data[77]``)
   * - ``core_se_inj_valid``, setup at SS
     - -15.9 ps
     - +46.4 ps
     - +42.7 ps
   * - Worst moved path, hold at FF
     - +83.7 ps
     - +51.0 ps
     - +54.9 ps
   * - Setup at SS, ``func``, quad level
     - -15.9 ps
     - -1.3 ps (``flit_out_e1_data[102]``)
     - +13.4 ps (``flit_out_e1_type[0]``)
   * - Hold at FF, ``func``, quad level
     - +6.3 ps
     - +6.3 ps
     - +6.3 ps
   * - Setup at SS, ``shift``
     - +604.9 ps
     - +604.9 ps
     - +604.9 ps
   * - Worst moved path on global-route parasitics after the repair
     - -11.9 ps
     - +11.0 ps
     - +9.8 ps
   * - Wire of the changed nets over 100 um on M2 and M3
     - 9.7 %
     - 8.2 %
     - 5.6 %
   * - Added and moved, against 963
     - 584, 1.82 %
     - not counted
     - 608, 1.89 %
   * - SLVT cells of the top, counted in the DEF
     - 1,602, 4.95 %
     - not counted
     - 1,591, 4.91 %
   * - Router violations
     - 0
     - 0
     - 0

Revision A's layout of quad-11 has 32,116 standard cells and 1,365 SLVT
cells (4.25 %). Three builds of quad-b-04 at 4 threads wrote the same
DEF. A trial of quad-b-04 with ``inj_data`` and the control pins on M6 and
``ej_data`` on M4, as the review of the plan had proposed for the arm's M4
tracks, gave +26.6 ps on the worst moved path and 5.2 % of the long wire on
M2 and M3, so the pins stay as planned.

Sign-off was run on quad-b-04 with ``--only
frozen,routing,placement,equiv``. The frozen check counts 260 cells added,
none removed, 508 resized and 348 moved, and 1,454 nets routed again. The
equivalence check compares revision B's routed netlist with the quad's
synthesized netlist in functional mode (``scan_en`` and ``test_mode`` at 0)::

  PASS  placement    4 of 4 items passed, 62 s
  PASS  frozen       6 of 6 items passed, 170 s
  PASS  equiv        6 of 6 items passed, 187 s
  PASS  routing      6 of 6 items passed, 521 s
  figures: die_area_um2=1.2919e+05 core_area_um2=1.2762e+05 cell_area_um2=5385.3 wire_length_um=4.4332e+05
  SIGNOFF PARTIAL quad_b (not signed off): 4 passed; not run: lock, design, bench, ...

The rest of revision B's sign-off (timing at every corner on sign-off's own
extraction, DRC, LVS, supply drop and the others), the flat timing of the
block with four routers (``make targets``) and the clock tree's insertion
and skew were not run on quad-b-04. The first sign-off run of quad-b-04 failed
its equivalence check because the synthesized netlist was missing from the
build folder, and passed it once the netlist of quad-11's synthesis was
there.

Rerun on quad-12
----------------

Revision A's quad was routed again as quad-12 (f510d07), with the M7 pairs
narrowed to 0.576 um after the whole sign-off of quad-11 failed the kit's
M7 width rule. ``make quad-b quad-b-checks eco-count`` at 4 threads
(quad-b-05) then gave::

  eco: 287 cells moved, 260 repeaters added, 129 resized in the edit and 585 in the repair, 1128 nets routed again
  eco: 0 violations left after the detailed route
  pass  setup/func/SS slack +13.3 ps
  pass  hold/func/FF slack +8.3 ps
  quad: final checks pass
  PASS eco count quad: 610 added or moved, 1.85 % against 3 % (988 instances)
  PASS eco count router: 0 added or moved, 0.00 % against 2 % (1569 instances)

Then ``signoff run signoff/quad_b.toml --only frozen,routing,placement,equiv``
passed every group it ran::

  PASS  placement    4 of 4 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  frozen       6 of 6 items passed, 132 s
  PASS  routing      6 of 6 items passed, 433 s
  SIGNOFF PARTIAL quad_b (not signed off): 4 passed

The frozen check counted 260 cells added, 0 removed, 599 resized and 350
moved, and 1,219 nets rerouted. The whole sign-off of quad-b-05 then failed
setup by 8.8 ps, as the next section describes.

Repair margin
-------------

The whole sign-off of quad-b-05 failed setup at SS on two moved inputs::

  fail setup/func/SS: -0.008778 ns (at least 0), core_se_inj_data[120] to u_ni_se.u_inject.word_data[120]$_DFF_P_/D; 2 of 22086 endpoints miss, by 0.01495 ns in all

The repair had left ``core_se_inj_data[120]`` alone, because that input
read +15.3 ps on the global route's estimate against an aim of 10 ps. The
final checks' extraction gave it +13.3 ps and sign-off's -8.8 ps. Against
sign-off's extraction the estimate was up to 20 ps better on the moved
paths within 30 ps of a miss (run record Revision B sign-off run). The
repair now takes every moved path under 25 ps on the estimate (88369c0).

Run quad-b-06 built the ECO again at 4 threads on quad-12 with
``make quad-b quad-b-checks eco-count``. The edit was the same as in
quad-b-05, and the four repair rounds resized more cells::

  eco: after the edit, worst setup on the moved paths -113.0 ps at slow, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  eco: setup repair round 3, 10 cells resized, worst setup on the moved paths 1.2 ps at slow, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  eco: setup repair round 4, 13 cells resized, worst setup on the moved paths -15.7 ps at slow, core_se_inj_data[38] to u_ni_se.u_inject.word_data[38]$_DFF_P_/D
  eco: 287 cells moved, 260 repeaters added, 129 resized in the edit and 704 in the repair, 1142 nets routed again
  eco: 0 violations left after the detailed route
  pass  setup/func/SS slack +14.3 ps
  pass  hold/func/FF slack +7.0 ps
  quad: final checks pass
  PASS eco count quad: 611 added or moved, 1.85 % against 3 % (988 instances)

The estimate ended below its aim after the fourth round, as it had moved
between rounds in the earlier builds, and the extracted layout is again the
measure. On the final checks' extraction every moved path has +31.5 ps or
more at SS (``core_se_inj_data[38]``), against +13.3 ps in quad-b-05. The
whole sign-off of quad-b-06 passed with +15.0 ps of setup at SS and +6.8 ps
of hold at FF (run record Revision B sign-off run).

Output margin (quad-b-07)
-------------------------

On quad-b-06 the flat timing of the quad with its four routers
(``make targets-b``) missed setup at SS in ``func`` by 2.4 ps at
``core_se_ej_valid``, an output to the moved SE core port, which passes the
quad's final checks and sign-off. The ECO's repair now takes a moved path
to an output port under ``ECO_OUTPUT_MARGIN`` (``eco/eco.mk``); the
default of 25 ps, the margin of the other moved paths, builds quad-b-06.
The default build was made again on this machine with
``make quad-b quad-b-checks eco-count targets-b`` at 998a6ca and gave
quad-b-06's figures: final checks +14.3 ps of setup at SS and +7.0 ps of
hold at FF, 260 added, 351 moved and 615 resized (611 of 988, 1.85 %), all
12 macros in place, flat setup -2.4 ps at SS, clock insertion 574.3 ps and
skew 42.8 ps.

Run quad-b-07 built the ECO with ``ECO_OUTPUT_MARGIN=50`` at 4 threads on
quad-12 (commit dd915d8, whose script then held 50 ps; 998a6ca makes the
same margin a setting), with
``make quad-b quad-b-checks eco-count targets-b``. The edit was the same as
in quad-b-06; the repair rounds resized more cells::

  eco: setup repair round 4, 15 cells resized, worst setup on the moved paths 6.7 ps at slow, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  eco: 0 violations left after the detailed route
  pass  setup/func/SS slack +9.4 ps
  pass  hold/func/FF slack +8.7 ps
  quad: final checks pass
  PASS eco count quad: 611 added or moved, 1.85 % against 3 % (988 instances)
  PASS macro places quad: all 12 macro instances keep master, place and orientation
  PASS flat timing func slow revision B: setup wns 8.8 ps, hold wns 13.4 ps
  PASS flat timing func fast revision B: setup wns 165.1 ps, hold wns 6.6 ps
  PASS flat timing shift slow revision B: setup wns 666.6 ps, hold wns 13.4 ps
  PASS flat timing shift fast revision B: setup wns 808.8 ps, hold wns 6.6 ps
  PASS clock tree slow: clk insertion 573.9 ps, skew 42.3 ps; pclk insertion 182.8 ps, skew 3.5 ps

The eco count gives 621 resized (295 in place), against 615 in quad-b-06.
The worst setup endpoint of the final checks is the same in both builds,
``u_ni_sw.u_inject.entries[6]``, a path of revision A's logic, with
+14.3 ps in quad-b-06 and +9.4 ps in quad-b-07; why the ECO's resizing
reaches it was not traced. The drop sum of ``make targets-b`` was not
measured on quad-b-07, because it reads the router's and revision B's
whole sign-off reports, which were not run on this build.

At 52bbb89 quad-b-07 had no whole sign-off, so the default stayed at
25 ps and the flat miss stayed listed in ``signoff/pending``. The next
sections derive the repair margins from measurements and make quad-b-07
the default build.

Repair margins
--------------

Both builds were made again on this machine at 52bbb89 with
``make quad-b quad-b-checks targets-b`` (``ECO_OUTPUT_MARGIN`` 25 and 50)
and timed by sign-off's slack check alone,
``signoff run signoff/quad_b.toml --only slack``: quad-b-06 gave setup
+15.0 ps at SS and hold +6.8 ps at FF, as in its whole run, and quad-b-07
+8.8 ps and +8.4 ps. For each of the 271 moved paths (141 from the SE
core's inputs, 130 to its outputs) ``make eco-correlation``
(``scripts/moved_paths_correlation.py``) then set four slacks of setup at
SS side by side: the ECO's global-route estimate after its last round, the
final checks' extraction with the flow's rules, sign-off's quad-level slack
and the flat timing of the quad with its four routers (``make targets-b``).
The ranges of their differences, in ps:

.. list-table::
   :header-rows: 1

   * - Difference
     - Inputs, quad-b-06
     - Inputs, quad-b-07
     - Outputs, quad-b-06
     - Outputs, quad-b-07
   * - Estimate less sign-off
     - -90.2 to +59.0
     - -67.8 to +53.0
     - -125.9 to +20.5
     - -118.7 to +23.1
   * - Extraction less sign-off
     - -20.5 to +20.9
     - -12.3 to +28.2
     - -40.0 to +22.4
     - -44.2 to -1.8
   * - Estimate less flat
     - -88.6 to +60.6
     - -68.8 to +52.2
     - -101.0 to +45.3
     - -66.4 to +75.3
   * - Extraction less flat
     - -18.9 to +22.4
     - -13.1 to +27.4
     - -15.1 to +46.8
     - +8.1 to +50.2
   * - Sign-off less flat
     - +1.4 to +12.6
     - -1.1 to +10.7
     - +24.4 to +34.2
     - +51.9 to +52.5
   * - Worst path: estimate, extraction, sign-off, flat
     - -15.7, +21.8, +19.8, +12.6
     - +6.7, +19.2, +19.5, +8.8
     - +20.3, +44.4, +22.0, -2.4
     - +46.5, +71.6, +74.9, +22.9

What the table shows:

- The estimate lies from 126 ps below to 75 ps above the other three
  measures, on paths near a miss as much as on the rest. No margin on it
  bounds a path's slack. The margins of 25 ps for the moved inputs
  (88369c0, after quad-b-05's failed run) and 50 ps for the moved outputs
  (998a6ca, after quad-b-06's flat miss) came from the run that had last
  failed, and the data do not bear them out: a path with +25 ps on the
  estimate may read below zero in the flat timing.
- The final checks' extraction lies within 21 ps below and 28 ps above
  sign-off's slack, and the flat timing reads at most 27.4 ps below it on
  an input path and 50.2 ps on an output path.
- Launch reference: the flat session counts the input budgets from a
  register whose clock arrives at 551.8 ps, 3.9 ps after the flow's
  quad-level reference (547.9 ps, ``u_ni_ne.u_eject.g_slot[5].stored_data[58]``,
  on quad-b-07), close to the 4.1 ps found between OpenROAD's session and
  sign-off on quad-b-05 (run record Revision B sign-off run). That explains
  part of the +1.4 to +12.6 ps between sign-off and the flat timing at the
  inputs; the rest was not traced.
- Output reference: the flat session counts the output budgets from a
  router register, on quad-b-07
  ``u_router_sw/u_local_input.g_queue[5].g_entry[5].value[89]`` (clock at
  474.6 ps, 26.0 ps of clock reconvergence credit against the launching
  register), the one whose arrival lies nearest the mean of all the block's
  registers, where sign-off's quad-level reference is a register of the SE
  NI (``u_ni_se.u_eject.g_slot[1].stored_data[18]`` on quad-b-07). Sign-off
  less flat at the outputs was +24.4 to +34.2 ps on quad-b-06 and +52 ps on
  quad-b-07; quad-b-06's flat reference was not read, so why the offset
  moved by about 25 ps between the builds was not traced.

The ECO therefore repairs on the extraction (01d953a). After the detailed
route it extracts the routed layout with the final checks' rules, times
the moved paths on it, and gives every cell of a path under its margin its
SLVT twin, the register at the path's end included. The twin keeps the
footprint, the pins and the wires, so nothing is placed or routed again.
The margins cover the largest shortfall of the flat timing against the
extraction above: 30 ps for a path from an input port (27.4 ps measured)
and 55 ps for a path to an output port (50.2 ps). They also cover sign-off
against the extraction (28.2 ps at most). The repair rounds on the
estimate keep quad-b-07's aims of 25 ps and 50 ps: they make the changes
that need placing and routing (hold buffers to plain buffers, larger port
buffers and repeaters), and the extraction decides. ``ECO_OUTPUT_MARGIN``
is gone, and ``make quad-b`` builds this script by default.

Built at 01d953a with ``make quad-b quad-b-checks``, the ECO ran the edit
and repair rounds as quad-b-07, and the repair on the extraction found::

  eco: on the extraction of the routed layout, worst setup on the moved paths 19.3 ps at slow, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  eco: extracted repair round 1, 2 moved paths under their margin and no cell left to swap
  eco: 0 cells took their SLVT twin on the extraction:
  moved paths: 271 setup paths at slow, worst 19.2 ps, core_se_inj_valid to u_ni_se.u_inject.entries[7]$_DFF_P_/D
  moved paths: 271 hold paths at fast, worst 71.6 ps, core_se_inj_data[12] to u_ni_se.u_inject.word_data[12]$_DFF_P_/D

Its DEF equals quad-b-07's byte for byte (``cmp``), so quad-b-07 is the
final build and the default of ``make quad-b``. The two paths under their
margin run from ``core_se_inj_valid`` to ``entries[7]`` (+19.2 ps on the
extraction) and ``entries[6]`` (+24.6 ps), 10.8 ps and 5.4 ps short of
30 ps. Every cell on them is SLVT already, from the port buffer and the
repeater (``BUFx12f``) through the AND gate of the NI's accept and the
entry counter's carry chain to the register. What is left is the wire from
the repeater at the mouth of the horizontal arm down to the AND gate
(28.1 fF, a 68 ps stage in the flat timing), which a second repeater could
split only inside the vertical arm, where the floorplan puts no ECO cell,
and the entry counter itself, revision A's logic, whose SW twin reads
+8.8 ps in sign-off with no change. Sign-off reads the path at +19.5 ps and
the flat timing at +8.8 ps: both pass, with less margin than the
correlation asks for. This stays listed (README, Open).

Routed east edge
----------------

``make routed-pictures`` draws a window of the final build, quad-b-09
(x 150 to 359.4 um, y 40 to 205 um): the east edge with the moved pins on
the right, the horizontal arm with the moved nets on M4 and M6, its mouth,
and the east half of the vertical arm on the left, with the ECO's 491
repeaters highlighted. They stand in the horizontal arm east of its mouth
and in the vertical arm where their nets run south (section Wiring held and
repeaters planned).

.. image:: ../doc/images/quad_b_east.png
   :alt: Revision B's routed east edge and horizontal arm, ECO repeaters highlighted

Worst endpoint of the final checks
----------------------------------

The quad's worst setup endpoint in the final checks of quad-b-06 and
quad-b-07 is ``u_ni_sw.u_inject.entries[6]``, on the path from
``core_sw_inj_valid`` through the SW NI's entry counter, revision A's logic
far from the moved port. It lost 4.9 ps between the two builds. Timed with
OpenROAD's timer at SS alone, on each layout's final extraction with
revision B's budgets, it reads +19.1 ps on quad-12, +13.7 ps on quad-b-06
and +8.1 ps on quad-b-07 (the final checks, with both corners loaded, read
+14.3 ps and +9.4 ps, and sign-off +15.0 ps and +8.8 ps). The path's cells
keep their masters and places in both builds, and the wiring of its nets
is the same as in quad-12 in both DEFs. What changed is the load of the
port buffer ``input3698``: 11.0 fF on quad-12, 12.4 fF on quad-b-06 and
13.5 fF on quad-b-07, which makes it and the AND gate after it slower
(the port buffer's delay 55.7, 58.5 and 60.9 ps). Its net runs 81.2 um on
M7 at x 178.832 um, from the south edge up the vertical arm to the SW NI.
On the M7 tracks beside it, within x 178.4 to 179.3 um over the same
height, quad-12 has 28.2 um of other wires, quad-b-06 another 53.9 um of
the repeater nets of four moved SE inputs, from an ECO repeater to
revision A's hold buffer (``net3481``, ``net3491``,
``net3502``, ``net3508``) and quad-b-07 another 92.3 um of six
(``net3481``, ``net3493``, ``net3500``, ``net3506``, ``net3507``,
``net3508``), read from the DEFs.

The step that reaches the path is therefore the routing of the moved nets
(the global route of ``settle`` and the detailed route), not the repair:
each cell that the repair resizes or swaps lies on a moved path that
misses, since it is taken from that path's points, so the repair changes
nothing outside the moved ports' fan-in and fan-out cones. The ECO's only
other edit, SLVT twins on the flit output paths under 10 ps for revision
B's 476 ps budget, changed no cell in either build. The moved nets' routes
differ between the builds because the repair resized more cells in
quad-b-07 and so routed more nets again. The ECO does not keep the
router off revision A's nets' neighbouring tracks, so a moved net may
couple into any revision A net that it passes.

The detailed router also re-wires nets that the change does not need.
``scripts/eco_net_changes.py`` compares each build's DEF with quad-12's:

  quad-b-06: nets changed: 1273; on the core_se_* pins 260, reaching a changed cell 805, neither 208
  quad-b-07: nets changed: 1438; on the core_se_* pins 260, reaching a changed cell 796, neither 382

The 382 nets of quad-b-07 that touch no moved pin and no added, moved or
reshaped cell were ripped up and routed again by the detailed router's
repair passes around the new wires; four of them are clock nets
(``clknet_2_1__f__11479_``, ``clknet_leaf_1_clock_top``,
``clknet_leaf_3__11681_``, ``clknet_leaf_77_clock_top``), whose cells and
connections the frozen check holds. This is more than the change needs and
stays listed (README, Open).

Wiring held and repeaters planned (quad-b-08, quad-b-09)
--------------------------------------------------------

Runs quad-b-08 and quad-b-09 build revision B again on quad-12 with an ECO
that makes three changes at their causes: it holds revision A's wiring
through the detailed route, it places the repeaters of the moved nets at a
derived spacing along their paths, and it routes the control nets first
and at twice the spacing. Quad-b-08 is the ECO of 0ad9f72. Its whole
sign-off failed on slew (section Detours at the arm's mouth), and
quad-b-09, which lets the global route use more of each layer, is the final
build. The edit, the repair rounds and their margins are those of
quad-b-07. ``make quad-b`` built quad-b-08 twice at 4 threads with the same
DEF, in 132 s and 142 s, and quad-b-09 in 133 s.

Wiring held
~~~~~~~~~~~

The detailed router loads the sound wires of other nets and moves them
aside where it needs their tracks. Eleven trial runs of the ECO script on
quad-12 (kept only as logs) found what keeps it off them. Marking the
wired nets ``dont_touch`` before the route left 2,629 nets re-wired beyond
the change, against 2,631 without it, from the same placed and globally
routed state. Held as special wiring, which the router routes around and
never moves, every net kept its wires, but the router then stopped with
DRT-0073 (no access point) on two pins of cells that the legaliser had put
under other nets' M1 and M2 wires. The ECO therefore leaves to the router
only the signal nets whose wires or first vias on M1 and M2 cross a cell
placed anew (156 nets), and holds every other wired net, all 962 clock nets
included. A signal net in a violation of a round would be left to the
router in the next; none was.

Two further causes came to light only in the flat timing of the trials.
The incremental global route re-routes nets around its congestion together
with the changed ones and drops their wires, and
``clknet_leaf_77_clock_top`` was then wired anew with one via moved at a
flop's clock pin. The ECO now copies every net's wiring before its first
edit and gives the copy back to each net that it does not route again,
37,422 nets in quad-b-09. Held as special wiring, a clock net also loses
the double spacing of its non-default rule ``CTS_NDR_0``, and the moved
nets took the tracks next to the tree's wires: in a build without the
blockages below, ``clknet_leaf_0_clock_top`` grew from 22.3 fF to 33.3 fF,
and the flat insertion delay at SS from 569.7 ps to 604.4 ps with 72.2 ps
of skew. Each held wire of a net with that rule on M4 to M7 is now flanked
by blockages as wide as the rule's spacing for the route (8,728 of them),
which the router reaches with wires but does not cross. Violations against
these blockages are not counted for the next round, since the blockages go
once the route ends. On M2 and M3 the tree's wires reach their pins, where
other wires already lie within the rule's spacing.

``scripts/eco_net_changes.py`` now takes the list of the nets that the ECO
left to the router, each with its cause, and ``make eco-count`` fails on a
re-wired clock net, on more than 50 re-wired nets of revision A beyond the
change, or on one without a cause. It refuses
``tests/cases/eco_net_changes/clock_moved.def``, whose only change is one
clock net's wire moved by 72 nm::

  FAIL clock nets re-wired: 1 against at most 0

On the builds::

  quad-b-07: nets changed: 1438; on the core_se_* pins 260, reaching a changed cell 796, neither 382
    neither, no cause: 382
  clock nets changed: 7 _11679_ _11680_ clknet_2_1__f__11479_ clknet_leaf_1_clock_top clknet_leaf_3__11681_ clknet_leaf_77_clock_top clock_branch_u_router_se
  quad-b-09: nets changed: 1308; on the core_se_* pins 260, reaching a changed cell 1026, neither 22
    neither, crosses a cell placed anew: 22
  clock nets changed: 0
  PASS clock nets re-wired: 0 against at most 0
  PASS nets re-wired beyond the change: 22 against at most 50, 0 without a cause

Quad-b-08 re-wired 27 nets beyond the change, all across cells placed
anew, and no clock net.

Clock tree
~~~~~~~~~~

With the tree's wiring unchanged, ``make targets-b`` reads 573.1 ps of
insertion and 41.5 ps of skew at SS on quad-b-09, against 569.7 ps and
38.7 ps on quad-12 and 573.9 ps and 42.3 ps on quad-b-07. The routers'
registers arrive within 1.2 ps of quad-12's (the SE router's latest), and
the top's latest register 3.4 ps later. Compared net by net in the
extractions of ``make targets`` and ``make targets-b``, the clock nets that
gained most are leaves without a non-default rule, beside which the router
may take the next track. ``clknet_leaf_20_clock_top`` went from 8.3 fF to
11.4 fF, 2.4 fF of it from ``eco_net_417`` and the rest from ``eco_net_121``
and ``eco_net_35``, and ``clknet_leaf_71_clock_top`` from 10.6 fF to
13.8 fF, from the moved nets ``net3467``, ``net3444``, ``net5211`` and
``net5236``, which run on the next M7 track. These are the causes of the
difference left.

Repeaters along the moved nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repeaters now stand one spacing apart along each moved net's planned
path: from the port buffer west through the horizontal arm, no further than
its mouth, and down the vertical arm at the x of the cells that the net
reaches. The spacing, 136 um, is derived in the floorplan document, section
Revision B. A path of length L gets ceil(L / 136) - 1 repeaters, at least
one, and a buffer from the old pins counts as one of them. The planned
paths measure 224.3 to 346.0 um, so each net gets one or two, 491 in all.
Before placing, the ECO counts the free sites: 103,287 of the 103,821 sites
of the horizontal arm east of its mouth (43 rows) and 93,471 of 177,874 in
the vertical arm from x 179.93 um to its east side are free, against the
3,928 sites that 491 ``BUFx4f`` take. After legalisation 231 repeaters
stand in the vertical arm where their nets run south, none in the
horizontal arm west of its mouth (x 199.75 um), and none more than 12.6 um
from its planned place. The four buffers from the old pins that end at
the mouth stand 0.2 to 0.6 um east of it.

Moved paths
~~~~~~~~~~~

In the trials the slack of ``core_se_inj_valid`` to ``entries[7]`` on the
ECO's extraction moved between +11.9 ps and +30.6 ps with nothing but the
route of its two nets changing. Their length stayed near 120 um each, but
the second ran partly on M2 and M3 (up to 60 um) or beside other wires on
M7, and its load went from 24.6 fF to 30.1 fF. The 15 nets of the four
control ports now take twice the spacing on M2 to M7 and go first in the
detailed route (the layout tool's option, through the hook in tools/):
routed first, they take the free tracks on M6 and M7 and keep their
neighbours away. With both, every moved path meets its margin on the
routed layout's extraction, the two paths that missed included. In
quad-b-09 the repair on the extraction gave 17 cells their SLVT twins,
from +1.8 ps to +40.6 ps on the worst moved path.

Detours at the arm's mouth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's whole sign-off on quad-b-08 (15 jobs, 2,487 s) passed every
check but one::

  FAIL  electrical   7 of 13 items passed, 184 s
        fail slew/func/SS: 6 pins over; worst eco_repeater_120/A 0.3477 ns (at most 0.32), eco_repeater_112/A 0.3339 ns (at most 0.32)
  SIGNOFF FAIL quad_b (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

``eco_net_121``, from ``eco_repeater_121`` in the vertical arm at
(185.8, 121.5) um to ``eco_repeater_120`` in the horizontal arm at
(249.0, 182.8) um, ran 388 um: down the vertical arm on M7 to the south
edge, east along it on M6 and up over the SE router on M7. Ten
``core_se_ej_data`` nets between their two repeaters ran so, 373 to 390 um
for repeaters 115 to 127 um apart. Every moved net crosses the horizontal
arm's mouth, and the global route, holding back a quarter of each layer,
left its last incremental update 1,846 tracks over that capacity, with the
gcells most over it at x 200 to 203 um. With revision A's wires held, the
detailed router could not make room there and followed the global route
round the congestion. The arm has free tracks (quad-b-08 used 281 of its
421 tracks on M4 and M6, floorplan document, section Revision B), so
quad-b-09 holds back a tenth. Its last
incremental update leaves 426 tracks over, and no net that the ECO routes
is longer than 191 um.

.. list-table:: Quad-b-07 and quad-b-09
   :header-rows: 1

   * - Figure
     - quad-b-07
     - quad-b-09
     - Source
   * - Nets re-wired beyond the change
     - 382, no cause
     - 22, across cells placed anew
     - ``make eco-count``
   * - Clock nets re-wired
     - 7
     - 0
     - ``make eco-count``
   * - Insertion and skew at SS (quad-12: 569.7 ps, 38.7 ps)
     - 573.9 ps, 42.3 ps
     - 573.1 ps, 41.5 ps
     - ``make targets-b``
   * - ECO repeaters west of the horizontal arm's mouth
     - 100 of 260
     - 0 of 491
     - the DEF, and the ECO's log
   * - ``core_se_inj_valid`` to ``entries[7]`` and ``entries[6]``, margin 30 ps
     - +19.2 ps, +24.6 ps
     - +54.3 ps, +59.8 ps
     - final checks' extraction (``eco/moved_paths.tcl``)
   * - Worst moved path from an input (margin 30 ps), to an output (55 ps)
     - +19.2 ps, +71.6 ps
     - +40.5 ps, +64.0 ps
     - final checks' extraction
   * - Setup and hold of the quad, final checks
     - +9.4 ps, +8.7 ps
     - +17.7 ps, +8.3 ps
     - ``make quad-b-checks``
   * - Setup and hold, flat with the four routers
     - +8.8 ps, +6.6 ps
     - +10.0 ps, +6.6 ps
     - ``make targets-b``
   * - Added, moved, resized instances of the top (limit 988 added or moved)
     - 260, 351, 621
     - 491, 351, 624
     - ``make eco-count``
   * - SLVT share of the top
     - 4.55 %
     - 4.65 %
     - ``make targets-b``

The 351 moved cells are the 260 port buffers, the 27 buffers from the old
pins and 64 resized cells that the legaliser shifted. With 842 added or
moved, 2.55 % of the top's instances, the change stays under the 988 that
3 % allows. The flat timing's worst path in quad-b-09 is the moved output
``core_se_ej_data[45]`` at +10.0 ps, which reads +64.0 ps on the final
checks' extraction: the output margin of 55 ps covers that gap, as derived
in section Repair margins.

Worst endpoint, again
~~~~~~~~~~~~~~~~~~~~~

The loss at ``u_ni_sw.u_inject.entries[6]`` came from the moved nets' M7
wires beside ``net3698``, the net of ``core_sw_inj_valid``'s port buffer.
The ECO blocks the M7 tracks next to that net's 81.2 um on M7 while it
routes, and holds its wiring. Its extracted load is 10.24 fF on quad-b-09,
as on quad-12, against 12.83 fF on quad-b-07. The final checks' worst setup
endpoint on quad-b-09 is ``flit_out_w1_data[102]`` at +17.7 ps with both
corners loaded.
