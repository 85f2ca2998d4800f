Verification
============

The quad is verified at its pins by one self-checking testbench, ``quad_tb``,
which takes the place of the eight neighbouring quads, the four cores, the
firmware on APB3 and the tile's fault inputs. A reference model, written
from the interface specification and not from the RTL, predicts what every
packet and every register access must give. The bench reads only the quad's
ports. The same source runs in Verilator, which the sign-off command uses,
and in the four-state simulator.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``model/quad_ref_pkg.sv``
     - Reference model: the wiring of routers, links and fault bits, the
       route tables and the route rule, the order of the shared lookup,
       the packet records and scoreboard, and the register map with its
       refusals.
   * - ``tb/quad_tb_pkg.sv``
     - The agents that stand for the neighbours and cores, and a class
       that holds the bench's state and every step that takes no time.
   * - ``tb/quad_tb.sv``
     - The quad as ``dut``, the clocks and resets, the sampling and
       driving of the ports in every cycle, the APB3 master, and the runs.

The state and checks live in classes, because Verilator copies a task or
function into every place that calls it and a class method only once.

.. list-table:: Agents
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - Behaviour and checks
   * - Link sender, one for each boundary link
     - A neighbour's output. Keeps a credit counter for each of the 2V
       VCs, reset to the quad's depths (22, 22, 21, 21, 21 and 21 at
       ``VCS_PER_SET`` = 3, 32 each at 2 and 64 each at 1), and sends at most one packet at a time on each VC, interleaving VCs
       flit by flit. Fails when a credit would take a counter past its
       depth, and when ``credit_out`` is unknown. Once every packet is
       accounted for, each live link must have all its credits back, also
       those of flits that a router dropped behind a dead output.
   * - Link receiver, one for each boundary link
     - A neighbour's input with buffers of the same depths. Fails on an
       overrun. Frees at most one flit a cycle and returns its credit in
       the next cycle, and can be held or slowed for backpressure. It
       reassembles the packets of each VC and checks framing, VC index,
       epoch and every data word.
   * - Core injector, one for each core
     - Offers words on ``inj_valid`` and holds each until it is taken. Can
       leave gaps between words and pause in mid-packet.
   * - Core ejector, one for each core
     - Drives ``ej_ready`` with backpressure and fails when the quad
       withdraws or changes a word that was offered and not taken.
   * - APB3 master
     - One process on ``pclk``. Fails when PREADY is unknown, does not
       come by the 16th access-phase cycle, or comes after a wait on a ``pclk``
       register, an unmapped address or a write to a read-only register,
       and when PSLVERR or PRDATA is not 0 without PREADY.

The outputs are sampled at every rising edge of ``clk`` and the inputs for
the next cycle change at the falling edge. Gated clocks inside the quad then
never see an input change at the edge on which they sample it. The ``clk``
period comes from ``+period_ns`` (0.952 ns when absent) and ``pclk`` runs at
10 ns, started off the ``clk`` grid. Cycle numbers in messages count rising
edges of ``clk``.

The neighbours and cores are reset with the quad's core domain, as the
integration notes require. The bench checks that every ``credit_out``,
``flit_out_valid``, ``inj_ready`` and ``ej_valid`` is 0 from the fourth edge
after ``rst_n`` is first sampled low to the last edge of the stretched
reset, and its own agents send from the first cycle after it. While the
APB3 domain is in reset, PREADY, PSLVERR and PRDATA must be 0. A fault is
taken to reach ``port_dead`` within 4 cycles, and flits on a boundary link in
those cycles are treated as lost, as the interface specification allows.

The router's own assertions (queue overruns, one owner for each output VC,
the discard count and the lookup's waiting head) are checked from the first
clock edge after ``rst_n`` has been seen low at that router. Before it the
registers hold their power-up state, and from an all-ones start the quad's
reset reaches the routers only after the synchroniser and the stretch, so
the quad's gate-level runs and the router smoke testbench failed on that
state. Synthesis does not read the assertions, and the synthesized router
netlist is unchanged by them. With the change, sign-off's gate-level check of
the quad passed all 20 runs (ten on each netlist, from three random starts
and all ones), and the smoke testbench passed with seeds 1, 2, 3 and 5.

``make bench-sim`` builds the bench once and runs every run that the design
description lists, and prints each run's verdict, time and figures. The
four-state runs have a target of their own in the same make include, which
is kept with the tools. ``make bench-sizes`` builds and runs the bench at the
other sizes (section Other sizes).

Reference model
---------------

Routing
~~~~~~~

The model walks a head through the routers with the entries of its epoch.
An entry of 0xFF discards the packet and 0x00 sends it to the local port. In
the up phase the head takes the first live port of the down mask and turns
down, or else the first live port of the up mask. In the down phase it takes
the first live port of the down mask. A port is dead when its
``link_fault`` bit has been raised. With no live port the head is promoted
when ``draining`` is set and its epoch is not E (looked up again in T[E],
phase up), is discarded when ``draining`` is set otherwise, and waits when
``draining`` is clear. The result names the sink, the phase bit and epoch
that the head carries there, the routers crossed and any promotion.

The shared lookup serves one head a cycle, a head from the local port first,
then the oldest, and heads of one age in the port order ``xo yo xi yi lc``. The model gives each head its wait
from the arrival cycles of the heads at one router, and a hop is 5 cycles
plus that wait.

Packets
~~~~~~~

Every packet is numbered. The header carries the destination and length in
the fields of the specification, and bits 127 to 17 carry the packet's number
and source. Each payload word carries the number and the word's index, and
its top bit is set, so a padding word of zeros is always told apart from
data. A packet's expected outcome is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Outcome
     - Check
   * - Delivered
     - At the predicted sink, header equal except bit 10, bit 10 equal to
       the predicted phase, every word equal, length + 1 words. On a
       boundary link every flit carries the packet's VC index and the
       predicted epoch.
   * - Aborted
     - On a boundary link an abort flit ends the packet. At a core the
       words received come first and zero words follow up to length + 1.
       ABORTS must equal the packets padded at the cores.
   * - Discarded
     - The packet is never seen. When a phase settles, DISCARDS must equal
       the number of packets that vanished.
   * - Lost on a dying link
     - The head left on a boundary link within 4 cycles of its fault.

Where a fault or an advance makes the outcome depend on timing, the record
lists every sink that the old and new routes allow and whether an abort or a
discard is possible. A packet routed over a dead link may always be
discarded, because a head granted in the cycle before its port dies is
dropped and counted.

Packets of one source and one destination must arrive in the order in which
they were injected. The check is waived between two packets when either was
routed over a link that died, was promoted, was in flight or still in a
core's interface across an advance, or came from a link that died.

Registers
~~~~~~~~~

The model keeps E, ``draining``, ``route_enable``, the fault bits, the
reset-seen bit and every table word that was written. It predicts PSLVERR
for each refusal of the interface specification, checks every field it
knows and that a refused read returns 0, and applies an accepted write. The
sticky and live occupancy bits of STATUS are checked where a run knows the
state of the sets.

Destinations and tables
-----------------------

Sink s (0 to 7 the links n0 to w1, 8 to 11 the cores nw to se) has
destination s + 16v for variant v. Variant 0 goes up until the sink's router
and variant 1 turns down at the first router. Every other router lists each
inner port of a shortest live path, xi first. Destination 14 is unreachable
(0xFF), 15 is the u-turn destination of the fault runs, and 12 and 13 are
set by the run that uses them. A run writes only the table words that its
traffic uses, because each APB3 access to the ``clk`` domain takes about 6
``pclk`` cycles, about 60 ``clk`` cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - A permutation that loads all eight boundary links, the four core
       ports and each direction of every inner link with one flow of
       packets of 5 to 12 flits at one flit a cycle. Each flow uses one
       VC. 400 cycles of warm-up and a window of 2,000 cycles.
     - Every packet's data and order. Prints ``FIGURE port_gbps``, the
       lowest port's rate in the window at the bench's period, and does
       not fail on it.
   * - ``latency``
     - Single packets at zero load through one router, across each inner
       link in both directions and across both diagonals, and from and to
       each core. Then two-flit packets whose tail the sender holds until
       the head has left the quad, from e1 to w1 in set 1 on VC index 0
       (across sw's xi input) and in set 0, from w0 to n0 and from n1 to
       s0.
     - Boundary to boundary exactly 5 cycles for each router crossed, and
       for a paused tail exactly 2 cycles for each router crossed.
       Prints ``FIGURE hop_cycles``, the largest latency per router. Core
       latencies are printed only.
   * - ``heads``
     - Four heads reaching every router in one cycle on its four mesh
       ports, and at one router a head a cycle younger than three others.
       Then a 64-flit packet from w0 and an 8-flit packet from core nw,
       started 12 cycles later, that both leave nw on yi, and a 64-flit
       packet to n0 and a 40-flit u-turn to w0 on two VCs of w0, held at
       both outputs for 100 cycles and freed together.
     - Each hop is 5 cycles plus the model's wait at the lookup (DR-8).
       The shorter packet of each pair ends first, because the switch
       allocator is round-robin at its inputs and outputs.
   * - ``stream``
     - 20 back-to-back packets of one flow on one VC, from two boundary
       links and from two cores, each flow alone. Then two-flit packets
       from e0 and n1 that enter nw on xi and alternate between n0 and w0
       behind held outputs, one of the two destinations above 512, beside
       three-flit packets from w0 and n0 to w1. Eight back-to-back
       four-flit packets from s1 to n1 in set 1 on VC index 1, which enter
       ne on yi. 24 back-to-back two-flit and then 24 three-flit packets
       from s0 to n0 on VC index 1, which enter nw on yi, and 24 two-flit
       packets from core se to w1.
     - 100 flits leave in 100 cycles, the 32 flits of four-flit packets
       from s1 in 32 cycles and the 72 flits of three-flit packets in 72
       cycles, with no idle cycle (DR-13). The 48 flits of two-flit
       packets leave in exactly 71 cycles, one idle cycle between packets
       (V-1). Every queued packet reaches its own sink.
   * - ``random``
     - Random traffic from every source to every sink, both variants,
       unreachable destinations, lengths 2 to 24, random source rates,
       receiver and ejection backpressure with holds. Then packets of one
       flow and two more to one core at a quarter of its ejection rate,
       and a self-addressed packet at every core.
     - Data, order, discards (DR-1, DR-9).
   * - ``fault_repair``
     - Unreachable entries with ``draining`` clear and set. A packet
       stalled across the nw-ne link with another behind it, and a core
       packet across the same link, when the link dies (DR-10). Heads
       waiting for the dead link, two repairs with status rounds, T[!E]
       writes, advance, drain and clear, a u-turn promotion, two promoted
       packets followed by an old-set packet, a two-flit packet with only
       its head across s1 during a drain, two-flit packets behind held
       outputs from e1, s0, n1 and core sw, a fault under full load with a
       core packet that waits for the dead link behind another one and is
       promoted at the advance, and a neighbour that goes on sending and
       frees held flits after its link died. A second long s0 packet, on
       VC index 1 toward a held e1, stalled across the sw-se link beside
       the first when the link dies. A set 0 packet on VC index 2
       that reaches se on xi during the drain and needs the dead s1, 40
       two-flit packets from e1 on one VC that alternate between n1 and a
       u-turn behind both held outputs, and a core nw packet behind
       another that waits for the dead nw-ne link until the second
       advance.
     - Rerouting, aborts and padding, the second promoted packet with no
       idle cycle and the new epoch, the old-set packet on the old set,
       STATUS bit 3 and a refused clear while the open packet lasts,
       ABORTS, DISCARDS and ``credit_out`` 0 on dead links (DR-2, DR-9,
       DR-10, R2-1, R2-4, M-1 to M-4, M-7, M-8). The set 0 packet is
       promoted at se onto e1, and the core nw packet, looked up again
       from its stored header at the advance, onto w0.
   * - ``fault_timing``
     - A head bound for n0 with xi as its second port at nw, and the n0
       link killed 2 cycles before to 3 cycles after the head reaches the
       pins, with a core reset between rounds. Then w0 killed under an
       open packet from n0 with another packet behind it, and the nw-sw
       link killed while a packet from n0 holds its output VC past the
       tail in front without credits.
     - The head is rerouted, dropped and counted, or lost on the dying
       link, and DISCARDS agrees (M-5, M-6). The packet behind the cut one
       reaches core nw, and the held one is decoded again onto xi and
       reaches n1.
   * - ``apb``
     - Every register, unmapped addresses, writes to read-only registers,
       both tables before ``route_enable``, T[E] after it, table reads
       and a write beside full traffic, an advance with a set 0 packet
       held, the refusals during the drain, counters and sticky bits.
     - Every PSLVERR, read value and table word against the model (DR-4).
   * - ``resets``
     - ``rst_n`` alone with cores in mid-packet at injection and ejection,
       ``presetn`` alone beside traffic with an access abandoned, ``rst_n``
       after zero, one and two repairs, pulses of one and five cycles
       during a waiting table access, and a fault input held through a
       reset.
     - Quiet ports in reset, a flit taken in the first cycle after it, no
       injection before ``route_enable``, an access in the first cycle
       after each reset, PSLVERR and RESET_STATUS, T0 written although it
       is T[E], FAULTS set again (DR-3, DR-6, R2-2).
   * - ``fill``
     - Long packets on every VC of n0 toward a w0 that returns no
       credits, enough of them to fill w0 and the queue at nw. Then 96
       two-word packets from core nw toward a held w0, more than its
       injection queue, its local input and w0 hold together, then a core
       that pauses in mid-packet while three others send to the same core.
     - w0 receives exactly its depth on each VC, n0 holds exactly its
       depth and its credits stay at 0 (DR-7). Core nw is stopped while
       w0 is held, and every packet arrives whole. The paused packet does
       not start before its last word, and the others arrive meanwhile
       (R2-3).
   * - ``power_on``
     - Both resets low from time 0, ``rst_n`` released after 40 cycles and
       ``presetn`` at the first falling edge of ``pclk`` at least 200
       ``clk`` cycles later. Nothing else is driven.
     - Quiet ports in both resets. The first access after the APB3 reset,
       a read of RESET_STATUS, returns exactly 0x00000001 with no wait
       (core reset seen, core domain running).

Results
-------

On the RTL and bench of 47fbcb8 every run passes in Verilator and in the
four-state simulator. The times are wall-clock seconds on the project
machine while other jobs ran (a load average of about 11 on 15 cores, and
the four-state runs beside four sign-off jobs). Verilator's build of the
bench takes about 4 minutes at four jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator
     - Four-state
     - Figure
   * - ``workload``
     - 3,654
     - 5.4 s
     - 19.0 s
     - ``port_gbps`` 126.4
   * - ``latency``
     - 1,669
     - 1.7 s
     - 2.9 s
     - ``hop_cycles`` 5
   * - ``heads``
     - 1,091
     - 1.6 s
     - 1.8 s
     -
   * - ``stream``
     - 1,627
     - 1.6 s
     - 3.8 s
     -
   * - ``random``
     - 5,303
     - 5.6 s
     - 19.0 s
     -
   * - ``fault_repair``
     - 8,245
     - 7.6 s
     - 16.2 s
     -
   * - ``fault_timing``
     - 3,896
     - 3.2 s
     - 4.2 s
     -
   * - ``apb``
     - 6,753
     - 8.4 s
     - 26.8 s
     -
   * - ``resets``
     - 8,650
     - 10.8 s
     - 19.4 s
     -
   * - ``fill``
     - 2,068
     - 3.3 s
     - 8.3 s
     -

The quad simulates at about 1,000 to 1,300 cycles a second in Verilator,
whether idle or busy, so the runs are budgeted in cycles. The ten runs take
42,357 cycles at 47fbcb8, 599 more than at 289af45 for the cases that the
mutants asked for, after the boot was shortened by 30 cycles in every run
and the random traffic by one step of 250 cycles. Commit d4562d9 restores
the boot and the 120-cycle hold of the new ``stream`` case, because router
mutant 25 survived their shorter forms, which adds about 340 cycles and
was not timed. The Verilator time of the runs at 47fbcb8 was 49.2 s in
the measurement above, against the 40 s that all runs may take
together, and has varied by a fifth between measurements as the machine's
load changed. Most of the time goes to the routers'
combinational allocation logic and to the triggers of the gated clocks.
The sign-off command's own bench check of the seven runs then listed in
the design description took 36.0 s of run time at f84ea26, with the
machine loaded.

The RTL with the local heads first at the lookup (95e8089) was run with
the bench and reference model of baffc00, which has the new lookup order,
by ``make bench-sim`` in Verilator. Every run passed, and the ten runs took 47.3 s
with the machine loaded, against the 40 s that all runs may take together.
The four-state runs were not repeated on this RTL until e347864, with the
router assertions held until a reset and the checks added for the
mutants. There the four-state target passed all ten runs in 114 s (workload
18.3 s, ``apb`` 22.9 s, ``random`` 17.9 s, ``fault_repair`` 16.4 s), with
the figures of the Verilator runs (``port_gbps`` 134.3, ``hop_cycles`` 5).

In that run the ``workload`` run gave the following rates, and its lowest
port, n0, 134.3 Gb/s. Before the lookup order changed, the flows that enter
at a core ran at about 94% of a flit a cycle (126.4 Gb/s at w0), because a
local head that waited at the lookup left an idle cycle on its output.

.. list-table::
   :header-rows: 1

   * - Port
     - Flow into it
     - Flits in 2,000 cycles
     - Gb/s
   * - n0, n1, s0, s1
     - from a boundary link, two routers
     - 1,998 to 2,000
     - 134.3 to 134.5
   * - e0, e1, w0, w1
     - from a core, two routers
     - 1,999 to 2,000
     - 134.4 to 134.5
   * - cores
     - from a boundary link, one router
     - 1,999 to 2,000
     - 134.4 to 134.5

Back-to-back two-flit packets
-----------------------------

The interface specification, section Allocation, first promised that a
packet behind another in the same input VC follows the tail with no idle
cycle whenever its flits and credits are there. The ``stream`` run with 24
two-flit packets from s0 in place of three-flit ones failed on the RTL
against that text::

    +test=stream,+stream_flits=2: FAIL, stream: 24 packets of 2 flits from s0 to destination 16 took 71 cycles, expected 48 with no idle cycle

The run stood as a listed miss until both specifications were corrected to
the frozen RTL's behaviour (design review, case V-1). Single flows from s0
to n0 of 1, 2, 3, 4, 8 and 24 packets then gave these figures, from the
first head to the last tail at n0.

.. list-table::
   :header-rows: 1

   * - Flits in a packet
     - Cycles for 1, 2, 3, 4, 8 and 24 packets
     - Idle cycles between packets
   * - 2
     - 2, 5, 8, 11, 23, 71
     - 1
   * - 3
     - 3, 6, 9, 12, 24, 72
     - 0
   * - 4
     - 4, 8, 12, 16, 32, 96
     - 0

24 two-flit packets also took 71 cycles from e1 to w0, w0 to n0, n1 to s0
and e1 to w1, from cores nw and se, and from w0 to core nw, over one to
three routers. Eight three-flit packets from e1 to w0 and from n1 to s0,
and 24 from core se to w1, left no idle cycle. ``stream`` checks the s0
and core se flows of two-flit packets at exactly 3n - 1 cycles. With
``+two_flit_offset=1``, which adds one cycle to that expectation, the run
failed::

    stream: 24 packets of 2 flits from s0 to destination 16 took 71 cycles, expected 72 with one idle cycle between packets

Other sizes
-----------

The requirements accept 1 to 3 VCs in each epoch set, and the quad is built
at 3 (quad specification, section Sizing). ``make bench-sizes`` builds the
bench at ``VCS_PER_SET`` = 1 and 2, each in its own folder under ``build/``
from a copy of the design's package in which only that line differs, runs
the runs below at each size and prints a verdict for each size. It fails if
any run fails, and a size whose build fails is reported as failed. The
bench and the reference model take the number of VCs, each packet's VC
index (its destination modulo V) and the queue depths of the interface
specification, section Credits, from the parameter, so every sender's
counters start at 32 at 2 and at 64 at 1 and every receiver checks for an
overrun at that depth. CI runs the target after the router's
sign-off subset, in the same lane.

.. list-table:: Runs at 1 and 2
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Reason
   * - ``workload``, ``random``
     - Run. Every router sends packets out of both of its mesh ports, and
       the scoreboard checks every one of them.
   * - ``latency``, ``stream``
     - Run. The hop latency, the paused tails and the back-to-back flows do
       not depend on the size.
   * - ``fill``
     - Run. The 64-flit packets on each VC of n0 number
       (2 x depth + 63) / 64, so that w0 and the queue at nw fill at every
       size. The packets from core nw exceed the injection queue, the
       local input and w0's depth by 18 at every size, which gives 96 at
       3, 101 at 2 and 117 at 1.
   * - ``heads``, ``fault_repair``
     - Left out. Their cases put packets on VC index 1 or 2, or on two
       indices that must differ, and at 1 and 2 those packets share a VC.
   * - ``fault_timing``, ``resets``
     - Run at 2 only. At 1 a packet that they hold open at a receiver fits
       whole into its 64 credits (a 41-flit packet at w0 in
       ``fault_timing``, a 64-flit packet at n1 in ``resets``).
   * - ``apb``, ``power_on``
     - Left out. Their traffic does not depend on the size.

Every run failed at both sizes on the RTL before its counters were sized
from the queue depths, and ``power_on`` failed before the APB3 reset set
RESET_STATUS bit 0. The failing lines are in the run record Counter widths
and reset status. ``heads`` and ``fault_repair``, tried at both sizes, stop
on their VC choices, ``heads`` with "heads: no destination of the sink on
the VC index" and ``fault_repair`` with "packet 6 (core nw to destination 9,
64 flits) not delivered within 1000 cycles", which shares the stalled
packet's VC and so waits behind it for the dead link.

.. list-table:: ``make bench-sizes BENCH_JOBS=2`` on 3f7d2bd
   :header-rows: 1

   * - Run
     - Cycles at 1
     - Cycles at 2
     - Figures at both
   * - ``workload``
     - 3,560
     - 3,560
     - ``port_gbps`` 134.3
   * - ``latency``
     - 1,952
     - 1,952
     - ``hop_cycles`` 5
   * - ``stream``
     - 3,266
     - 3,255
     -
   * - ``random``
     - 4,789
     - 4,841
     -
   * - ``fill``
     - 2,635
     - 2,635
     -
   * - ``fault_timing``
     -
     - 3,759
     -
   * - ``resets``
     -
     - 8,808
     -
   * - Run time
     - 9.7 s
     - 18.3 s
     -

The whole target took 5 min 51 s, almost all of it the two builds at two
jobs with the machine loaded.

Reset status after power-on
---------------------------

After power-on both domains are reset, so RESET_STATUS bit 0 must read 1
until firmware clears it, whichever reset pin is released first
(interface specification, section Register map). The other runs release
``presetn`` before ``rst_n``. ``power_on`` releases ``presetn`` about 200
``clk`` cycles after ``rst_n``, long after the stretched core reset has
reached the ``pclk`` side, and reads RESET_STATUS once, which must return
exactly 0x00000001 with no wait. ``resets`` expects bit 0 to read 1 after
``presetn`` alone as well. On 3f7d2bd all eleven runs pass (46,988 cycles,
38.4 s in ``make bench-sim`` at two build jobs with the machine loaded), and
sign-off's ``--only design,bench`` at two jobs passed with 29.1 s of
simulation for the eleven runs against the 40 s allowed.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and counts those that make
some run fail or hang, and it measures line and branch coverage over all
runs. At the router level the router is mutated where it stands in the
quad, in all four instances, and the same ten runs are used. The figures
below come from ``signoff run signoff/NAME.toml --only mutants`` and
``--only coverage`` on commit 47fbcb8.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines
     - Branches
   * - router
     - 25 of 30
     - 17 of 20
     - 100.0 % (560 of 560)
     - 100.0 % (201 of 201)
   * - quad
     - 27 of 30
     - 17 of 20
     - 99.8 % (944 of 946)
     - 98.9 % (358 of 362)
   * - required
     - 26 of 30
     - 14 of 20
     - 90 %
     - 90 %

The router fell one mutant short of its bar over all modules at 47fbcb8,
and the quad met both bars.

With the local heads first at the lookup (RTL 95e8089) the router's draw
caught 24 of 30 over all modules and 17 of 20 in control logic with the
bench of 7c22709, and the survivors were 6, 7, 17, 19, 20 and 22. Three
checks were then added from the specification, each seen to fail on its
mutant:

* ``heads`` sends two heads to nw in one cycle and three in the next, so
  that the xi head on VC index 1 is the only one left waiting, and checks
  every head's latency against the reference model's oldest-first order.
  Mutant 20 made a head take 19 cycles against 18.
* ``heads`` sends two nine-flit packets from each of w0, n0, e0, s0 and
  core nw, all on VC index 2 towards n0, while n0's receiver is held for
  60 cycles, so that each input VC owns the output VC in turn. Mutant 17
  put a head inside another packet on n0's VC 2.
* ``fault_repair`` holds w0's set 1 output VC of index 2 with a stalled
  packet from n0 during a drain, behind which a promoted set 0 packet and
  a set 1 packet from w0 both turn back onto w0. Mutant 7 interleaved them
  on VC 5.

With these, at e347864, the router's draw caught 28 of 30 and 18 of 20,
and the quad's 26 of 30 and 17 of 20 (runs of ``--only mutants``).
Mutant 19 was caught as well, in the fault under full load of
``fault_repair``, whose timing the added case moved, so it is not
equivalent as first thought. The router's lines and branches stayed at
100 % (587 of 587 and 229 of 229). The router's survivors are 6 and 22.

The last whole runs of both levels, with the bench of e347864, which is
unchanged up to 324d449, caught 28 of 30 and 18 of 20 at the router level,
and 26 of 30 and 17 of 20 at the quad level. Their survivors were router 6
and 22 of the draw over all modules and 101 and 104 of the control draw, and
quad 2, 7, 13 and 24 and quad 93, 97 and 106. Each was read against the RTL.
Where the mutant changes what the ports show under inputs that the
specifications allow, a case was added. It was run on the RTL, where it
passed, and on a copy of the RTL that holds each mutant written by hand,
switched on by a plusargument in its own instance only, where it failed. The
messages below are those of sign-off's run of the mutants with the final
bench, and the hand-mutated copy failed the same check. The others are
argued in the table with the input rule that the argument needs, or are left
open. Router 0, 7, 20, 23 and 25 and quad 94 of earlier draws keep their
numbers and are caught. The earlier control draws' numbers router 98, 100,
103 and 109 name other mutants now. The check that every live link has its
credits back was seen to fail on router mutant 102 of the draw of 289af45 in
``fault_timing``, where w0 had 17 of 22 credits of VC 0 back.

The draws are made from the RTL's text, so they changed when the counters
were sized from the queue depths (b943bc1). In the draws of that RTL the
router's survivor 6 is numbered 9 and the quad's 106 is numbered 105. Quad
24 inverted a bit of a five-bit literal that is now a derived width, so it
is no longer drawn, and quad 109 is new. The table keeps the numbers of the
current draws and names the earlier ones. In the whole runs on the mended
RTL with the bench of d2c78e9, the quad's and revision B's draws caught 30
of 30 and 19 of 20, with mutant 105 surviving, and the router's draw, run
with the bench of fd7a9ad, 29 of 30 and 20 of 20, with mutant 9 surviving
(run records Quad sign-off run, Revision B sign-off run and Router
sign-off runs).

.. list-table:: Survivors of the current draws
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Handling
   * - router 9 (6 before b943bc1)
     - The clock of the framing register of entry 64 of a yo input (the
       last entry of queue 2) is inverted, so the entry is written half a
       cycle early.
     - Equivalent under the credit rule of the interface specification,
       section Credits. The early value is read only when the queue reads
       and writes entry 64 in one cycle. Its read and write pointers are
       then equal with entries queued, so all 21 entries of the queue are
       in the memories and a 22nd flit arrives, one more than the
       sender's credits allow.
   * - router 22
     - Bit 0 of the header of a local set 1 head of VC index 0 is
       inverted where the head moves from the route queue into its slot.
     - The stored header is read only when the slot is looked up from
       it, which is when the refill loses the lookup to a table access or
       a waiting local head, or when a head that waits for a dead port is
       looked up again at an advance. The core sw packet to destination 9
       in ``fault_repair`` is looked up again, as destination 8, whose
       T1 entry at sw sends it on to nw. Core ne is unreachable from nw as from sw, so
       the packet was still discarded and DISCARDS agreed. The case added
       at nw uses destination 18, whose neighbour 19 in the table word is
       unreachable. The mutant failed ``fault_repair`` with "packet 220
       (core nw to destination 18, 2 flits) was never delivered
       (expected at w0)".
   * - router 101
     - A promoted head on xi set 0 VC index 2 finds its new entry
       unreachable unless it is local.
     - Caught by the set 0 packet to destination 26 from w1 that is
       promoted at se during the drain of ``fault_repair``: "packet 29
       (w1 to destination 26, 5 flits) not delivered within 300 cycles".
   * - router 104, quad 97
     - An arbiter of the switch allocator keeps a fixed order instead of
       round-robin: router 104 at the yi output, quad 97 among the VCs of
       nw's xo input.
     - The allocators are round-robin (interface specification, section
       Allocation), so with two requesters that ask in every cycle the
       later, shorter packet ends first. Router 104 failed ``heads`` with
       "packet 45 (core nw to destination 39, 8 flits) waited for the end
       of packet 44 (w0 to destination 4, 64 flits) on yi of nw", and
       quad 97 with "packet 47 (w0 to destination 38, 40 flits) waited
       for the end of packet 46 (w0 to destination 0, 64 flits) at the w0
       input of nw". On the RTL the short packets ended 34 and 23 cycles
       before the long ones.
   * - router 19
     - The output VC of yo set 1 VC index 1 (VC 10 of the router, as read
       from the mutated netlist) is never given to the sink, so the rest
       of a packet whose output link dies after its head crossed stays
       queued.
     - Caught at e347864 only through the random traffic of the fault
       under full load in ``fault_repair``. The cases above moved its
       timing, and the first run of the router's mutants with them left
       19 as a survivor. A second long s0 packet on VC index 1, stalled
       across the sw-se link beside the first when it dies, now triggers
       it in every run. The mutant failed ``fault_repair`` with "traffic
       did not drain within 4000 cycles, 54 packets outstanding".
   * - quad 2
     - Flits of set 1 VC index 0 on sw's xi input never bypass the
       memories.
     - A flit that reaches the queue empty takes the memory path, two
       cycles longer. A head's hop stays at 5 cycles, because the lookup
       and allocation take longer, but a body or tail flit that finds its
       queue empty leaves two cycles later. The interface specification,
       section Latency, now gives that flit's latency as 2 cycles for each
       router, and ``latency`` holds the tail of a two-flit packet from e1
       to w1 in set 1 on VC index 0 until its head has left. The
       hand-mutated copy failed ``latency`` with "latency: paused tail
       from e1 to w1 in set 1 on VC index 0 took 6 cycles over 2 routers,
       expected 4", and passed the other nine runs. Sign-off's mutants
       check in the quad's whole run at 9c85dff caught the mutant in
       ``latency`` with the same message.
   * - quad 7
     - Entry 6 of the route queue of se's e1 input, set 1 VC index 1, is
       written at every push.
     - The entry then holds the newest head when it is read. In the
       earlier case the newest head went to the same output port of se,
       or reached n1 by a detour, so nothing differed. The added case
       alternates between n1 (yi at se) and a u-turn onto e1, and the
       mutant failed ``fault_repair`` with "e1: packet 178 (e1 to
       destination 1, 2 flits) expected at n1".
   * - quad 13
     - The clock gate of packet record 61 of nw's injection queue is never
       enabled.
     - The record is written only at the 62nd packet since a core reset
       that completes while an earlier one waits. The added case in
       ``fill`` writes 96 packets behind a held w0. Sign-off's run, which
       starts the unwritten record at random, failed with "packet 74
       (core nw to destination 12, 2 flits) was never delivered (expected
       at w0)", and the hand-mutated copy, which starts it at zero, with
       "w0: packet 74 (core nw to destination 12, 2 flits) body where the
       tail belongs".
   * - quad 24, drawn before b943bc1
     - The room for an abort in a 21-entry queue of ne's xi input is
       raised from 20 to 22 entries.
     - Under the credit rule only the cycle in which an abort enters a
       queue changes. A queue's memories hold at most 20 flits, with the
       21st in the head register, because a popped queue reads first. At
       20 the mutant writes the abort at once into the last entry instead
       of after the next read. Either way it follows the same flits, and
       another VC's abort waits at most one cycle, whose timing the
       specifications leave free.
   * - quad 93
     - A refilled head of nw's yi input, set 0 VC index 1, is looked up
       again after its lookup.
     - Caught by the three-flit packets from s0 in ``stream``: "stream: 24
       packets of 3 flits from s0 to destination 16 took 118 cycles,
       expected 72 with no idle cycle".
   * - quad 105 (106 before b943bc1)
     - The output VC of set 1 VC index 0 of sw's yi input is released at
       a tail while the next head of that VC waits at the lookup, instead
       of being held.
     - Only timing changes, and only under contention. The next head gets
       the same output VC through VC allocation, a cycle or more later.
       The head waits at the lookup only behind other heads, which the
       quad specification, section Hop latency, counts as contention.
   * - quad 109
     - The output VC of set 1 VC index 1 of ne's yi input is never kept
       past a tail, so the next packet of that input VC waits for VC
       allocation.
     - The interface specification, section Allocation, keeps the output
       VC for the next packet of a flow, and n packets of three or more
       flits take exactly n times their length. The mutant leaves two
       idle cycles between packets. The draw names the term but not its
       bit, which was read from the quad's mutated netlist as VC 22 of ne
       (yi, set 1, VC index 1). The flows of ``stream`` crossed ne only
       from n1 to core ne, on VC 9, so ``stream`` now also sends eight
       four-flit packets from s1 to n1 in set 1, which enter ne on yi.
       On 5d222b2 with that flow, a copy of the RTL with the mutant
       written by hand in ne alone failed ``stream`` with "stream: 8
       packets of 4 flits from s1 in set 1 to destination 1 took 46
       cycles, expected 32 with no idle cycle" and passed the other ten
       runs. The term inverted for all 30 VCs of ne already failed the n1
       flow, with 138 cycles against 100. The flow and its two table
       words add 179 cycles to ``stream`` (3,318 to 3,497), and
       ``make bench-sim`` passed all eleven runs on the RTL in 36.6 s with
       the machine loaded (a load average of about 15 on 15 cores).
       Sign-off's ``--only design,bench`` at two jobs passed with 22.1 s
       of simulation against the 40 s allowed.

With the added cases, on 324d449 with the survivors' cases in the bench,
the router's draw catches 29 of 30 over all modules and 20 of 20 in control
logic, with mutant 6 surviving, and the quad's draw 28 of 30 and 19 of 20,
with mutants 2, 24 and 106 surviving (runs of ``--only mutants``, 370 s and
1,164 s). With the paused tails of ``latency`` and the two-flit streams of
``stream`` (bench of 9c85dff), the whole runs with ``--record`` caught
29 of 30 and 20 of 20 at the router level, with mutant 6 surviving, and
29 of 30 and 19 of 20 at the quad level, with mutants 24 and 106
surviving. Quad mutant 18 is set aside by
the command's rule for a RAM address bit, in this run as in the last whole
runs. A first run of both levels without the second stalled s0 packet gave
the same quad figures, and 28 of 30 at the router level with mutant 19
surviving.

The lines and branches that no run reaches are these, and none of them can
be reached in the time that the runs may take.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``quad_apb.sv`` line 283, the arm that stays in ``WAIT_IDLE``
     - The request synchroniser is cleared by the same reset as the state,
       so the synchronised request is 0 in the first cycle after the reset
       and the state always moves on.
   * - ``quad_epoch.sv`` line 36, the saturated sum
     - ABORTS and DISCARDS saturate at 65,535 events between reads, far
       more packets than the runs can send.
   * - ``quad_epoch.sv`` lines 129 and 139, the ``default`` items
     - The register side answers unmapped addresses and writes to
       read-only registers itself, so only the six mapped indices and
       writes to CONTROL and ADVANCE reach the core side.

What is not checked
-------------------

* The scan ports, which carry no function in ``func``.
* State inside the quad, such as credit counters, ``set_busy`` of one router
  and the held output VC, which the bench cannot read. Their effects are
  checked at the pins, for example through STATUS and through no idle
  cycle between packets.
* The exact outcome of a packet in flight when a link dies or an advance
  takes effect, which depends on cycles that the pins do not show. Such a
  packet must take one of the outcomes its record allows, and the counts
  must agree.
* Order between two packets of a flow when a fault or an epoch change
  affects either, which the specification leaves free.
* The latency of the network interfaces, which the specification does not
  state. It is printed by the ``latency`` run.
* A fifth head at the lookup from the local port, whose arrival at the
  router is not visible at the pins.
* The delay of one lookup by a table access outside a drain, which is a
  single cycle that the pins do not show.
* At ``VCS_PER_SET`` = 1 and 2, the cases of the runs that are left out at
  those sizes (section Other sizes).
* A second random seed and a second workload permutation, which did not fit
  the 40 s that all runs may take together.

Listed misses
-------------

* The bench's time, measured against the 40 s that all runs may take
  together, is met in the whole runs with the bench of ef638c9: the ten
  runs took 30.4 s of simulation in the router's bench check and 23.8 s in
  the quad's, both run at 15 jobs on the replaced build machine (run
  records Router sign-off runs and Quad sign-off run). Before that it was a
  listed miss. With the checks added at e347864, sign-off's bench check at
  the router level gave 52 s for the ten runs, and ``make bench-sim`` 56.5 s, with the
  machine loaded (a load average of about 11 on 15 cores). Most of the time
  in ``apb``, ``resets`` and ``fault_repair`` goes on APB3 accesses of about
  60 ``clk`` cycles each. The runs were not shortened, since each cut needs
  another draw of both levels' mutants.

  The cases added for the survivors of the current draws lengthen the runs
  by 1,639 cycles, 3.7 %. They were timed on 324d449 before and on the same
  tree with the added cases after, with the machine loaded by other jobs
  (load averages of 10 to 21 on 15 cores), which moved the times by more
  than the added cycles. A tree with all but the second stalled s0 packet
  took 36.4 s in ``make bench-sim`` and 25.7 s of simulation in sign-off's
  bench check, less than before.

  .. list-table::
     :header-rows: 1

     * - Measure
       - 324d449
       - With the added cases
     * - Cycles of the ten runs
       - 44,574
       - 46,213
     * - ``make bench-sim``, all runs
       - 38.9 s
       - 40.5 s
     * - Sign-off's bench check, ``rtl_simulation_s``
       - 27.5 s
       - 35.3 s
     * - Sign-off's bench check, whole check with the build
       - 113.5 s
       - 125.6 s

  The runs that grew are ``heads`` (1,858 to 2,131 cycles), ``stream``
  (2,887 to 3,108), ``fault_repair`` (8,423 to 8,896) and ``fill`` (2,089
  to 2,761).

  The two-flit streams of ``stream`` and the paused tails of ``latency`` add
  472 cycles, 1.0 %, and bring the ten runs to 46,685 cycles (``stream``
  3,108 to 3,318, ``latency`` 1,690 to 1,952). ``make bench-sim`` then
  took 29.11 s for the ten runs, with a load average of about 3 on 15
  cores. The bench of the commit before them, built the same way and run
  with the same arguments just after, took 28.7 s. In the whole runs at
  9c85dff, sign-off's bench check gave 22.5 s of simulation at the router
  level and 29.3 s at the quad level, against 40 s. The ten runs of 9c85dff
  also passed in the four-state simulator.

  .. list-table::
     :header-rows: 1

     * - Run
       - Cycles
       - ``make bench-sim``
     * - ``workload``
       - 3,560
       - 2.37 s
     * - ``latency``
       - 1,952
       - 1.21 s
     * - ``heads``
       - 2,131
       - 1.32 s
     * - ``stream``
       - 3,318
       - 2.09 s
     * - ``random``
       - 4,789
       - 3.00 s
     * - ``fault_repair``
       - 8,896
       - 5.50 s
     * - ``fault_timing``
       - 3,759
       - 2.31 s
     * - ``apb``
       - 6,858
       - 4.25 s
     * - ``resets``
       - 8,661
       - 5.35 s
     * - ``fill``
       - 2,761
       - 1.71 s
     * - All runs
       - 46,685
       - 29.11 s
* The local-first order at the lookup is not checked directly. The
  ``heads`` run has no local head, since the arrival of a local head at the
  router is not visible at the pins, so a mutant in that order would be
  seen only through the ``workload`` rates.
