Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it. A second round reviewed the
decisions that settled what the plan left open. The protocol models then
checked the link, epoch and repair rules and found the cases of the third
group. Every case below fails under the rules as they stood, and each fix
is stated in the quad specification and the interface specification.

Bench runs are named by their ``+test`` argument: ``workload``,
``latency``, ``random``, ``fault_repair``, ``apb``, ``resets``, ``fill``,
``heads`` and ``stream``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core sends two packets to one destination at ``VCS_PER_SET`` = 3.
       They take different VCs, and under ejection backpressure the later
       one wins the local output first, so the core receives them out of
       order.
     - serious
     - A packet keeps one VC index, the destination modulo
       ``VCS_PER_SET``, and the VC allocator grants only that index in
       the packet's set.
     - ``+test=random`` with order checked under ejection backpressure,
       and the order property of the message model.
   * - DR-2
     - A link carrying old-set traffic at full rate dies. The credits of
       the dropped flits never return, so the set stays busy after the
       advance and ``draining`` can never be cleared.
     - serious
     - When ``port_dead`` rises the port's output credit counters reload
       to full, the port leaves ``set_busy`` and a head that has not been
       sent returns to route decode.
     - ``+test=fault_repair`` and the message model.
   * - DR-3
     - A core reset alone sets E to 0 while T0 is stale or was never
       written. The first head is routed on it, and T0 cannot be rewritten
       because it is T[E].
     - serious
     - ``route_enable``, cleared by the core reset, keeps injection closed
       while both tables are writable. RESET_STATUS records the reset and
       ``link_fault`` is a level.
     - ``+test=resets`` with a core reset after zero, one and two repairs
       and an access in the first cycle after each.
   * - DR-4
     - During a drain every lookup reads both tables. At full load an
       APB3 table read either holds PREADY low without bound or takes
       lookups and lowers throughput.
     - moderate
     - Every table access is refused during a drain. Outside one, an
       access delays at most one lookup by one cycle.
     - ``+test=apb`` with table reads during a drain and outside one.
   * - DR-5
     - Chains stitched by location mix ``pclk`` and ``clk`` flops. The
       hop between them is untimed and about 300 ps of insertion apart,
       so shift can fail on silicon while sign-off passes.
     - moderate
     - The ``pclk`` flops have a chain of their own, and the two clocks
       are timed as related in ``shift``.
     - Sign-off timing in shift and the scan shift simulation through
       every chain.
   * - DR-6
     - A core reset arrives after a core has sent a header and nine of
       twenty words. After the reset the core's next word is taken as a
       header.
     - moderate
     - The cores and the neighbouring quads are reset with the quad's
       core domain, as the integration notes require.
     - ``+test=resets`` with ``rst_n`` in mid-packet at an injection and
       an ejection port.
   * - DR-7
     - 128 entries do not divide by six VCs. Rounding every queue up to
       22 overruns the memory, and credits reset from another figure
       overflow it.
     - minor
     - Depths 22, 22, 21, 21, 21, 21 come from one table, which also
       gives the credit reset values, and an assertion checks that they
       sum to 128.
     - ``+test=fill``, which fills every VC of a port and checks that
       credits run out at its depth.
   * - DR-8
     - Two heads reach a router in one cycle on ports that share no
       output. The second waits a cycle for the single lookup, five heads
       make the last wait four, and the hop figure had no definition.
     - moderate
     - Hop latency is defined from input port to the next input port,
       5 cycles at zero load. Each head served ahead at the lookup adds
       one cycle and counts as contention, oldest first and ties in port
       order.
     - ``+test=latency`` (figure ``hop_cycles``) and ``+test=heads``
       with simultaneous heads checked against 5 + i.
   * - DR-9
     - Under a transpose a diagonal core sends to itself and waits for ever
       for a local-to-local path. A promoted packet whose new route leaves
       by its input port is stranded, and the old set never drains.
     - serious
     - The crossbar and both allocators are 5 by 5 with U-turns.
     - ``+test=random`` with a self-addressed packet at every core, and
       ``+test=fault_repair`` with a promotion that leaves by its input
       port.
   * - DR-10
     - A packet's route is decoded ahead while the packet in front waits
       60 cycles, and the chosen port dies meanwhile. The packet takes a
       VC on the dead port or is lost, and the promotion rule never sees
       it.
     - serious
     - The masks and phase are kept with the lookup result, route decode
       is repeated against the current ``port_dead``, E and ``draining``
       before VC allocation, and a new lookup is made where T[E] is
       needed.
     - ``+test=fault_repair`` with a fault on the chosen port while the
       packet waits behind a stalled one.
   * - DR-11
     - With the router at 420 ps to its flit pin, revision B's 446 ps
       leaves the top 26 ps, less than a port buffer and the derate on its
       clock. About 1,120 outer paths fail, and fixing them moves more than
       3% of the top.
     - serious
     - The router is constrained to 390 ps to its flit pins and 485 ps
       from its credit pins from its first layout.
     - Router SDC budgets, and flat quad timing at revision B's budgets.
   * - DR-12
     - With a square router both arms are 40 um. The east arm holds
       nothing in revision A and the west arm little, so both are plain
       channels of 40 um against the specification's 12 um limit.
     - serious
     - The router is 130 x 144 um, the horizontal arm is a plain channel
       of at most 12 um and all top logic and queues lie in the 40 um
       vertical arm.
     - Floorplan check in CI.
   * - DR-13
     - A flow on one VC sends back-to-back packets through one output.
       The next packet is allocated a cycle after the tail frees the
       output VC, so the link idles one cycle in six, 112 Gb/s against
       134.
     - moderate
     - The next packet in the same input VC that leaves by the same port
       keeps the output VC past the tail, unless another input VC
       requested it in the previous cycle.
     - ``+test=workload`` (figure ``port_gbps``) with one VC per flow and
       a single streaming flow.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Firmware had no entry for a destination that a fault cut off. An
       entry naming a dead port made the head wait for ever while
       ``draining`` was clear, and blocked its VC.
     - serious
     - An entry of 0xFF marks the destination unreachable, and the packet
       is discarded and counted whether or not ``draining`` is set.
     - ``+test=fault_repair`` with 0xFF entries during a drain and
       outside one, DISCARDS checked.
   * - R2-2
     - A ``rst_n`` pulse of a few ``clk`` cycles ends before the ``pclk``
       side samples it. RESET_STATUS stays clear and an access waiting on
       the handshake never completes.
     - serious
     - The synchronised core reset is stretched to at least 32 ``clk``
       cycles, and the ``pclk`` side synchronises the stretched reset.
     - ``+test=resets`` with a one-cycle pulse during a waiting access,
       PSLVERR and RESET_STATUS bit 0 checked.
   * - R2-3
     - A core pauses in mid-packet. Its head already holds the destination
       router's local output, which is kept from head to tail, so every
       other packet to that core waits on the paused one.
     - serious
     - The NI sends a header only when the whole packet is in its queue.
     - ``+test=fill`` with a core that pauses in mid-packet while others
       send to the same destination.
   * - R2-4
     - A packet promoted at a dead link, or re-routed after a fault, can
       overtake an earlier packet of its flow that is still draining on
       the old set, although order was promised for every flow.
     - moderate
     - No hardware change. Order is not kept between two packets of a
       flow when a fault or an epoch change affects either, the reference
       model accepts both orders, and cores number packets where order
       matters.
     - ``+test=fault_repair`` with the reference model's order check, and
       the order property of the message model.

Protocol model findings
-----------------------

Each case is a counterexample of the model named, found with the rule as
first written. The model switch that restores the old rule is given in the
protocol models document, section Findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The receiving end of a link between quads sees the fault first and
       drops a head that the sending end sent before it saw the fault.
       The packet is neither delivered, aborted nor counted.
     - moderate
     - A head dropped at a dead input port is counted as a discard.
     - ``+test=fault_repair`` (dropped head, DISCARDS checked) and the
       message model.
   * - M-2
     - The receiving end closes a packet that has only its head across
       with an abort. The credits of the head and the abort return to a
       sender that has not seen the fault and spent one, so its counter
       passes the depth.
     - moderate
     - A dead input port returns no credits, and the abort takes no credit
       from the sender.
     - ``+test=fault_repair`` (abort credit, ``credit_out`` checked) and
       the message model.
   * - M-3
     - The sending end sees the fault first and reloads its counters to
       full. The receiver then frees a flit it held and returns its
       credit, so the counter passes the depth.
     - moderate
     - A dead output port ignores its credit inputs.
     - ``+test=fault_repair`` (credit on a dead output) and the message
       model.
   * - M-4
     - During a drain the head of an open packet is discarded at the
       receiving end and no flit of the old set is queued. Firmware reads
       two clean rounds before the receiving end sees the fault and queues
       an abort, and the clear of ``draining`` is refused.
     - moderate
     - An input VC that holds an open packet keeps its set busy until the
       tail or abort has arrived.
     - ``+test=fault_repair`` (open packet at a drain, STATUS bit 3
       checked) and the message model.
   * - M-5
     - A port dies in the cycle after a head is decoded to it. The
       registered request is granted, and the packet holds an output VC on
       a dead port whose credits were reloaded.
     - serious
     - VC allocation masks its requests with the current ``port_dead``,
       and the head is decoded again.
     - ``+test=fault_repair`` (stale VC request) and the pipeline model.
   * - M-6
     - A head wins switch allocation and its port dies before the crossbar
       cycle. Nothing is driven, the head cannot return to its head
       register, and the packet is never counted.
     - moderate
     - The head is dropped, the rest of its packet is discarded and one
       discard is counted.
     - ``+test=fault_repair`` (head between SA and ST, DISCARDS checked)
       and the pipeline model.
   * - M-7
     - A promoted packet takes a new-set VC on a port, and the old-set
       packet behind it in the same input VC routes to the same port. Under
       the keep rule it takes the new-set VC, enters the new set without a
       promotion and is looked up in the wrong table downstream.
     - serious
     - The output VC is kept past a tail only when the next packet decodes
       to the same port and the same set.
     - ``+test=fault_repair`` (keep across sets) and the pipeline model.
   * - M-8
     - Two packets in one old-set VC are both promoted to one port. The
       second keeps the output VC past the first one's tail and leaves
       with the old epoch, because the tag was set only in VC allocation.
     - serious
     - A promoted packet that keeps the output VC is tagged with the new
       epoch from its head.
     - ``+test=fault_repair`` (kept promoted packet, no idle cycle and the
       new epoch on head and tail) and the pipeline model.

Revision B review
-----------------

The ECO plan for revision B was reviewed in the same way, on the
requirements and the plan's first text alone. The plan was then changed as
the fixes below state, and the specification's and the floorplan
document's sections Revision B give the result. Runs quad-b-01 (on the
layout of quad-10), quad-b-02 to quad-b-04 (on quad-11), quad-b-05 to
quad-b-09 (on quad-12), quad-b-10 (on quad-13) and quad-b-11 (on
quad-14), of which quad-b-11 is the final build, are recorded in the run
record Revision B on revision A's routed quad.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - ``core_se_ej_ready`` had +119.0 ps in revision A and the longer
       wire costs about 200 ps, so it misses by about 81 ps. A second
       repeater makes the path slower by the plan's own delay model.
     - serious
     - One repeater for each net, and setup repair by resizing on the
       moved paths (hold buffers to plain buffers, larger port buffers and
       repeaters, SLVT twins, the capturing register last). From quad-b-08 on
       a net gets one or two repeaters 136 um apart, the spacing derived
       in the floorplan document, section Revision B.
     - Final checks of quad-b-01, +65.9 ps at SS on extracted wires, and
       of quad-b-11, +103.2 ps.
   * - B-2
     - ``core_se_inj_valid`` had +74.2 ps and stays about 80 ps short
       after the listed repeaters and Vt swaps.
     - serious
     - The AND gate that the placer had left at the old south pins is
       moved to the middle of its other connections, 41 um higher, and the
       path is repaired as in B-1.
     - quad-b-01 +14.4 ps. quad-b-02 missed by 15.9 ps, and quad-b-04,
       with the buffers left at the old pins spaced along the path and the
       moved nets kept on M4 to M7, gives +42.7 ps. quad-b-07 gave
       +19.2 ps on the final checks' extraction, +19.5 ps in sign-off and
       +8.8 ps in the flat timing with the four routers. The final build,
       quad-b-11, with the repeaters one derived spacing apart and the
       control nets at twice the spacing, gives +47.0 ps on the final
       checks' extraction (``make quad-b-checks``) and +40.8 ps in the
       flat timing (``make targets-b``).
   * - B-3
     - Resizing a hold buffer gains only the difference of the two cells'
       delays (8.6 to 53.4 ps), so data inputs at +156.6 ps in revision A
       end at -43.4 ps after the 200 ps of wire.
     - serious
     - The repair turns hold buffers into plain buffers on every missing
       path and also grows the port buffer and repeater, rounds repeated
       until no path improves.
     - quad-b-01, ``core_se_inj_data`` +19.1 ps or more at SS.
   * - B-4
     - A resized cell keeps its old wires, which end 54 nm from the new
       cell's pin, and a wider cell is shifted by the legaliser, so
       rerouting only the moved nets leaves opens.
     - serious
     - Every net of every resized or shifted cell is routed again (1,291
       nets in quad-b-01, 1,024 in quad-b-02).
     - Sign-off's routing check of quad-b-01 (0 opens, 0 shorts) and the
       final checks of both runs.
   * - B-5
     - Outputs slow down by about 200 ps, not 170 ps, which leaves
       ``core_se_inj_ready`` about +6 ps.
     - moderate
     - The plan gives the measured figures instead of the estimate.
     - quad-b-01, ``core_se_inj_ready`` +60.6 ps and ``core_se_ej_valid``
       +73.8 ps.
   * - B-6
     - The fast-corner figures use a smaller wire delay than the one set
       of layer values gives, and the hold argument leaves out the delay
       that the hold buffers lose.
     - moderate
     - Hold is measured on extracted wires at FF rather than argued.
     - quad-b-01, moved paths +83.7 ps or more at FF.
   * - B-7
     - The horizontal arm's use counts only the new nets (67.9 % with
       revision A's wire), and kept on their pin layer the M4 nets fill
       242 of 249 tracks.
     - moderate
     - The plan gives the layer split of the pins (228 on M4, 32 on M6)
       and revision A's wire, and the global route spreads the overflow.
     - Detailed routing of quad-b-01 and quad-b-02 with no violation.
   * - B-8
     - The ECO writes no abstract, Liberty or SPEF for revision B, whose
       pins differ from revision A's.
     - moderate
     - Fixed. ``make handoff`` writes revision B's GDS, abstract, Liberty
       at SS, TT and FF (one session a corner), netlist, SPEF and the SDC of
       each mode from revision B's routed database, beside revision A's, and
       fails on any view missing or empty.
     - ``make handoff`` at 998a6ca on router-14, quad-12 and quad-b-06,
       at 01d953a on quad-b-07, at 9d462fa on quad-b-09 and at b115a6d on
       quad-14 and quad-b-11: each
       ``PASS handoff: 36 files, listed in build/handoff/MANIFEST.txt``.
   * - B-9
     - Where the pins outside the arm's height get their port buffers and
       jogs is not stated, and the ring's free tracks are not given.
     - low
     - The floorplan document gives the pin stretch (the arm and 5 um of
       ring on each side), and the port buffers move to their pins. The
       ring's free tracks are not stated.
     - quad-b-01 placement and routing checks.
   * - B-10
     - Revision B's frozen table holds neither the macros' places nor the
       supply grid.
     - low
     - Fixed. The frozen table also holds the supply-only layers above the
       ECO's routing (V7, M8, V8 and M9). The ECO moves standard cells, so
       the placement cannot be frozen whole, and ``make eco-count`` holds
       each macro instance (four routers and eight queue memories) to its
       master, place and orientation in revision A instead.
     - Sign-off's frozen check on quad-b-05 (10 of 10 items, 0 changes on
       each layer) and ``make eco-count`` on quad-b-05 and on the final
       build, quad-b-11 (all 12 macro instances in place, 873 of 931
       instances added or moved, 2.81 %), with the turned macro of the
       count's bad input refused.

Bench findings
--------------

The testbench, run against the specifications after the RTL froze, found
the case below. Its fix is stated in the quad specification and the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - 24 back-to-back two-flit packets of one flow from s0 take 71 cycles
       for their 48 flits. The interface specification, section
       Allocation, promised no idle cycle behind a kept output VC, while
       the router microarchitecture, section VC allocation, looks the next
       head up only when the head in front leaves, which leaves one idle
       cycle behind each two-flit packet. Found by ``+test=stream`` with
       two-flit packets in place of three-flit ones.
     - minor
     - Both specifications are corrected to the design's behaviour: no
       idle cycle from three flits, 3n - 1 cycles for n two-flit packets.
       The RTL is frozen and is not changed, because the requirements ask
       for full rate only with packets of five or more flits, and the
       keep rule sits in VC allocation, one of the router's two tightest
       paths (router microarchitecture, section Size and timing).
     - ``+test=stream`` with two-flit packets from s0 and from core se,
       checked at exactly 3n - 1 cycles.
