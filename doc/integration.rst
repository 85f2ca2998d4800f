Integration notes
=================

These notes are for the tile that places the quad about 10,000 times, for
the firmware that runs its route tables, and for the cores that use its
ports. The quad is delivered in two revisions. Revision A is the block as
specified. Revision B is an ECO on revision A's routed database that moves
the SE core port to the east edge and meets the tile's tighter mesh link
budgets, with the same routers, clock tree, supply grid and every other
pin. The pins and registers are defined in the interface specification.

Hand-off views
--------------

``make handoff`` writes the views of both revisions from the flow's routed
results, one folder for each revision, and checks that none is missing or
empty. ``build/handoff/MANIFEST.txt`` gives the size and SHA-256 sum of
each file. The views are built, and none of them is committed.

.. list-table:: Views in each revision's folder
   :header-rows: 1

   * - File
     - Contents
   * - ``router.gds``, ``quad.gds``
     - Layout. The quad's GDS contains the router's GDS at each of the four
       places.
   * - ``router.lef``, ``quad.lef``
     - Abstracts with pins, supply pins and obstructions. Occupied layers
       are blocked whole.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), in ps and fF.
   * - ``router.v``, ``quad.v``
     - Routed netlists, without fillers and taps. The quad's netlist
       instantiates ``router`` four times.
   * - ``router.spef``, ``quad.spef``
     - Parasitics of the routed level.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written from the routed level.

Each timing model is written in a session of its own corner, with
propagated clocks and the level's own parasitics, and without drivers on
the inputs, because a driver on the clock port would be counted into every
arc. The quad's models read the router's model of the same corner. With
the clocks propagated, the arcs from a clock pin carry the measured
insertion of the level's tree. The queue and table memories have a typical timing model only, which
every corner uses with a 10 % derate, so slow and fast figures through them
are estimates.

The platform's extraction rules hold a single model, so each level has one
SPEF, which serves all three corners. The constraint files are written out
with every budget resolved, so they read without the project's scripts.
Each port delay refers to the clock pin of a register near the mean clock
arrival of the port registers (``-reference_pin``), as the constraints
document describes. Revision B's constraints carry its mesh link budgets.

Revision B places revision A's router unchanged. Its router files are
copies of revision A's, and the manifest gives both the same sums.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Revision A
     - Revision B
   * - North
     - ``n0`` over the NW router, ``n1`` over the NE router, core ports
       ``nw`` and ``ne`` in the 40 um of the vertical arm
     - As A
   * - East
     - ``e0`` over the NE router, ``e1`` over the SE router
     - As A, and core port ``se`` from 168.79 to 190.73 um, which is 5 um
       below to 5 um above the 12 um of the horizontal arm
   * - South
     - ``s0`` over the SW router, ``s1`` over the SE router, core ports
       ``sw`` and ``se`` in the 40 um of the vertical arm
     - As A without core port ``se``
   * - West
     - ``w0`` over the NW router, ``w1`` over the SW router, APB3,
       ``link_fault``, ``scan_*``, ``scan_en``, ``test_mode``, ``pclk``,
       ``presetn`` and ``rst_n`` in the 12 um of the horizontal arm
     - As A
   * - South-west corner
     - ``clk`` on the south edge, 1.5 to 3.5 um from the corner
     - As A

.. list-table:: Pin layers
   :header-rows: 1

   * - Group
     - Layer
   * - Boundary links on the north and south edges
     - M5
   * - Boundary links on the east and west edges
     - M6
   * - Core ports on the north and south edges
     - M5 and M7
   * - Core port ``se`` on the east edge (revision B)
     - M4 (228 pins) and M6 (32 pins)
   * - ``apb_*``, ``pclk``, ``presetn``
     - M4
   * - ``link_fault``, ``scan_*``, ``scan_en``, ``test_mode``, ``rst_n``
     - M6
   * - ``clk``
     - M5
   * - ``VDD``, ``VSS``
     - M9

On each boundary link the pins of the flit and credit groups of both
directions sit together over the middle of the router's outer edge. A
neighbouring quad is a copy of this one, so its link pins face these across
the tile's channel at the same positions. The places of the moved core pins,
track by track, are given in the floorplan document, section Revision B.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - ``func``
     - ``shift``
   * - ``clk``
     - South edge at the south-west corner
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ``pclk``
     - West edge, in the horizontal arm
     - 10 ns, asynchronous to ``clk``
     - 10 ns, timed as related to ``clk``

The tile's clock spine taps ``clk`` at the quad's south-west corner. A trunk
runs from the pin to the centre of the cross, where four like branches feed
the routers and a fifth starts the tree of the top's registers. In scan
shift both clocks run at 10 ns and are timed as related, so the tile must
drive them from one source in that mode.

.. list-table:: Clock trees of revision A, ``make targets`` on runs router-14 and quad-12
   :header-rows: 1

   * - Clock and corner
     - Insertion
     - Skew across the block
     - Limit
   * - ``clk``, SS
     - 569.7 ps
     - 38.7 ps
     - 650 ps, 120 ps
   * - ``clk``, FF
     - 374.8 ps
     - 40.7 ps
     - 650 ps, 120 ps
   * - ``pclk``, SS
     - 182.8 ps
     - 3.5 ps
     - 650 ps, 120 ps

The figures of router-13 and quad-09 were 551.5 ps and 39.0 ps at SS. The tile balances the
insertion between quads from the timing model's clock arcs. Revision B
keeps revision A's tree, cells and sinks unchanged.

Port budgets
------------

Each budget is the time left inside the quad, the period less the external
delay and the 30 ps setup uncertainty. The table gives each external delay
with its budget in parentheses. Every input has a minimum external
delay of 0 ps. The constraints drive every input with
``BUFx4_ASAP7_75t_L`` and load every output with 5 fF. The budgets of the
scan ports are given in the constraints document, section Budgets.

.. list-table:: External delays and budgets in ``func``
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``flit_in_L_*``
     - 430 ps (492 ps)
     - 430 ps (492 ps)
   * - ``credit_in_L``
     - 333 ps (589 ps)
     - 380 ps (542 ps)
   * - ``flit_out_L_*``
     - 381 ps (541 ps)
     - 476 ps (446 ps)
   * - ``credit_out_L``
     - 619 ps (303 ps)
     - 619 ps (303 ps)
   * - ``core_C_*``, each way
     - 380 ps (542 ps)
     - 380 ps (542 ps)
   * - ``apb_*``, each way
     - 5 ns (4.97 ns)
     - 5 ns (4.97 ns)

The router's own pins are held to revision B's figures at both revisions,
390 ps from its register to a flit output pin and 485 ps from a credit
input pin to its register, so revision B needed no router change.

.. list-table:: Slack at the budgets, setup at SS
   :header-rows: 1

   * - Path
     - Revision A
     - Revision B
   * - Router register to flit output
     - +121.8 ps, flat
     - +26.8 ps, flat with B's budgets on A's layout
   * - Credit input to router register
     - +131.5 ps, flat
     - +84.5 ps, flat with B's budgets on A's layout
   * - Flit input to router register
     - +27.9 ps, flat
     - As A
   * - Moved core port ``se``
     - +56.8 ps or more, at ``core_se_inj_valid``
     - +40.5 ps or more, at ``core_se_inj_data[46]`` and
       ``core_se_inj_data[99]``

The flat figures come from ``make targets`` on runs router-14 and quad-12.
The figures of the core port come from the final checks' extraction of
quad-12 and of run quad-b-09, the ECO of quad-12 that ``make quad-b``
builds, each timed with its own revision's budgets. In the final checks
quad-b-09 has +17.7 ps of setup at SS and +8.3 ps of hold at FF at the quad
level. With the four routers (``make targets-b``) its flat timing has
+10.0 ps of setup at SS, at the moved output ``core_se_ej_data[45]``, and
+6.6 ps of hold at FF. Its whole sign-off gives +19.3 ps and +8.5 ps at the
quad level, against +8.8 ps and +8.4 ps on the earlier build quad-b-07.

Resets
------

.. list-table:: Reset domains
   :header-rows: 1

   * - Reset
     - Clock
     - What it resets
   * - ``rst_n``
     - ``clk``
     - The routers, the NIs, the epoch controller, the fault
       synchronisers, the counters and the ``clk`` side of the APB3
       handshake
   * - ``presetn``
     - ``pclk``
     - The ``pclk`` side of the APB3 slave, RESET_STATUS and the
       ``clk`` side of the handshake

Both reset pins are asynchronous and active low, and each passes a
two-flop synchroniser in its own domain. The core reset is stretched to at
least 32 ``clk`` cycles, and the core domain first updates normally at the
34th edge after the first edge that samples ``rst_n`` high. A core reset
pulse must be seen by at least one ``clk`` edge. The stretch always reaches
the APB3 side, which then sets RESET_STATUS bit 0 and ends a waiting access
with PSLVERR. The timing of each reset at the pins is given in the interface
specification, section Resets.

Reset grouping
~~~~~~~~~~~~~~

The quad's core domain must be reset together with its four cores and with
the neighbouring quads on its eight boundary links. Credits cannot be
recovered across a link whose two ends are reset apart, because the end
that stays up keeps counters for flits that the other end has forgotten.
The core ports carry no framing beyond the header's length, so a core that
is reset apart from the quad in mid-packet would have its next word taken
as a header, or would take the rest of an old packet as a new one. Because
every quad is reset with its neighbours, the group spans the whole
connected fabric. A link whose ``link_fault`` is held high at both ends
through and after the reset carries no traffic and does not join two
groups.

The APB3 domain (``presetn``) can be reset alone at any time. Traffic
continues, and an APB3 access that was waiting is abandoned. RESET_STATUS
bit 0 reads 1 afterwards, as it does after a core reset, so firmware cannot
tell the two apart from that bit.

Credits across links after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every sender's counters hold the receiver's full depth
and every receiver's queues are empty. This holds on a link only if both
ends were reset, which the grouping above ensures. Neither end sends a flit
or returns a credit while either is in reset. The two ends need not leave
reset on the same edge, because no core can inject until firmware sets
``route_enable``, so no flit crosses a link until both ends are running.

Power
-----

The quad's supply pins are its M9 straps of VDD and VSS, 1.6 um wide at a
pitch of 16.2 um. The top carries power on M8 and M9 and joins the routers'
M6 straps, which are the router's supply pins, through M7 straps in VDD and
VSS pairs. The quad expects the tile's bumps on M9, as assumed in the quad
specification, section Power (VDD and VSS pads of 10 x 10 um on 50 um grids
offset by 25 um). Revision B keeps revision A's grid unchanged.

The static IR-drop limit of 3 % per rail is shared between the levels,
because their drops add. The tile's own drop above the bumps is outside
that share. For the analysis each 128x64 memory takes 1.5 mW and each
256x32 memory 0.8 mW.

.. list-table:: Supply drop against the shares, whole sign-off runs of router-14 and quad-14
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - Router
     - 1 %
     - 0.649 %
     - 0.821 %
   * - Quad
     - 2 %
     - 1.385 %
     - 1.515 %
   * - Both, at the routers (``make targets-ir``)
     - 3 %
     - 1.863 %
     - 2.282 %

The drop figures and the grid changes that led to them are recorded in the
run record Supply drop of both levels.

Sign-off reports the power on its workload run (``+test=workload``,
3,388.3 ns, ``clk`` at 0.952 ns) at TT, with activity from a simulation
without cell delays, so glitch power is left out. It splits the total two
ways. By group, clock, sequential, combinational, macro and pad power add
up to the total. By type, internal, switching and leakage power cover what
the Liberty views give, and the memories' fixed figures above and, in the
quad, the four routers at the 82.9 mW of the router's own run come on top,
in the macro group. In the router the eight 128x64 and two 256x32 memories
add 13.6 mW to the 69.3 mW of the three types. In the quad its eight
128x64 memories add 12.0 mW and the routers 331.6 mW to 55.3 mW (56.0 mW
in revision B). ``make power-parts`` (``scripts/power_parts.py``) copies
these parts from the runs' reports into ``runs/power.csv`` and refuses a
report that is not a whole run that passed or lacks a part. They stay out
of ``runs/signoff.csv``, because sign-off's record check fails a whole run
on any figure there beyond its main ones (run record Release 1.1, section
Trial run of e7a2d56).

.. list-table:: Power on the workload at TT, in mW, whole sign-off runs of router-14, quad-14 and quad-b-11
   :header-rows: 1

   * - Part
     - Router
     - Quad
     - Revision B
   * - Internal
     - 61.5
     - 50.5
     - 50.7
   * - Switching
     - 6.2
     - 3.7
     - 4.3
   * - Leakage
     - 1.6
     - 1.1
     - 1.1
   * - Clock
     - 6.0
     - 3.2
     - 3.2
   * - Sequential
     - 7.4
     - 3.5
     - 3.5
   * - Combinational
     - 3.5
     - 2.3
     - 3.1
   * - Macro
     - 65.9
     - 389.9
     - 389.9
   * - Pad
     - 0.0
     - 0.0
     - 0.0
   * - Total
     - 82.9
     - 398.9
     - 399.6

Scan and test pins
------------------

Every flop is scanned, and the quad has 37 chains. The kit's scan flops
have only an inverted output, so each stage of a chain inverts. No chain
crosses between the two clocks.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 31
     - Eight in each router, in the order NW, NE, SW, SE
     - ``clk``
   * - 32 to 35
     - The top's core domain
     - ``clk``
   * - 36
     - The top's APB3 domain
     - ``pclk``

The scan shift simulation of ``make targets`` on runs router-13 and quad-09
shifted every chain, with 2,492 or 2,493 flops in a router's chain and 89
to 2,493 flops in the quad's chains.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, every flop takes its scan input
   * - ``test_mode``
     - 0
     - 1, every clock gate is open
   * - ``scan_in``, ``scan_out``
     - No function
     - Chains shifted at 10 ns

Revision B adds no flop, so its chains are those of revision A.

Firmware
--------

Boot
~~~~

After a core reset every quad has E = 0, ``draining`` clear and
``route_enable`` clear, and its tables hold whatever they held before. The
firmware boots the fabric as follows.

1. In every quad, read RESET_STATUS and FAULTS, then clear RESET_STATUS
   bit 0 by writing 1.
2. In every quad, write T[E] (T0) of all four routers for every
   destination, avoiding every link that FAULTS reports in any quad and
   using 0xFF for destinations that cannot be reached. Both tables are
   writable while ``route_enable`` is clear.
3. When T[E] is written in every quad, set ``route_enable`` in every quad
   by writing 0x1 to CONTROL.

No quad may have ``route_enable`` set before T[E] is written in every quad,
because a packet from an enabled quad can reach a quad whose table is stale
or unknown. The same sequence follows any core reset of the group, since
the reset brings E back to 0 whatever T0 held.

Repair
~~~~~~

When a link dies its routers stop using it at once. Heads whose current
route has no other live port wait. The firmware re-routes the fabric as
follows.

1. Read STATUS in every quad, and repeat until two consecutive rounds show
   bit 3 (old set occupied) clear in every quad. The idle set is then
   empty and its table can be reused.
2. In every quad, write the new tables into T[!E] of all four routers,
   avoiding every link that FAULTS reports in any quad.
3. Write 0x1 to ADVANCE in every quad. Each quad then has E equal to the
   new epoch and ``draining`` set, and old packets drain on the old set or
   are promoted where their old route meets a dead link.
4. Read STATUS in every quad again until two consecutive rounds show bit 3
   clear in every quad.
5. Clear ``draining`` in every quad by writing 0x1 to CONTROL. A quad that
   answers with PSLVERR still holds old traffic. Wait and write again.

Between steps 3 and 5 every table access and every advance is refused. A
packet of the new epoch that finds no live port during that time is
discarded and counted in DISCARDS, so a second fault during a drain cannot
deadlock the new set. After step 5 the firmware repeats the repair for a
fault that arrived meanwhile. The status bit is sticky and cleared by each
read, so two rounds are needed to see a full round in which no quad held
old traffic. A round in which any quad shows bit 3 set starts the count of
clean rounds again.

What a core must do
-------------------

A core writes each packet as a header word followed by ``length`` words,
with ``length`` from 1 to 63, and holds valid and the word until ready is
high. It may pause between words. The network owns header bit 10 and the
NI clears it, so the core may write any value there.

A core must take ejected words without waiting for its own injection to
progress, because the network has no separate class for replies and an
ejection port that waits on injection can deadlock the fabric. It receives
every packet as ``length`` + 1 words. A packet cut by a link fault arrives
padded with zero words and is counted in the quad's ABORTS register, so a
core that must detect it carries its own check in the packet.

Packets of one flow (one source core, one destination, one epoch) arrive in
order. A link fault or an epoch change can reorder two packets of one flow
when either packet is affected, so a core numbers its packets wherever
order matters. Destinations with the same residue modulo ``VCS_PER_SET``
share a VC index, which firmware and software can use to spread traffic.

Changes in revision B
---------------------

Revision B changes only what the tile sees at the SE core port and the
budgets of the mesh links. Its netlist differs from revision A's only in
sizes, buffers and places. Sign-off's equivalence check passed on the
builds quad-b-06 and quad-b-07 (run record Revision B sign-off run).

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``core_se_*`` pins (260)
     - South edge, in the vertical arm, M5 and M7
     - East edge, 168.79 to 190.73 um, M4 and M6
   * - ``credit_in_L`` external delay
     - 333 ps
     - 380 ps
   * - ``flit_out_L_*`` external delay
     - 381 ps
     - 476 ps
   * - Pin order on the south and east edges
     - As placed
     - ``flit_in_s1_data[127]`` and ``flit_out_e0_data[0]`` have new
       neighbours beside the moved pins
   * - Standard cells of the top
     - 32,959 (quad-12)
     - 491 repeaters added and 351 cells moved, 2.55 % against the 3 %
       limit (quad-b-09)
   * - Routers, macros, clock tree, supply grid, outline, other pins
     - As built
     - Unchanged

The functional behaviour, the register map, the resets and the scan
chains are the same in both revisions. The ECO script is
``eco/quad_b.tcl``, and the change is recorded in the run record Revision B
on revision A's routed quad.

Status
------

The RTL is frozen at 3f7d2bd, with the outlines (router 154.71 um by
168.75 um, quad 359.424 um square). Its counters are sized from the queue
depths (b943bc1), which leaves the router's netlist as it was, and its
APB3 reset sets RESET_STATUS bit 0 (3f7d2bd), for which the quad was laid
out again (run record Counter widths and reset status). The deliverables
stand as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - State and record
   * - Specifications and review
     - The specification, interface, microarchitecture, floorplan,
       constraints and verification documents, and the review table with
       the plan's findings DR-1 to DR-13, the second review's cases R2-1
       to R2-4, the protocol model findings M-1 to M-8, the revision B
       plan's cases B-1 to B-10 and the later findings.
   * - Models and bench
     - Both Murphi protocol models (``make model``), a reference model and
       a self-checking bench of eleven runs that pass in Verilator on the
       frozen RTL, and five to seven of them at 1 and 2 VCs per epoch set
       (``make bench-sizes``). In the whole runs on the mended RTL the
       runs took 22.8 s of simulation in the router's bench check and
       24.7 s in the quad's, against 40 s. The four-state runs were last
       made on the RTL of 95e8089.
   * - Whole sign-off
     - ``SIGNOFF PASS`` for the router, revision A's quad and revision B,
       recorded in ``runs/signoff.csv`` (run records Router sign-off runs,
       Quad sign-off run and Revision B sign-off run).
   * - Layouts
     - Both levels at full size through scan, clock trees, detailed
       routing with no violation and GDS, with the router's LEF and one
       timing view a corner, each written in a session of its own. Both
       supply grids are designed for sign-off's drop analysis (run record
       Supply drop of both levels).
   * - Block targets
     - Flat timing in both modes at SS and FF and for revision B's
       budgets, the clock tree across the block, the SLVT share, the drop
       sum, scan shift through all chains and a reset from an unknown
       state, each by a project script seen to fail on a bad input (block
       targets document).
   * - Revision B
     - An ECO on revision A's routed quad (``make quad-b``) within its
       instance limits, every macro in place. Build quad-b-11 re-wires no
       clock net and 23 other nets beyond the change, each across a cell
       placed anew (``make eco-count`` allows none and 50). Its 494
       repeaters stand 136 um apart along the moved nets, and every moved
       path meets the derived margins on the extraction, +38.9 ps from an
       input against 30 ps and +70.8 ps to an output against 55 ps (run
       record Revision B on revision A's routed quad).
   * - Mutants
     - In the whole runs on the mended RTL, the router's draw caught 29
       of 30 and 20 of 20, and the quad's and revision B's each 30 of
       30 and 19 of 20. Router 9 and quad 105 survive, each argued with
       its input rule (verification document, section Mutants and
       coverage).
   * - Hand-off
     - The views of both revisions and levels (``make handoff``, 36 files
       on quad-14 and quad-b-11).
   * - Release
     - Release 1.0 on d8701fe and release 1.1 on 80e7e90, each a
       ``make signoff`` on a fresh clone that passed every step (run
       records Release 1.0 and Release 1.1). Every stage of the release is
       planned from measured memory peaks. No release has been run since
       the RTL was mended.
   * - CI
     - ``.ci/run`` on clean clones (run record CI runs).

Known misses
------------

Revision A is signed off at both levels: the router's whole run on
router-14 and the quad's on quad-14 both gave ``SIGNOFF PASS`` (run
records Router sign-off runs and Quad sign-off run), and the drops of both
levels add up to at most 1.863 % on VDD and 2.282 % on VSS at the routers.
Revision B's whole sign-off gives ``SIGNOFF PASS`` on quad-b-11, its ECO
on quad-14 (run record Revision B sign-off run): setup +22.9 ps at SS and
hold +8.2 ps at FF at the quad level, drops of 1.385 % and 1.515 %. With
the four routers (``make targets-b``) quad-b-11 gives flat setup +21.3 ps
at SS and hold +6.6 ps at FF, clock insertion 570.1 ps with 35.9 ps of
skew at SS, an SLVT share of 20.58 % of the block (5.27 % of the top's own
cells) and a drop sum of 1.863 % on VDD and 2.282 % on VSS. Every moved
path of quad-b-11 meets the ECO's margins on the final checks'
extraction, the inputs with +38.9 ps or more against 30 ps and the outputs
with +70.8 ps or more against 55 ps. What stays open is listed here with
its figure.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure and cause
   * - Two-flit packets of one flow
     - One idle cycle between packets, 3n - 1 cycles for n packets, as the
       interface specification, section Allocation, now states. Packets
       of three flits or more stream without one, and the full rate is set
       for five or more (review case V-1).
   * - Flat timing of revision B against the extraction
     - Up to 56.6 ps lower on a moved output (``core_se_ej_data[49]``,
       +27.3 ps flat and +83.9 ps extracted), 1.6 ps more than the ECO's
       55 ps output margin allows for. The flat timing meets on every
       moved path, with +21.3 ps or more.
   * - Bench at 1 and 2 VCs per epoch set
     - ``heads`` and ``fault_repair`` are left out, because their cases
       need VC indices that exist only at 3 (verification document,
       section Other sizes).
   * - Local-first order at the route lookup
     - Not checked directly, because a local head's arrival at the router
       is not visible at the pins.

The verification document, section Listed misses, gives the cause of the
last row.
