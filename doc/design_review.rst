Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it. A second round reviewed the
decisions that settled what the plan left open. Every finding below is a
case that fails under the plan as it stood, and each was fixed in the plan
and in this specification. Bench runs are named by their ``+test``
argument.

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
     - ``+test=fill_heads``, which fills every VC of a port and checks
       that credits run out exactly at its depth.
   * - DR-8
     - Two heads reach a router in one cycle on ports that share no
       output. The second waits a cycle for the single lookup, five heads
       make the last wait four, and the hop figure had no definition.
     - moderate
     - Hop latency is defined from input port to the next input port,
       5 cycles at zero load. Each head served ahead at the lookup adds
       one cycle and counts as contention, oldest first and ties in port
       order.
     - ``+test=latency`` (figure ``hop_cycles``) and ``+test=fill_heads``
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
     - ``+test=random`` with cores that pause in mid-packet while others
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
