Router microarchitecture
========================

The router (module ``router``, ``rtl/router``) moves flits between four
mesh ports and the local port at one flit a cycle on each port. Each input
VC has a queue and a head register, a shared lookup reads the route tables,
one cycle of VC allocation and one of switch allocation follow, and the
registered switch grant drives an unregistered 5 by 5 crossbar straight onto
the output pins. This section describes how the RTL does it. The ports,
rules and figures that verification relies on are given in the interface
specification.

Pipeline
--------

A head that finds the router empty passes one stage a cycle.

.. list-table:: Pipeline at zero load
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - IR
     - The flit is on the input pins and is taken into the input register.
   * - 1
     - RC
     - The destination in the input register addresses the table of the
       head's epoch (both tables during a drain). The head is written into
       its head register and its destination into its VC's route slot.
   * - 2
     - RD
     - The entry byte is taken from the table word and decoded against the
       registered ``port_dead``, E and ``draining``. The result is
       registered as the VC's route.
   * - 3
     - VA
     - The route requests one output VC. The grant is registered as the
       VC's allocation.
   * - 4
     - SA
     - Each input port chooses one VC, then each output port one input
       port. The credit input of the cycle enters last. The grant is
       registered.
   * - 5
     - ST
     - The registered grant selects the head register onto the output
       pins.

Route decode runs every cycle for every VC with a routed head, not only in
cycle 2, so a route that waits follows changes of ``port_dead``, E and
``draining``. A head that waits behind k other heads for the lookup leaves
k cycles later. Body flits follow their head one a cycle.

Mesh input port
---------------

Each mesh port has an input register at the pins, two 1R1W 128x64 memories
holding the low and high 64 data bits, a two-bit framing flop for each of
the 128 entries, and for each of its six VCs a head register and a prefetch
register. Queue q uses the addresses from its base to its base plus its
depth less one, and has its own write pointer, read pointer and count.

A VC's flits are ordered from its head register through its prefetch
register, a memory read in flight and the memory to the input register. A
flit in the input register goes straight into the head register when
everything in front of it is empty, and into the memory otherwise. A body
or tail flit that takes the bypass while its packet holds the output VC is
at the output pins two cycles after it was at the input pins, two cycles
earlier than through a write and a read of the memory. The memory has one
cycle of read latency, so a VC that sends a flit every cycle needs a read
issued every cycle, one flit ahead. A read is issued for a VC whose memory
holds a flit when the head register, the prefetch register and the read in
flight will hold at most one flit after this cycle's pop. The read data
goes into the head register if that is free, and into the prefetch register
otherwise. The prefetch register holds a flit that was read while the head
register was still waiting, so the stream resumes without a bubble when it
is sent. When several VCs need a read, the VC being popped is served first,
then the lowest queue. The framing bits of each queue's next entry are read
beside the read select and registered with the read.

A credit for VC q is returned in the cycle after a flit of VC q leaves its
head register, sent or discarded. A VC therefore holds exactly its depth
from the input register to the head register, and credits stop at that
depth when the output is blocked. The memory never holds more than the
depth.

Local input port
----------------

The local port has an input register and, for each VC, a flop queue of
LOCAL_DEPTH entries and a head register. A flit goes straight into the
head register when the queue is empty, so no prefetch is needed.

Here a credit is returned in the cycle after a flit moves into the head
register, from the queue or from the input register. The loop is then six
cycles for a stream. A flit on the pins in cycle k enters the head register
at the end of cycle k+4, because the flit in front leaves in that cycle,
and its credit is on ``lc_credit_out`` in cycle k+5. An NI that spends a
credit in the cycle it sees it drives the next flit on that credit in
cycle k+6. Six credits (LOCAL_DEPTH = 6) therefore sustain one flit a
cycle. Returning the credit when the flit leaves the head register, as the
mesh ports do, would make the loop seven cycles and need seven entries.

Route slots and lookup
----------------------

Each VC has one route slot for its oldest head that has not left. The slot
holds the head's destination and phase, its state (empty, waiting, being
looked up, routed), the entry of the head's own table, the entry of T[E]
and a flag that marks that entry valid. Later heads of the VC wait with
their destination and phase in a FIFO of flops, whose depth is one less
than the most heads the VC can hold (10 for a mesh VC and 3 for a local VC
at ``VCS_PER_SET`` = 3).
When the slot's head leaves, the next head moves from the FIFO into the
slot and is looked up at once, while the packet in front is still being
sent. Its route is decoded two cycles later, before its head reaches the
head register.

The lookup serves one request a cycle, in the following order.

#. A table access from ``cfg_*``.
#. The waiting request chosen in the previous cycle, if it is a local head.
#. A local head made in this cycle, moving up from its FIFO before one
   arriving in the input register.
#. The waiting request chosen in the previous cycle, if it is a mesh head.
#. Mesh heads made in this cycle: heads moving up from a FIFO in port
   order, then heads arriving in the input registers in port order.

The waiting request is chosen a cycle ahead from the requests left over.
A local head goes first, else the head with the largest two-bit wait count,
ties in port order and then VC order. A request that is not served waits in
its slot, and a head moved up from a FIFO starts with the largest wait
count, because it is older than any head that has just arrived. With several
mesh heads at the pins in one cycle and nothing else waiting, they are
served in port order, one a cycle.

Local heads go first because the local port cannot hide a wait. Its
credits cover only the six-cycle loop to the network interface, so no
backlog builds up behind a stream and a local head reaches the input
register just in time to be looked up. A wait of one cycle then leaves an
idle cycle on the output. A mesh VC has 21 or 22 credits, so while its
sender keeps sending, a wait that costs an idle cycle also leaves one more
flit queued, and later heads of the stream are looked up that much earlier.
The network interface sends one flit a cycle and a packet has at least two
flits, so local heads take at most every second lookup and cannot shut out
the mesh heads.

While ``draining`` is set both tables are read, and the slot keeps the
entry of T[E] beside that of the head's own table. The flag is cleared
whenever ``draining`` is clear, so the entry can never belong to an earlier
epoch. A head that needs T[E] and has no valid entry of it goes back to the
waiting state and is looked up again.

``cfg_valid`` is registered. The access is performed in the cycle after
``cfg_valid`` rises, and ``cfg_done`` is high two cycles after that.
``cfg_valid`` must be low for at least one cycle between two accesses.

Route decode
------------

Decode applies the rule of the route tables to the own entry in the head's
phase, and to the T[E] entry in the up phase when the head must be
promoted. Its outcome is one of the following.

.. list-table:: Route decode
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Own entry 0x00
     - Local port, epoch unchanged.
   * - Own entry 0xFF
     - Discard.
   * - Own entry has a live port for the phase
     - That port. Bit 10 is set when the port is from the down mask.
   * - No live port, ``draining`` set, epoch not E, T[E] entry valid and
       routable
     - The T[E] port in the new set. Bit 10 is forced to 1 for a down port
       and 0 otherwise.
   * - No live port, ``draining`` set, epoch not E, T[E] entry not read
     - Looked up again.
   * - No live port, ``draining`` set, otherwise
     - Discard.
   * - No live port, ``draining`` clear
     - Wait.

The outcome is registered as the VC's route and is valid only while the
slot's head has not left.

VC allocation
-------------

The allocator grants the 24 mesh output VCs and the local output, each a
resource that one packet holds at a time. A VC whose route is registered
and which holds no resource requests exactly one: output VC
``{epoch, index}`` of its port, with the index of its own VC and the epoch
of its route, or the local output. A mesh output VC has ten possible
requesters (five ports, two sets), the local output thirty. Each resource
has a round-robin arbiter, and a resource on a dead port is never granted.
All resources are allocated in one cycle. A route that decodes to a discard
takes its VC to the sink instead, one VC a cycle.

When a tail leaves, its VC keeps the resource for its next packet if that
packet's route is registered, names the same port and the same set, the
port is live and no other VC requested the resource in the previous cycle.
The next head is then sent in the cycle after the tail. If the next head is
still waiting for or in its lookup, the resource is held under the same
conditions until the route is decoded, and is then kept or released. A
resource released in a cycle can be granted to another VC in that cycle.
Packets of three or more flits on one VC stream with no idle cycle when
their lookups are not delayed. The next head's lookup is made only when the
head in front leaves, and its route is ready to send three cycles after
that head. Packets of two flits therefore leave one idle cycle between
them. A packet whose lookup waits behind other heads for longer than its
predecessor takes to send also leaves idle cycles. On a mesh VC such a wait
leaves a flit queued and so gives later heads time in hand. On the local
port it cannot, which is why local heads are looked up first.

Switch allocation
-----------------

A VC requests the switch when it holds a resource or the sink, its head
register will hold a flit in the next cycle, and for a head, its route still
names the port it holds. A request is certain when the VC's output credit
counter is not zero, or it goes to the sink, and otherwise depends on the
credit input of the cycle. Each input port chooses one VC, certain requests
first, round-robin. Each output port then chooses one input port, certain
requests first, round-robin. Up to that point everything comes from
registers. The credit input then decides only the final valid of each
output port (a certain choice, or an OR of the chosen VC's credit bit) and
the last multiplexer of each credit counter. A credit that arrives in a
cycle is therefore spent in that cycle when its VC is chosen.

The registered grant holds, for each input port, the chosen VC and whether
it goes to the sink, and for each output port the chosen input port, the
final valid, the output VC tag and the bit 10 override of a head. The
pops of the traversal cycle are computed from it. The crossbar selects are
registered in eight equal copies, each driving 17 of the 130 flit bits, to
keep their fan-out off the path to the output pins.

Output credit counters
----------------------

Each mesh output VC has a counter reset to the receiver's depth for that
VC (22, 22, 21, 21, 21, 21 at ``VCS_PER_SET`` = 3). The local output has
one four-bit counter reset to EJECT_DEPTH (8) and ``lc_credit_in`` adds at
most one a cycle. A counter is decremented when its VC's flit is granted
and incremented by a credit input. The counters of a dead port are held at
the depth, and their credit inputs are ignored.

Counter widths
--------------

The widths of the queue counters and pointers are derived in ``ikaite_pkg``
from the deepest mesh queue, queue 0, so they follow ``VCS_PER_SET``. An
output credit counter and an input queue count hold 0 to that depth. The
pointers of a destination FIFO cover the deepest mesh FIFO and its count is
one bit wider. The local port's FIFOs of 3 entries take the same widths.

.. list-table:: Widths that follow ``VCS_PER_SET``
   :header-rows: 1

   * - ``VCS_PER_SET``
     - Mesh queue depth
     - Output credit counter, input queue count
     - Mesh destination FIFO
     - FIFO pointers
     - FIFO count
   * - 3
     - 21 or 22
     - 5 bits
     - 10 entries
     - 4 bits
     - 5 bits
   * - 2
     - 32
     - 6 bits
     - 15 entries
     - 4 bits
     - 5 bits
   * - 1
     - 64
     - 7 bits
     - 31 entries
     - 5 bits
     - 6 bits

The memory pointers of a mesh port (7 bits), the pointers and count of a
local input queue (3 bits) and the local output counter (4 bits) have the
same width at every value.

Crossbar
--------

The crossbar is an AND-OR tree in two levels. The first level takes the
chosen VC's head register at each input port, the second the chosen input
port at each output port, so a promoted packet can leave by its input port
and a core can address itself. Valid, the VC tag, the epoch tag and the bit
10 override come from the grant registers. The valid of a mesh port is
masked with the registered ``port_dead``.

Dead ports and epochs
---------------------

The router registers ``port_dead`` and acts on it one cycle after its pin,
so ``port_dead`` reaches no output pin and no long path. In the rules of the
specification, the cycle in which the router sees a fault is the cycle after
``port_dead`` rises at its pin.

On the sending side, a VC that holds an output VC on a dead port releases
it if its head has not left its head register, and its route is decoded
again. If the head has left, the VC goes to the sink and the rest of the
packet is popped without being sent. A head granted in the cycle before
the port died is popped in a cycle in which the valid is masked, so it is
dropped and counted.

On the receiving side, arrivals are dropped and each dropped head is
counted. A VC that has received a head but not its tail or abort is open.
Each open VC is closed with an abort flit, written through the input
register one VC a cycle, as soon as its memory has two free entries. The
abort's data has no meaning. The port's credit outputs stay 0.

``set_busy[s]`` is registered from the following terms.

* An input VC of set s holds a flit anywhere from its input register to its
  head register, or is open.
* A mesh output VC of set s on a live port is held or has credits
  outstanding.
* The local output is held by a packet of set s.

Discards come from three places: a route that decodes to a discard, a head
dropped at a dead input, and a head dropped at a dead output. Up to nine can
occur in one cycle. They are registered, added to a count, and paid out on
``discard`` one a cycle.

Clock gating and reset
----------------------

Head registers, prefetch registers, local queue entries, framing flops,
FIFO entries, route slot entries and ``cfg_rdata`` are clocked through
``clock_gate`` with ``test_mode`` as the test enable. The input registers
take the pins every cycle without a gate, because a gate enabled from a pin
would put its longer setup on the input budget. Every control register has
a synchronous reset. Data registers have none, and no output depends on
them while their valid flag is clear.

Design decisions
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Decision
     - Reason
   * - Mesh credits after the head register, local credits into it
     - A mesh VC then holds exactly its depth. The local loop is one cycle
       shorter, so LOCAL_DEPTH = 6 covers it.
   * - One route slot and a FIFO of destinations for each VC
     - A destination takes 11 bits against 17 for two entries, and only the
       oldest head needs its entries.
   * - ``port_dead`` registered in the router
     - Gating the flit valid with the pin would be a path from input to
       output through the router.
   * - Waiting lookups ordered by a two-bit wait count
     - The order is exact for heads that wait up to three cycles, which
       covers five heads arriving together.
   * - Local heads ahead of older mesh heads at the lookup
     - The local port's credits cover only its loop, so a wait there is an
       idle cycle on the output. Oldest first held the workload's local
       flows to 126.4 Gb/s.
   * - Certain requests first in both arbiters
     - The credit input then changes only the final valid and the counter,
       never the choice.
   * - Eight copies of the crossbar selects
     - The selects are the latest signals on the flit output path.

Size and timing
---------------

A trial synthesis of the router alone with the project's synthesis script,
on the RTL of commit 95e8089, gave 57,854 cells, 19,943 of them registers
and 921 clock gates, and 12,751 um2 of cells. Its estimate of the layout
met the 952 ps clock with 1 ps to spare. The tightest paths were the
crossbar to the flit output pins and VC allocation into the allocation
registers. The RTL of commit 41d9045, before local heads went first at the
lookup, gave 57,459 cells and 3 ps to spare. These figures rest on the
typical-only memory models and are estimates. No layout of this RTL had
been run at that point.
