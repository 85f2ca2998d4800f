Ikaite-RTR quad specification
=============================

The quad is one block of the network of a wafer-scale training accelerator.
The wafer holds about 10,000 of them. A quad contains four mesh routers, one
in each corner of a square outline, and the top logic in the cross between
them: four network interfaces (NIs) with their injection queues, the
epoch-marker controller, the APB3 slave and the link-fault synchronisers.
Each router joins two boundary links on its outer edges, two inner links to
its neighbours in the quad and a local port to its NI, which serves one
core. Routes come from tables that firmware writes. Each table entry holds
an up*/down* pair of port masks, and two copies of every table (two epochs)
let firmware re-route around a dead link while old traffic drains.

The kit is ASAP7 and the core clock runs at 1.05 GHz at the SS corner
(0.63 V, 100 C). The router is hardened once and placed four times,
mirrored into the corners. The quad holds about 310,000 instances and 48
SRAM macros as placed. What is seen at the pins and registers is defined in
the interface specification. This document gives the design behind it,
with the floorplan, clocking and budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Hardened level
     - ``router``
     - Placed four times, as ``u_router_nw``, ``u_router_ne``,
       ``u_router_sw`` and ``u_router_se``, in orientations R0, MY, MX and
       R180.
   * - Top level
     - ``quad``
     - Instances ``u_ni_nw`` to ``u_ni_se``, ``u_epoch``, ``u_apb``,
       ``u_faults``, ``u_core_reset``, ``u_apb_reset``.
   * - Core clock
     - ``clk``
     - 0.952 ns in ``func``, 10 ns in ``shift``.
   * - APB3 clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk`` in ``func``.
   * - Resets
     - ``rst_n``, ``presetn``
     - Active low, one for each domain.
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1.
   * - Sizing parameter
     - ``VCS_PER_SET``
     - VCs in one epoch set, 1 to 3, built at 3.
   * - Revisions
     - A, B
     - B is a later change, built as an ECO on A.

Parameters, flit codes, header fields and queue depths are defined once in
the package ``ikaite_pkg``. The router takes no parameter override, so the
four copies are one design.

Function
--------

Flits and credits
~~~~~~~~~~~~~~~~~

Every link carries one 128-bit flit a cycle with head, body, tail and abort
framing, a VC index and an epoch bit, and returns one credit bit for each
VC a cycle. Flow control between neighbours is credit-based, the buffered
node-to-node scheme described in the thesis Communication control
mechanism in reconfigurable network-on-chips architectures, section 1.2.1.
A sender's counter starts at the receiver's depth for that VC, and a credit
that arrives in a cycle can be spent by the switch allocator in that cycle.
The formats, depths and credit rules are given in the interface
specification, sections Flits and packets and Credits.

VCs and the index rule
~~~~~~~~~~~~~~~~~~~~~~

Each port has ``2*VCS_PER_SET`` VCs, which form two epoch sets. The VC that
a flit occupies is ``{epoch, vc}``. A packet keeps one VC index, the
destination modulo ``VCS_PER_SET``, from the source NI to the destination,
and the VC allocator grants it only the output VC with that index in its
set. Every flow (one source, one destination, one epoch) is therefore a
chain of FIFOs, and its packets arrive in order. Traffic of the two epochs
never shares a VC, so the up*/down* ordering of each table keeps each set
free of deadlock, and promotion only moves a packet from the old set to the
new one.

Router pipeline
~~~~~~~~~~~~~~~

A head passes six stages of one cycle each.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - IR
     - The flit is at the input pins and is taken into the input
       register.
   * - 1
     - RC
     - The head is written into its VC's head register and its
       destination is read from the table of its epoch (both tables
       during a drain).
   * - 2
     - RD
     - Route decode of the entry against ``port_dead``, the phase, E and
       ``draining``.
   * - 3
     - VA
     - Output VC allocation across all output VCs, from registered
       requests.
   * - 4
     - SA
     - Switch allocation, input VC first and output port second, from
       registered requests and the credit inputs of the same cycle. The
       grant is registered.
   * - 5
     - ST
     - The registered grant drives the unregistered 5 by 5 crossbar onto
       the output link.

The crossbar and both allocators allow U-turns, so a promoted packet can
leave by the port it came in on and a core can address itself. No stage may
be added. Each mesh input port keeps its queues in two 1R1W 128x64 memories
(the low and high 64 bits), partitioned statically by the depth table, with
the framing bits in flops beside them. The local input port uses flop
queues.

Back-to-back packets of three or more flits on one VC stream without an
idle cycle when their flits and credits are there and no lookup is delayed.
The table entry of the next packet in a VC is read while the head in front
leaves, before the next head reaches the head register. When that packet
decodes to the same output port and the same epoch set, it keeps the output
VC past the previous tail without a new allocation, unless another input VC
requested that output VC in the previous cycle. The next head can leave
three cycles after the head in front at the earliest, so two-flit packets
leave one idle cycle between them, and a flow of n two-flit packets takes
3n - 1 cycles at its output. Packets of five or more flits, which the
requirements set for full rate, are not affected. An old-set packet behind
a promoted one decodes to the other set and goes through VC allocation,
because a kept new-set VC would carry it into the new set without a
promotion and downstream routers would look it up in the wrong table.

Route decode is repeated against the current ``port_dead``, E and
``draining`` in the cycle before VC allocation, so a route read ahead never
goes stale while its packet waits. A new lookup is made where T[E] is
needed and was not read. A port can still die between that decode and the
allocation, so the allocator masks its registered requests with
``port_dead`` of its own cycle. The packet is then decoded again instead of
holding a VC on a port whose credits were reloaded.

Route table and up*/down* rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each router has two single-port 256x32 tables, T0 and T1, one for each
epoch. A word holds the 8-bit entries of four destinations, and an entry
holds an up mask (bits 3 to 0) and a down mask (bits 7 to 4) over the four
mesh ports in the order ``xo yo xi yi``. The route is chosen as follows.

1. An entry of 0x00 sends the head to the local port.
2. An entry of 0xFF marks the destination unreachable. The packet is
   discarded at this router and counted, whether or not ``draining`` is
   set.
3. In the up phase (header bit 10 clear) the head takes the first live port
   of the down mask and enters the down phase, which sets bit 10. If the
   down mask has no live port, it takes the first live port of the up mask.
4. In the down phase the head takes the first live port of the down mask.
5. Otherwise the head has no live port and the epoch rules below apply.

"First" is in the fixed order ``xo yo xi yi``, so one source and
destination in one epoch see one path. A port is live when its
``port_dead`` bit is clear.

Epochs and link faults
~~~~~~~~~~~~~~~~~~~~~~

The epoch controller holds the current epoch E and the ``draining`` flag,
both written by firmware and sent to every router and NI. A head is looked
up in the table of its own epoch, and during a drain both tables are read
for every lookup. The rules are these.

1. A link fault is a level from the tile. It is synchronised, held until the
   core reset and sent to both routers of the link as ``port_dead``. A
   router stops using the link in the cycle it sees the fault, as
   described under Dead ports.
2. Firmware waits until no quad reports old-set occupancy over two rounds
   of reads, writes the idle table T[!E] in every quad and then advances
   every quad. An advance sets E to !E and sets ``draining``.
3. Each NI takes the new epoch at its next packet boundary. A packet that
   is being sent keeps the epoch it started with.
4. A head whose masked route has no live port is promoted when
   ``draining`` is set and its epoch is not E. It is looked up in T[E], its
   epoch becomes E, its phase becomes up and it keeps its VC index. A head
   that cannot be promoted waits while ``draining`` is clear, and is
   discarded and counted while ``draining`` is set, so a second fault
   during a drain cannot deadlock the new set.
5. Firmware clears ``draining`` once the old set is empty everywhere.

The output VC of a promoted packet is in the new set, and every flit of the
packet leaves with the new epoch, from the head on. The tag is set wherever
a promoted packet takes its output VC. This includes a packet that keeps the
output VC past the tail of a promoted packet in front, which passes no VC
allocation.

Dead ports
~~~~~~~~~~

The two ends of a link between quads see a fault in different cycles, and
either end can see it first. The rules below hold for both orders. A head
has crossed a link once it has been driven on the link while the sending
side saw the link live.

When an output port dies, the sending side does the following.

* Nothing more is driven on the port.
* The rest of a packet whose head has crossed is discarded in this router,
  and its credits are returned upstream as its flits leave the queue. No
  discard is counted, because the receiving side aborts the packet and the
  destination NI counts it.
* A packet that holds an output VC on the port and whose head has not won
  switch allocation returns to route decode.
* A head that won switch allocation in the cycle before the port died has
  left its head register and cannot be returned. It is dropped, the rest of
  its packet is discarded and the packet is counted as one discard.
* The port's output credit counters reload to full and ignore the port's
  credit inputs from then on. The receiver may still return credits for
  flits that it held before it saw the fault, and these would take a
  counter past the depth.

When an input port dies, the receiving side does the following.

* Every flit that arrives on the port is dropped. A head dropped this way is
  counted as a discarded packet, because its sender may have sent it before
  seeing the fault and nothing else would count it.
* The port returns no credits, also for flits that leave its queues after
  the fault, because the sender's counters are reloaded to full.
* Each packet that is open in the port's input VCs (head received, tail
  not) is closed with an abort flit after its last received flit. The
  abort takes no credit from the sender. When the VC's queue is full, the
  abort is held until an entry is free, and each VC holds at most one
  waiting abort.

The destination NI pads an aborted packet to the header's length and counts
it.

Occupancy and counting
~~~~~~~~~~~~~~~~~~~~~~

A set is busy in a router while any of the following holds.

* An input queue of the set holds a flit.
* An input VC of the set holds an open packet, whose head has arrived and
  whose tail or abort has not. This holds even when no flit of the packet
  is queued, as when its head was discarded or its abort is still to be
  written, so firmware cannot read two clean rounds while an abort is
  still to come.
* An output VC of the set on a live port has credits outstanding or is held
  by a packet.
* The local output is held by a packet of the set.

An NI's set is busy while it holds a packet of that set in its sending state
or on its link to the router. The ejection buffer and its credits belong to
neither set, because its flits need no lookup and leave toward the core.

Every packet is delivered, aborted or discarded. An aborted packet is
counted once by the destination NI, and a discarded one once by the router
that discards it. A router counts a discard for each of the following.

* A head whose entry is 0xFF.
* A head that cannot be promoted while ``draining`` is set.
* A head dropped at a dead input port.
* A head that won switch allocation for a port that died before the head
  was driven.

A discarded packet is removed whole from its input queue, and its credits
are returned upstream as its flits leave. Its input VC keeps discarding
until the packet's tail or abort has arrived. The rest of a packet whose head
crossed a link before the link died is counted as an abort by the
destination NI and not as a discard.

Boot and refusals
~~~~~~~~~~~~~~~~~

After a core reset E is 0, ``draining`` is clear and ``route_enable`` is
clear. While ``route_enable`` is clear the NIs take no injection and both
tables can be written, so firmware writes T[E] in every quad before it sets
``route_enable`` anywhere. A sticky bit in the ``pclk`` domain records that
the core domain was reset. Once ``route_enable`` is set, the hardware
refuses with PSLVERR any access to T[E], any table access or advance while
``draining`` is set, and clearing ``draining`` while this quad's old set is
occupied. The full list of refusals is in the interface specification,
section Refusals. Global drain is the firmware's duty, and its sequences are
in the integration notes, sections Boot and Repair.

Hop latency
-----------

Hop latency is counted from the cycle in which a head is at a router's
input port to the cycle in which it is at the next router's input port.
Because the crossbar drives the link directly and the next router takes
the flit into its input register, a head at the input port in cycle 0 is on
the output link in cycle 5. A hop is therefore 5 cycles at zero load,
against the specification's limit of 6 cycles without contention.

The five input ports share one lookup a cycle. It serves a head from the
local port first, then the oldest mesh head, and breaks ties in the port
order ``xo yo xi yi``. When k mesh heads reach a router in one cycle and
nothing else contends, head i in that order (i from 0 to k-1) waits i
cycles at the lookup and its hop is 5 + i cycles. A wait at the lookup
counts as contention. A head that is delayed by a table access or a local
head waits one more cycle for each. Local heads go first because the local
port's credits cover only the loop to the network interface, so a local
head that waits leaves an idle cycle on its output, while a mesh queue
takes up the wait.

Top logic
---------

Network interface
~~~~~~~~~~~~~~~~~

Each NI takes its core's words into a 128-flit injection queue of two 1R1W
128x64 memories. Word 0 of a packet is the header and the packet has
length + 1 words. The NI sends a header to the router only when the whole
packet is in its queue, so a core that pauses in mid-packet cannot hold a
router's local output or any VC in the network. The NI sets the VC index to
the destination modulo ``VCS_PER_SET``, sets the epoch to E when the head is
sent and clears header bit 10. It keeps one credit counter for each of the
router's local input VCs.

On ejection the NI takes flits from the router into a shared 8-flit buffer,
presents them to the core from a register, takes ``ej_ready`` into a
register and returns one credit a cycle. A packet that ends in an abort is
padded with zero words up to its length and counted. Without this rule a
core would wait for words that never come, and the next packet's header
would be read as data. The core ports are registered in the NI both ways.

Epoch-marker controller
~~~~~~~~~~~~~~~~~~~~~~~

The controller holds E, ``draining`` and ``route_enable``, forms the old-set
occupancy from the routers' ``set_busy`` and the NIs' occupancy, keeps the
sticky occupancy bit and the ABORTS and DISCARDS counters, and performs
advances and the clearing of ``draining`` with the checks that the register
map states.

APB3 slave
~~~~~~~~~~

The slave's ``pclk`` side decodes every access. RESET_STATUS, ID,
unmapped addresses and writes to read-only registers are answered in the
``pclk`` domain with no wait state. Every other access crosses to ``clk``
through a four-phase request and acknowledge handshake with two-flop
synchronisers both ways, and PREADY stays low until the acknowledge
returns. The ``clk`` side decides the refusals that depend on E,
``draining``, ``route_enable`` and the old set, and performs table accesses
through the router's ``cfg`` port. Both sides of the handshake reset when
either domain resets, so neither side can wait for an answer that a reset
has removed.

Fault synchronisers
~~~~~~~~~~~~~~~~~~~

Each ``link_fault`` bit passes a two-flop synchroniser and sets a sticky
register that only the core reset clears. The sticky bits drive
``port_dead`` at both routers of the link and are readable in FAULTS.

Resets
------

A reset of one domain alone leaves the other running. Both reset pins pass
a reset synchroniser in their own domain, and every flop has a synchronous
reset because ASAP7's scan flops have no asynchronous one. The synchronised
core reset is stretched by a counter to at least 32 ``clk`` cycles, three
``pclk`` periods, so that the ``pclk`` side always sees it, sets the sticky
core-reset bit and ends a waiting access with PSLVERR, however short the
pulse on ``rst_n``. The stretched reset drives the whole core domain and the
routers' ``rst_n`` pins.

The routing tables are memories and keep their content through a reset.
The neighbouring quads and the four cores are reset with the quad's core
domain, because credits cannot be recovered across a link whose two ends
reset apart and the core ports carry no framing beyond the header's length.
What every port does during and after each reset is given in the interface
specification, section Resets.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk`` in ``func``
     - 0.952 ns
     - Core clock, 1.05 GHz.
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk`` in ``func``.
   * - ``clk`` and ``pclk`` in ``shift``
     - 10 ns
     - Timed as related, so every shift path between them is checked.

The clock enters at the south-west corner, where the tile's spine taps the
block, and runs in a trunk along the ring channel and the west channel to the
centre of the cross. From there four equal branches reach the routers'
clock pins, which sit at the routers' inner corners, so the north-east
router, farthest from the tap, is no farther from the branch point than the
others. The insertion delay is planned as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Length
     - Planned insertion
   * - Trunk, corner to centre
     - about 310 um
     - 200 ps
   * - Branch, centre to router clock pin
     - about 26 um
     - 50 ps
   * - Inside a router
     -
     - 300 ps
   * - Total
     -
     - 550 ps against the specification's 650 ps

The top's own registers are balanced to the routers' registers within the
specification's skew limit of 120 ps across the block. Clock gates are ICG
cells behind the ``clock_gate`` wrapper with their test input on
``test_mode``, and they cover every enabled register group of meaningful
width. The top's clock, from the tap to the router pins, is about 250 ps,
and the 5% derate on it is part of the top's share of each port budget.

Scan
----

Every flop is scanned. Chains are stitched by location after global
placement, in each level separately. A router has eight chains, which pass
through the top to ``scan_in`` and ``scan_out`` on the west edge. The top
has four ``clk`` chains and one ``pclk`` chain, so the quad has 37. The
``pclk`` flops have a chain of their own, so no chain crosses between the
domains, whose flops sit about 300 ps apart in insertion. In ``shift`` the
two clocks are still timed as related, so every shift path is checked. The
chains are shifted at 10 ns. Chain lengths follow the flop counts
of synthesis and are balanced within each level.

Power
-----

The specification's static IR-drop limit of 3% per rail is shared between
the levels, since their drops add. A router may take 1.0% and the top 2.0%,
which is 6.3 mV and 12.6 mV of the 0.63 V supply at the SS corner.

The routers route signals on M1 to M6 and bring their supply pins out on M6
straps. The top routes signals on M1 to M7 and carries power on M8 and M9,
joined to the routers' M6 pins through M7. For IR analysis each 128x64
memory takes 1.5 mW and each 256x32 memory 0.8 mW, so a router's memories
take 13.6 mW and the top's 12.0 mW, 66.4 mW for the quad. The power of the
standard cells comes from the activity of the workload run and is not
estimated here.

The tile's bump grid is not given in the requirements. The specification
assumes it as follows.

.. list-table:: Assumed bump grid
   :header-rows: 1

   * - Rail
     - Pitch
     - Pad on M9
     - Positions from the south-west corner
     - Pads on the quad
   * - VDD
     - 50 um square
     - 10 x 10 um
     - (25 + 50i, 25 + 50j) um, i and j from 0 to 5
     - 36
   * - VSS
     - 50 um square
     - 10 x 10 um
     - (50 + 50i, 50 + 50j) um, i and j from 0 to 5
     - 36

The VSS grid is offset from the VDD grid by 25 um in both directions. The
quad pitch of about 310 um is not a multiple of 50 um, so neighbouring
quads see the grid at another phase. The router's 1.0% is therefore
analysed from its own M6 pins, and the top's 2.0% from the pads above.

Floorplan
---------

The outline is square, with a router in each corner and its outer edges
toward the die edge. The top logic and queues fill a vertical arm between
the west and east routers. The horizontal arm between the north and south
routers and a ring round the die edge are plain channels of at most 12 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Corners
     - The four routers, outer edges toward the die edge.
   * - North arm
     - NW and NE NIs with their four queue memories, core port pins on
       the north edge.
   * - South arm
     - SW and SE NIs with their memories, core port pins on the south
       edge, the SE NI toward the centre.
   * - Centre
     - Epoch-marker controller, APB3 slave, fault synchronisers, clock
       branch point.
   * - West channel
     - APB3, link-fault, reset and scan pins on the west edge, wires to
       the centre.
   * - East channel
     - Wires only in revision A.
   * - Ring channel
     - Port buffers of the boundary links and the clock trunk from the
       south-west corner.

Router size
~~~~~~~~~~~

The router holds 70,000 cells, about 7,500 um2 of cell area, and ten
memories.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size
     - Area
   * - fakeregfile_128x64
     - 8
     - 8.36 x 33.6 um
     - 2,247 um2
   * - fakeram7_256x32
     - 2
     - 8.36 x 42.0 um
     - 702 um2
   * - Standard cells
     - 70,000
     -
     - 7,500 um2
   * - Total placed
     -
     -
     - 10,449 um2

At the specification's starting utilization of 56%, the router needs
10,449 / 0.56 = 18,660 um2, about 18,700 um2. For the outline to be square
with a 40 um vertical arm and a 12 um horizontal arm, the router must be
(40 - 12) / 2 = 14 um taller than it is wide. A width w with w (w + 14) =
18,700 um2 gives w = 130 um, so the router is 130 x 144 um (18,720 um2).

Inside the router each mesh port's memory pair (16.7 x 33.6 um) lies
against the edge of its link with its pins toward the logic. The tables and
allocators lie in the middle, and the local port, the clock pin and the
table port lie at the inner corner. On the inner edges the input and output
bits of each link alternate, so a mirrored neighbour's matching pin is one
track away across the channel.

Vertical arm
~~~~~~~~~~~~

The vertical arm is 40 um wide, set by the core ports. Each of the NW and
NE core ports has 128 + 1 + 1 inputs and 128 + 1 + 1 outputs, 260 pins, so
the north edge of the arm carries 520 pins, and the south edge as many in
revision A. Over 40 um that is one pin every 76.9 nm. Pins on a horizontal
edge use the vertical layers.

.. list-table:: Pin places on the 40 um north edge of the arm
   :header-rows: 1

   * - Layer
     - Track pitch
     - Pins one track apart
     - Pins two tracks apart
   * - M5
     - 48 nm
     - 833
     - 416
   * - M7
     - 64 nm
     - 625
     - 312
   * - M5 and M7
     -
     - 1,458
     - 728

Packed on every M5 track the 520 pins would take 25.0 um. With two tracks
between pins on one layer they would need 49.9 um on M5, which does not
fit, so the pins are placed two tracks apart on M5 and M7 together, where
728 places hold them with 29% to spare. The arm's area, 40 x 300 =
12,000 um2, holds the top's 29,000 cells (about 3,100 um2 at the router's
cell density) and its eight 128x64 memories (2,247 um2), about 45% in all.

Horizontal arm and ring
~~~~~~~~~~~~~~~~~~~~~~~

The horizontal arm is a plain channel of 12 um. It carries the wires from
the west edge pins to the centre (85 APB3 pins, 12 link-fault pins, 74 scan
pins, ``scan_en``, ``test_mode``, ``pclk``, ``presetn`` and ``rst_n``, 176 in
all). On a vertical edge the pins use M4 (48 nm) and M6 (64 nm), which give
125 and 93 places two tracks apart in 12 um, 218 for the 176 pins. The ring
is about 5 um wide and holds the boundary links' port buffers and the clock
trunk. The ``clk`` pin is at the south-west corner.

Outline
~~~~~~~

The outline is 2 x 130 + 40 + 2 x 5 = 310 um wide and 2 x 144 + 12 + 2 x 5
= 310 um tall. It is to be recomputed from the first synthesis and is fixed
at RTL freeze. The routers start at 56% utilization.

Budgets
-------

Each quad budget is the period less the external delay and the setup
uncertainty of 30 ps. The router is constrained to revision B's figures
from its first layout, 390 ps from its register to its flit output pins
and 485 ps from its credit input pins to its register. That leaves the top
about 55 ps on each boundary path for its port buffer (at least 15 ps at
SS), the wire and the 5% derate on the top's 250 ps of clock (12.5 ps),
which the router's own run does not see.

.. list-table::
   :header-rows: 1

   * - Path
     - Revision A
     - Revision B
     - Router pin
     - Top share
   * - Flit output, register to quad pin
     - 541 ps
     - 446 ps
     - 390 ps
     - 56 ps
   * - Credit input, quad pin to register
     - 589 ps
     - 542 ps
     - 485 ps
     - 57 ps
   * - Flit input, quad pin to register
     - 492 ps
     - 492 ps
     - 437 ps
     - 55 ps
   * - Credit output, register to quad pin
     - 303 ps
     - 303 ps
     - 248 ps
     - 55 ps
   * - Core ports, each way
     - 542 ps
     - 542 ps
     - registered in the NI
     -
   * - APB3, each way
     - 4,970 ps
     - 4,970 ps
     - registered in the slave
     -
   * - Router hop
     - 6 cycles
     - 6 cycles
     - 5 cycles designed
     -

The credit output budget is derived in the interface specification,
section Ports of the quad. The flit input has its register beside the
router's pin. On the inner links a router's flit output reaches its pin at
390 ps and the next router expects it by 485 ps, which leaves 95 ps for the
wire across the arm. Credits between routers leave at 248 ps and are
expected by 437 ps. Flat timing of the quad confirms the split before RTL
freeze.

Sizing
------

``VCS_PER_SET`` may be 1, 2 or 3, and the requirements accept any of them. At
1 the router is about 45% smaller and only contended traffic slows. The
value is chosen as the one whose placed instance counts come nearest to the
planned 70,000 for the router and 29,000 for the top's own logic. The
sign-off checks fit about 110,000 synthesized cells in one level, and the
trial syntheses and their counts are recorded in runs/.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells planned
     - Memories
   * - Router
     - 70,000
     - 8 fakeregfile_128x64, 2 fakeram7_256x32
   * - Quad, own logic
     - 29,000
     - 8 fakeregfile_128x64

The fakeregfile and fakeram7 models have typical timing only, so figures at
the slow and fast corners through them are estimates.

Revision B
----------

Revision B is a later change that the tile owner makes after revision A
ships. It tightens the external delays on every mesh link to 380 ps on the
credit inputs and 476 ps on the flit outputs, and moves the SE core port
from the south edge to the east edge. It is built as an ECO on revision A's
routed quad database. The RTL (3f7d2bd), the routers, the clock tree, the
macros, the outline and every other pin stay as they are in revision A. At
most 2 % of a router's instances and 3 % of the top's may be added or
moved, new flops join existing clock leaves and scan chains, and one router
change must serve all four copies. Revision B is proved equivalent to the
frozen RTL and signed off to the same limits.

The positions in this section were read from revision A's routed quad DEF
of run quad-14 (31,047 standard cells) and from revision B's of run
quad-b-11, the ECO of quad-14 that ``make quad-b`` builds. Unless a table
names another source, the timing figures were read on the final checks'
extraction of each layout at SS and FF, with each revision's budgets. A
figure of an earlier layout names its run and explains a decision. The run
record Revision B on revision A's routed quad gives every build, sections
Results, Closure on quad-11, Repair margins, Wiring held and repeaters
planned (quad-b-08, quad-b-09), Rerun on quad-13 (quad-b-10) and Rerun on
quad-14 (quad-b-11).

Mesh budgets
~~~~~~~~~~~~

The router has been constrained to revision B's budgets since its first
layout (section Budgets), so revision B needs no router change and places
revision A's router views unchanged. Only the quad's constraints change,
through ``SDC_REVISION``.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay, A and B
     - Budget in B
     - Slack at SS in B
     - Source
   * - Router register to flit output pin of the router
     - 532 ps (router SDC)
     - 390 ps
     - +71.3 ps (``xo_flit_out_data[23]``)
     - router-14, sign-off's timing at its own level
   * - Router register to flit output of the quad
     - 381 ps and 476 ps
     - 446 ps
     - +31.7 ps (SW crossbar select to ``flit_out_s0_data[1]``)
     - ``make targets`` on router-14 and quad-14, flat
   * - Credit input of the quad to router register
     - 333 ps and 380 ps
     - 542 ps
     - +54.4 ps (``credit_in_n1[3]``)
     - ``make targets`` on router-14 and quad-14, flat

The flat figures time revision B's budgets on revision A's layout. On
revision B's own layout (``make targets-b`` on quad-b-11) the flit outputs
keep +33.9 ps (SE crossbar select to ``flit_out_s1_data[1]``) and the
credit inputs +56.6 ps (``credit_in_s0[3]``). The ECO changes no cell on
these paths in quad-b-11. Timed at the quad's level with the router's slow
view, quad-b-06 leaves +69.0 ps on the flit outputs
(``flit_out_e1_data[102]``) and +74.3 ps on the credit inputs
(``credit_in_n1[3]``), against +67.5 ps and +77.9 ps on quad-12 with
revision B's budgets.

The ECO gives a cell on a flit output path under 10 ps its SLVT twin, which
keeps its footprint and wires. The step was added for quad-11, whose layout
left bit 102 of every flit output 0.4 to 1.2 ps short with revision B's
budgets at the quad's level, behind the ``HB1xp67`` hold buffer that
drives each of these pins. In run quad-b-04 it took the four port buffers
of bit 102 from 91 ps to 56 ps. On quad-14 no flit output is under 10 ps,
so the step changes no cell in quad-b-11.

Moved core port
~~~~~~~~~~~~~~~

The SE core port keeps its 260 pins, their port buffers and its registers
in the SE NI. The pins move to the east edge in front of the horizontal arm
(floorplan document, section Revision B). Each port buffer moves to its
pin, and the net between a port buffer and the NI gets repeaters one
derived spacing apart (136 um, floorplan document, section Revision B),
one or two per net. On quad-14 the NI's port registers lie 13.0 to 89.4 um
above the south edge, and the nets between the port buffers and the NI are
0.6 to 96.9 um long.

Revision A's placer left some cells behind the inputs beside the old pins,
far from the logic that they feed, so that a moved path would run down to
them and back. A gate whose other connections lie more than 20 um away
moves to their middle. This moved the AND gate of ``core_se_inj_valid`` on
quad-10, and no gate on quad-11 to quad-14. A buffer that drives a
single load more than 20 um away splits nothing, so it counts as one of the
net's repeaters and takes the next place along the path. The rule was made
on quad-11, where 26 such buffers stood behind the inputs, among them that
of ``core_se_inj_valid``, 72 um below its AND gate. On quad-14, 12 such
buffers stand 35.1 to 44.6 um above the south edge, and the port buffer of
``core_se_inj_valid`` drives its AND gate directly.

A path is planned from the port buffer west through the horizontal arm, no
further than its mouth, and then south down the vertical arm at the x of
the cells that it reaches. In quad-b-11 the planned paths measure 251.5 to
347.0 um, so 234 nets get two repeaters and 26 get one, 494 in all. As
routed, a net runs 85.1 to 151.4 um from its port buffer to the first
repeater, 95.2 to 197.1 um between two repeaters and 70.4 to 186.7 um from
the last repeater to the NI or the moved buffer.

In quad-b-08, whose global route held back a quarter of each layer, ten
``core_se_ej_data`` nets between two repeaters were routed 373 to 390 um
long, round by the south edge and over the SE router on M7, for repeaters
115 to 127 um apart. Revision B's whole sign-off of that build failed on
slew at the inputs of these repeaters, six pins over the limit of 0.32 ns
at SS, the worst ``eco_repeater_120/A`` with 0.348 ns and
``eco_repeater_112/A`` with 0.334 ns (run record Revision B sign-off run,
section Run on quad-b-08). The ECO's global route now holds back a tenth
of each layer instead of a quarter, and the floorplan document, section
Revision B, gives the cause.

The core ports keep their external delay of 380 ps each way, which leaves
542 ps inside the quad. The longer wire costs an input about 200 ps and an
output about 170 ps at SS, as estimated with the flow's layer values (20
ohm/um and 0.19 fF/um on M4, 19 ohm/um and 0.17 fF/um on M5). M2 has 46
ohm/um, and M6 and M7 have 12 ohm/um with 0.18 and 0.15 fF/um, so the ECO
routes the nets that it changes on M4 to M7 only. Of the 624 nets that a
repeater or an input's port buffer drives in quad-b-11, 580 are routed
longer than 100 um. The detailed router still put parts of some of them on
M2 and M3, 1.9 % of their wire (1.5 % on M2), against 5.9 % in quad-b-06
and 8.2 % with the whole layer range open in run quad-b-03 on quad-11.

The ECO holds revision A's wiring. It copies the wiring of every net
before its first edit, and each net that it does not route again gets its
copy back and is held while the changed nets are routed in detail, so that
the router cannot move it. Besides the changed nets, only the signal nets
whose wires on M1 and M2 cross a cell placed anew are left to the router
(213 nets in quad-b-11), because their tracks may be the only way into that
cell's pins. No clock net is routed again. Each held clock wire on M4 to M7
is flanked by blockages as wide as the spacing of its non-default rule, and
the M7 tracks beside the net of ``core_sw_inj_valid``'s port buffer, on the
quad's worst path in quad-b-07, are blocked during the route. The 15 nets
of the four control ports take twice the spacing on M2 to M7 and are routed
first.

The wire costs more than several inputs had in revision A. The ECO
therefore repairs setup on the moved paths by resizing alone, in two
stages. Up to four rounds on global-route parasitics aim at 25 ps for a
path from an input port and 50 ps for a path to an output port: hold
buffers on a missing path become plain buffers first, and the port buffer
and repeater grow; later rounds give the other cells on the path their
SLVT twins, and from the third round also the register at its end. After
the detailed route the moved paths are timed on the routed layout's
extraction, and a path under 30 ps (from an input port) or 55 ps (to an
output port) takes SLVT twins along its length, which keep the footprint
and the wires. The global route's estimate lay from 126 ps below to 75 ps
above sign-off's and the flat timing's slack on the moved paths, so the
extraction decides, and its margins cover the most that the flat timing
of the quad with its four routers read below it (27.4 ps on an input path,
50.2 ps on an output path, run record Revision B on revision A's routed
quad, section Repair margins). No cell is added by the repair. In
quad-b-11 the worst moved path read -90.7 ps on global-route parasitics
after the edit (``core_se_inj_data[103]``) and +28.1 ps after the third
round (``core_se_inj_data[58]``), and the fourth round found no cell to
resize. On the ECO's extraction ``core_se_inj_data[68]`` read +29.4 ps,
under its margin, and the second stage gave the seven cells of that path
their SLVT twins (its port buffer, both repeaters, three buffers that were
hold buffers in revision A and the register ``word_data[68]``). The moved
paths then had +39.1 ps or more from an input port
(``core_se_inj_data[51]``) and +70.9 ps or more to an output port
(``core_se_ej_data[53]``), each above its margin. The wire only adds
delay to hold, and the minimum external delay is 0 ps, so hold on the
moved paths improves.

.. list-table:: Moved paths, setup at SS and hold at FF on extracted wires, quad-14 in A and quad-b-11 in B
   :header-rows: 1

   * - Ports
     - Count
     - Setup in A
     - Setup in B
     - Hold in A
     - Hold in B
   * - ``core_se_inj_valid``
     - 1
     - +72.5 ps
     - +47.0 ps
     - +25.2 ps
     - +60.2 ps
   * - ``core_se_ej_ready``
     - 1
     - +194.8 ps
     - +103.2 ps
     - +15.7 ps
     - +73.8 ps
   * - ``core_se_inj_data``
     - 128
     - +150.1 ps or more
     - +38.9 ps or more
     - +20.9 ps or more
     - +77.3 ps or more
   * - ``core_se_inj_ready``, ``core_se_ej_valid``
     - 2
     - +154.0 ps, +265.0 ps
     - +126.0 ps, +161.8 ps
     - +121.3 ps, +76.1 ps
     - +170.3 ps, +155.8 ps
   * - ``core_se_ej_data``
     - 128
     - +275.8 ps or more
     - +70.8 ps or more
     - +60.3 ps or more
     - +144.2 ps or more

Each figure is the worst path of its ports on the final checks'
extraction of its layout, with the slow and fast corners in one session as
in the final checks, read by ``eco/moved_paths.tcl``. The figures of B are
those of ``make quad-b-checks`` on quad-b-11. The figures of A come from
the same script on quad-14's database and the extraction of its final
checks (``make quad-checks``). The core ports have the same budgets in
both revisions.

On the final checks' extraction the tightest moved path is
``core_se_inj_data[51]`` at +38.9 ps. In the flat timing with the four
routers (``make targets-b``) the tightest is the input
``core_se_inj_data[100]`` with +21.3 ps, which is also the worst path of
the whole block there, against +44.6 ps on the final checks' extraction.
Over all the moved paths the flat timing reads at most 25.7 ps below the
extraction on an input, within the input margin of 30 ps, and at most
56.6 ps below it on an output (``core_se_ej_data[49]``, +27.3 ps flat and
+83.9 ps extracted). That is 1.6 ps more than the output margin of 55 ps,
which was set from the 50.2 ps of quad-b-06 and quad-b-07, so the margin
no longer covers the largest gap on an output. Every moved path still
meets setup in the flat timing, with +21.3 ps or more.

``core_se_inj_valid`` to ``entries[7]`` has +47.0 ps on the final checks'
extraction and +40.8 ps in the flat timing. The path enters the entry
counter through an AND gate, seven carry cells and two gates of the sum,
all SLVT like its port buffer, repeater and register, so the counter's
logic is left as synthesized. In quad-b-07 it
read +19.2 ps, 10.8 ps under its margin, and in trial runs of the ECO its
slack moved between +11.9 ps and +30.6 ps with only the route of its nets
changing. The control nets' double spacing and routing order come from that
miss.

Cells and nets
~~~~~~~~~~~~~~

.. list-table:: Changes of the ECO in quad-b-11
   :header-rows: 1

   * - Change
     - Cells
   * - Port buffers moved to the east edge, inputs resized to ``BUFx4f``
       and outputs to ``BUFx2``
     - 260
   * - Repeaters added, ``BUFx4f``
     - 494
   * - Buffers with a single load moved from the old pins onto the new
       paths
     - 12
   * - Drivers of the output nets resized to ``INVx4`` or ``BUFx4f``
     - 129
   * - Cells resized by the setup repair on the global route's estimate,
       port buffers and repeaters included, each counted once
     - 1,131
   * - Cells given their SLVT twin by the repair on the extraction
     - 7
   * - Cells of flit output paths given their SLVT twin
     - 0
   * - Fillers removed and placed again
     - not counted

.. list-table:: Counts against the limits, quad-14 against quad-b-11
   :header-rows: 1

   * - Level
     - Instances in A
     - Limit
     - Added
     - Moved
     - Share
   * - Router
     - 78,452
     - 2 %, 1,569
     - 0
     - 0
     - 0 %
   * - Quad, own cells
     - 31,047
     - 3 %, 931
     - 494
     - 379
     - 2.81 %

Instances are counted without fillers, taps and macros, as in the tables of
runs, by ``make eco-count``. The moved cells are the 260 port buffers, the
12 buffers from the old pins and 107 resized cells that the legaliser
shifted because their new size is wider. The ECO removes no cell and adds
no flop, so no clock leaf or scan chain changes. ``make eco-count`` counts
684 cells resized in all, 317 of them in place, and 1,401 nets whose wiring
differs from quad-14's: the 260 nets of the moved pins, 1,118 nets that
reach a changed cell and 23 that cross a cell placed anew. No clock net is
among them. The frozen check
of revision B's whole sign-off gives its own counts of the cells resized
and the nets routed again.

Frozen items
~~~~~~~~~~~~

The four routers and their views, the twelve macros (four routers and
eight queue memories), the clock tree with its cells, places and sinks,
the supply grid, the outline and core, and every pin but the 260
``core_se_*`` pins keep revision A's places. Revision B's sign-off
configuration compares its layout with revision A's routed DEF and holds
the ports, the clock tree, the outline, the pins and the logic, with the
``core_se_*`` pins excepted because the change moves them. The order of
pins along an edge is not held, because the pins beside the moved ones have
new neighbours (``flit_in_s1_data[127]`` on the south edge and
``flit_out_e0_data[0]`` on the east edge).

ECO steps
~~~~~~~~~

The ECO script runs on revision A's routed database in the following
order.

1. Read the database, both corners' Liberty, the router's views and the
   constraints with ``SDC_REVISION`` set to B.
2. Find the 260 ``core_se_*`` ports, their port buffers and the nets
   behind them by query, remove the fillers, and keep a copy of every
   net's wiring.
3. Place the pins on the east edge and move the port buffers and stray
   gates. Plan each moved net's path, add its repeaters one spacing apart
   along it with the single-load buffers from the old pins among them,
   give the control nets twice the spacing, and resize the output drivers.
4. Legalise the new and reshaped cells with every other cell locked, and
   route the changed nets globally on M4 to M7 with a tenth of each
   layer's capacity held back.
5. Give the cells of flit output paths under 10 ps their SLVT twins.
6. Repair setup on the moved paths under 25 ps (from an input port) or
   50 ps (to an output port) by resizing, legalising and routing globally
   after each round.
7. Give every net that is not routed again its copy of revision A's
   wiring. Hold every wired net but the signal nets whose wiring on M1 and
   M2 crosses a cell placed anew, flank the held clock wires on M4 to M7
   with blockages for their double spacing, and block the M7 tracks beside
   the net of ``core_sw_inj_valid``'s port buffer. Route in detail with the
   control nets first. A held signal net in a violation is left to the
   router in the next round. Then remove the blockages and release the
   held wiring.
8. Extract the routed layout and give the cells of a moved path under
   30 ps (from an input port) or 55 ps (to an output port) their SLVT
   twins.
9. Place the fillers again, connect the supplies and write the database
   and constraints. The flow's final stage then writes the DEF, netlist and
   parasitics and streams the GDS, as it does for revision A.

Protocol models
---------------

The epoch and fault rules, the credit counts and the output VC kept past a
tail are model-checked before the allocator and epoch RTL is written, in
two Murphi models, one of the messages and one of the router pipeline cycle
by cycle. They check ownership, data, order and deadlock, and ``make
model`` runs them. The models themselves, what they leave out and the bench
cases made from their counterexamples are described in the protocol models
document.

The models found eight cases in which the rules as first written fail. The
changed rules are the ones stated in this document, and each case is a row
of the design review (M-1 to M-8).

.. list-table:: Protocol model findings
   :header-rows: 1
   :widths: 7 11 44 38

   * - Case
     - Model
     - Failing case
     - Rule changed
   * - M-1
     - message
     - The receiving end of a link sees the fault first and drops a head
       that the sending end sent before it saw the fault. Nothing counts
       the packet.
     - A head dropped at a dead input port is counted as a discard.
   * - M-2
     - message
     - The receiving end closes a packet with an abort, and the credits of
       its head and abort go back to a sender that has not seen the fault.
       The sender's counter passes the depth.
     - A dead input port returns no credits.
   * - M-3
     - message
     - The sending end reloads its counters to full, and the receiver,
       which has not seen the fault, returns the credit of a flit it held.
       The counter passes the depth.
     - A dead output port ignores its credit inputs.
   * - M-4
     - message
     - A head is discarded at the receiving end and no flit of the old set
       is queued. Firmware reads two clean rounds, then the receiving end
       sees the fault and queues an abort, and the clear of ``draining``
       is refused.
     - An input VC with an open packet keeps its set busy until the tail
       or abort has arrived.
   * - M-5
     - pipeline
     - A port dies between route decode and VC allocation. The registered
       request is granted, and the packet holds a VC on a dead port.
     - VC allocation masks its requests with the current ``port_dead``.
   * - M-6
     - pipeline
     - A head wins switch allocation and its port dies before the crossbar
       cycle. The head cannot be sent or returned, and the packet is never
       counted.
     - The head is dropped, the rest of the packet is discarded, and one
       discard is counted.
   * - M-7
     - pipeline
     - An old-set packet behind a promoted one routes to the same port and
       keeps the promoted packet's new-set VC, so it enters the new set
       without a promotion.
     - The output VC is kept past a tail only for the same port and the
       same set.
   * - M-8
     - pipeline
     - A promoted packet keeps the output VC past a promoted tail and
       leaves with its old epoch, because the tag was set only in VC
       allocation.
     - A promoted packet that keeps the output VC is tagged with the new
       epoch.

The decisions taken in writing the models are stated in sections Epochs
and link faults, Dead ports, and Occupancy and counting. The firmware's
count of clean rounds is in the integration notes, section Repair.
