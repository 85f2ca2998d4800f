Block targets
=============

The sign-off command judges each level on its own. It times the quad with
the router as a timing view, counts only the top's registers in its clock
figures and holds each level's supply drop to that level's share. The
checks described here measure what remains on the block as a whole: timing
through the router boundaries, the clock tree across all five parts, the
super-low Vt share, the sum of the two supply drops, shifting through every
scan chain, and the control outputs after a reset from an unknown state.
Router utilization is held by the floorplan check (``scripts/check_floorplan.tcl``,
50 to 66 % once placed) and is not measured again here.

Each check prints one verdict line that begins with ``PASS`` or ``FAIL`` and
carries its figure. A miss also prints a row for ``signoff/pending``, with a
key that has no colon. A check that cannot run fails: a missing file, a
report without its figures, a line that cannot be parsed, a crash and a
session that ends without its verdict all count as failures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Make target
     - Script
     - Limit
     - Pending key on a miss
   * - ``targets-flat``
     - ``scripts/flat_timing.tcl``
     - Setup and hold slack at least 0 at SS, hold at least 0 at FF, in
       ``func`` and ``shift``
     - ``quad_flat_setup_MODE_CORNER_ps``, ``quad_flat_hold_MODE_CORNER_ps``
   * - ``targets-clock``
     - ``scripts/clock_tree.tcl``
     - Insertion at most 650 ps, skew at most 120 ps, at SS and FF
     - ``quad_CLOCK_insertion_CORNER_ps``, ``quad_CLOCK_skew_CORNER_ps``
   * - ``targets-vt``
     - ``scripts/vt_share.py``
     - SLVT at most 25 % of the standard cells
     - ``slvt_share_pct``
   * - ``targets-ir``
     - ``scripts/ir_sum.py``
     - Router drop plus the quad's drop at the router, at most 3 % per rail
     - ``quad_ir_sum_pct``
   * - ``scan-router``, ``scan-quad``
     - ``tests/scan/scan_tb.sv``
     - Every chain shifts every bit, with the length and inversion of the
       flow's chain report
     - ``router_scan_shift``, ``quad_scan_shift``
   * - ``xprop-rtl``, ``xprop-synth``
     - ``tests/xprop/xprop_tb.sv``
     - No control output unknown after reset
     - ``quad_reset_unknown_outputs``

``make targets`` runs them all and fails if any fails. ``make targets-bad``
runs each on its bad input and fails if any accepts it.

Inputs
------

Every check reads the latest layout of each level. Once a whole sign-off run
has been made, the final netlist and extracted parasitics under
``build/signoff/LEVEL/`` are used. Before that, each level is written out to
``build/targets/LEVEL/`` from its routed DEF (``build/LEVEL/layout/``), with
the parasitics extracted by the platform's rules, or from its placed DEF
with the wires estimated from the placement. A level is written again only
when its DEF or the router view has changed. Clocks are propagated once both
levels have a tree, and are ideal while either is only placed. The scan
benches take the chain report from the log of the flow's placement step,
which must come from the same run as the netlist.

A net that carries a port's name without being the port's net is renamed
before the netlist is written, because ``write_verilog`` would join it to
the port. The quad's database holds one (``scan_out[32]``), which the scan
stitching leaves driven by a tie cell and feeding a flop's ``D`` when it
takes the tied port over. Written as it is, the netlist drives the port
twice, and both the flat timing and the shift of chain 32 fail.

No make rule here names a file that the flow builds as a prerequisite, so a
check never starts a flow step. It fails when its input is missing.

Flat timing
-----------

One session is run for each mode and corner: ``func`` and ``shift`` at SS
with the slow Liberty and at FF with the fast Liberty, and revision B in
``func`` at SS. The quad's netlist is linked with four copies of the
router's netlist, and the router's parasitics are read once for each copy
(``read_spef -path u_router_nw`` and so on). Only the quad's constraints
are read, so the routers' pins are inner pins, with the 5 % derates, the
environment's ``SDC_MODE`` and ``SDC_REVISION``, and the SDC's own switch to
propagated clocks. The quad's SDC derates only the queue memories, so the
session gives the route tables inside the routers the same 10 %. The quad's
parasitics are read a second time after the SDC, because a port load set
after them is timed wrongly until they are read again.

The report gives setup and hold WNS and TNS, the worst setup and hold path
across each router copy's boundary (scan pins left out), and in ``func``
the worst path on each mesh budget: router register to flit output, credit
input to router register and flit input to router register. A driver that
has loads but no parasitics fails the session, since its wire would not be
timed.

The sessions run in the flow's OpenROAD executable (``OPENROAD_EXE``, see
``tools/README.rst``). On the same placed databases, OpenSTA 3.1.0 left
4,777 drivers partly unannotated, and ``openroad`` with ``link_design -hier``
left 3,071 unannotated and 1,813 partly so. Both timed the worst path, from
``scan_in[10]`` across the top into the NE router, 28 ps short and gave a
setup WNS of +24.0 ps against +3.3 ps here. The flow's executable left only
drivers without loads unannotated, apart from the ``scan_out[32]`` net
described under Inputs.

Clock tree
----------

The ``func`` sessions of revision A also measure the tree, at SS and FF.
For every register clocked by ``clk`` or ``pclk`` the late rising arrival at
its clock pin is taken, with the 5 % late derate. Insertion is the latest
arrival and skew the latest less the earliest, over all registers of the
four routers and the top together. Each router copy and the top are also
listed with their own range. Memory clock pins are listed and not judged.
The check fails when the clocks are ideal or when any register takes its
clock straight from a port, because the layout then has no tree to measure.

SLVT share
----------

Cells are counted from the Verilog netlists. A cell whose name ends in
``_ASAP7_75t_SL`` is super-low Vt. Taps, fill and decap cells are left out,
and so are the memories. The router's counts are added four times to the
top's for the block. The share is given for the router, the top and the
block, and the largest is judged. A statement that the parser does not
recognise, or a cell that is neither a kit cell nor an expected memory,
fails the check.

Supply drop
-----------

The drop of each supply net is read from the ``ir`` check of each level's
sign-off report (``drop/NET``). The quad's drop at each router copy is taken
from the quad's voltage file (``ir/NET.voltage.csv``) at the copy's supply
pins, as a share of the supply that the quad's own item states. The
router's worst drop is added to it for each copy and rail. The top's own
cells count with the quad's drop alone. The largest sum is judged.

Scan shift
----------

The bench holds ``scan_en`` and ``test_mode`` at 1, drives both clocks from
one 100 MHz clock and starts every flop unknown. A pseudo-random stream of
twice the longest chain is shifted into every chain at once. Every stage is
a QN output, so a chain of odd length inverts. A chain passes when its
output first becomes known after exactly the reported number of shifts and
every later bit equals the input bit that many shifts earlier, inverted for
an odd length. The number of scan outputs must equal the number of chains in
the report. The quad's chains 0 to 31 pass through the routers in the order
NW, NE, SW, SE, eight to a router, as the RTL connects them, and take the
router's reported lengths.

The kit's models are used for every cell, with renamed copies for the low
and super-low Vt cells, and are written to ``build/targets/sim/`` by
``scripts/sim_cells.py``. The copies give each flop output 10 ps, because a
gated clock arrives some delta cycles after an ungated one, and in zero
delay the later flop would take its neighbour's new value.

Reset from X
------------

The quad's RTL, and separately the synthesized netlists of the quad and the
router, run from an unknown state. Control inputs are idle and data inputs
unknown. Both resets are held for 64 ``clk`` cycles and released, then
``rst_n`` is pulsed for four cycles alone and ``presetn`` for two ``pclk``
cycles alone. At every ``clk`` edge from the first release, the
following outputs must be known: ``flit_out_L_valid``, ``credit_out_L``,
``core_C_inj_ready``, ``core_C_ej_valid``, ``apb_pready`` and
``apb_pslverr``. Data outputs and ``scan_out`` are not checked.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Bad input
     - Failure seen
   * - ``targets-flat-bad``
     - ``tests/cases/flat_timing_tight.sdc``: 800 ps outside on every flit
       output
     - Setup WNS -294.2 ps on ``flit_out_w1_data[94]`` from the SW router's
       crossbar select
   * - ``targets-clock-bad``
     - ``tests/cases/clock_tree_late_ne.tcl``: the NE router's clock
       branch 200 ps later
     - NE registers at 722.6 to 752.8 ps, insertion 752.8 ps and skew
       241.0 ps at SS
   * - ``targets-vt-bad``
     - ``tests/cases/vt_share/``: a router of which half the cells are SLVT
     - SLVT 50.00 %
   * - ``targets-ir-bad``
     - ``tests/cases/ir_sum/``: 1.2 % in the router and 1.9 % at the NE
       copy, and a missing quad report
     - 3.100 % on VDD at ``u_router_ne``, and ``report.json is missing``
   * - ``scan-bad``
     - ``tests/cases/scan_bypass.py``: one router flop bypassed
     - Chain 0 first known after 2,491 shifts against 2,492, 1,280 of 2,503
       bits wrong
   * - ``xprop-bad``
     - ``tests/cases/xprop_route_enable_unreset.patch``: ``route_enable``
       left out of the reset
     - ``core_C_inj_ready`` unknown at 663 of 724 edges

Results
-------

The figures below come from ``make targets`` on the routed databases of
runs ``router-14`` and ``quad-14`` (flow of b115a6d, RTL 3f7d2bd), each
level written out from its DEF and extracted here, with propagated clocks.
The supply drop sum is formed by the same script (``scripts/ir_sum.py``)
from the whole sign-off runs that its row names. The memories have
typical-only models, so every timing figure through them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - Check
     - Figure
     - Limit
     - Verdict
   * - Flat setup and hold, ``func``, SS
     - +25.1 ps, +13.4 ps
     - 0
     - Pass
   * - Flat hold, ``func``, FF
     - +6.6 ps (setup +175.8 ps)
     - 0
     - Pass
   * - Flat setup and hold, ``shift``, SS
     - +566.3 ps, +13.4 ps
     - 0
     - Pass
   * - Flat hold, ``shift``, FF
     - +6.6 ps (setup +766.4 ps)
     - 0
     - Pass
   * - Flat setup, revision B budgets on revision A, ``func``, SS
     - +25.1 ps
     - 0
     - Pass
   * - Router register to flit output, A and B
     - +126.7 ps and +31.7 ps
     - 0
     - Pass
   * - Credit input to router register, A and B
     - +101.4 ps and +54.4 ps
     - 0
     - Pass
   * - Flit input to router register
     - +25.1 ps
     - 0
     - Pass
   * - ``clk`` insertion and skew, SS
     - 569.1 ps, 36.4 ps
     - 650 ps, 120 ps
     - Pass
   * - ``clk`` insertion and skew, FF
     - 375.9 ps, 40.8 ps
     - 650 ps, 120 ps
     - Pass
   * - ``pclk`` insertion and skew, SS
     - 166.4 ps, 9.7 ps
     - 650 ps, 120 ps
     - Pass
   * - SLVT share, router, top, block
     - 22.12 %, 4.42 %, 20.53 %
     - 25 %
     - Pass
   * - Scan shift, router and quad
     - 8 chains and 37 chains, every loaded bit checked
     - Report
     - Pass
   * - Reset from X, RTL and synthesized netlists
     - No unknown control output at 724 edges
     - None unknown
     - Pass
   * - Supply drop sum, from the whole sign-off runs of router-14 and quad-14
     - 1.863 % on VDD (SE router), 2.282 % on VSS (NW router)
     - 3 %
     - Pass

The tightest crossing in revision A is a flit input (``flit_in_n1_vc[0]``)
into the NE router's open-packet register, at +25.1 ps. With revision B's
budgets the flit outputs are at +31.7 ps, from the SW router's crossbar
select to ``flit_out_s0_data[1]``, so the router's pin split holds for B.
On router-14 and quad-12 (flow of f510d07, RTL 95e8089) the same checks
gave +23.7 ps of flat setup at SS, +6.6 ps of hold at FF, +26.8 ps and
+84.5 ps for revision B's flit outputs and credit inputs, 569.7 ps of
insertion with 38.7 ps of skew, and an SLVT share of 22.12 %, 3.76 % and
20.38 %.
On router-14 and quad-11, whose M7 pairs were 0.8 um wide, the same checks
gave +33.5 ps of flat setup, +3.1 ps of hold at FF and +6.3 ps for
revision B's budgets.

The layouts of router-13 and quad-09 (flow of e914e74) gave +36.0 ps of
flat setup at SS, +7.0 ps of hold at FF, +36.0 ps for revision B's budgets,
551.5 ps of insertion with 39.0 ps of skew, and an SLVT share of 21.09 %,
4.18 % and 19.56 %.

The first routed databases (flow of the working tree after ``79c5b33``)
gave +38.7 ps of flat setup at SS, +5.2 ps of hold at FF and 543.8 ps of
insertion with 32.0 ps of skew.

The same checks on the placed databases of runs ``router-05`` and
``quad-07``, with ideal clocks and estimated wires, gave a setup WNS of
+3.3 ps, a hold miss of -1.6 ps at FF on the flit memories' write data
before any hold repair, and an SLVT share of 21.75 % in the router.
