Protocol models
===============

The link, epoch and repair rules of the quad are checked by two Murphi models
in ``model/murphi``, as the customer's requirements ask in the paragraph on
protocols that follows the section Design review. The message model follows
packets, credits and firmware across two quads. The pipeline model follows one
router clock by clock. Both are run by ``make model`` with Rumur, and the
generated C is built with ``-O2 -mcx16``.

Message model
-------------

``message.m`` contains three routers in two quads. Quad A holds router A0,
and quad B holds routers B0 and B1. The links are A0 to B0, B0 to B1 (an inner
link of quad B) and A0 to B1, with a U-turn path from B0 back to A0. Packets 1
and 2 are one flow from the network interface at A0 to B1, and packet 3 runs
from the network interface at B0 to B1, so packets of two input VCs meet at
the output VC from B0 to B1 and at the ejection port of B1.

Each packet is a head and a tail. Every port has one VC per epoch set
(``VCS_PER_SET`` = 1) and each VC holds one flit. A credit returns in the
same step as the flit leaves the receiving queue, and the sender can spend it
in its next step, which is the message-level form of a credit spent in the
cycle it arrives.

Route tables hold one entry per router for the destination B1. An entry is a
list of up to two ports taken in order (the first live one is used), the
local port, or the unreachable entry (8'hFF). Firmware computes the idle
tables from the faults it has read and prefers the path through B0. The
up*/down* phase is left to the pipeline model.

Any wire can fail, at most twice. Each end of a link between quads sees the
fault on its own step, and both routers of the inner link see it together.
Firmware polls the sticky old-set bit of each quad in turn and needs two
rounds in which no quad reports occupancy. It then writes the idle table in
both quads, advances the quads one at a time in either order, waits two more
clean rounds, and clears ``draining`` quad by quad. A fault during a drain
leads to a second repair once the first drain is cleared.

Pipeline model
--------------

``pipeline.m`` contains one router with input ports X (mesh) and L (local)
and output ports Y and Z. The rule named ``clock`` is one clock edge, and
the other rules are the inputs that can change between two edges: a flit at
an input, a credit at an output, a port that dies and a firmware access. The
stages are IR, RC, RD, VA, SA and ST, so a head in IR in cycle 0 is driven on
the link in cycle 5.

The tables T0 and T1 each hold an entry for two destinations, with an up mask
and a down mask over Y and Z. The lookup is shared, serves one head a cycle,
gives a table access the slot first, then a head at the local port L, then
the oldest waiting head, and reads both tables while ``draining`` is set. A head that needs T[E] for
promotion and was not looked up during the drain waits for a new lookup.
Route decode is repeated every cycle until VC allocation, against the current
``port_dead``, E and ``draining``. VC allocation uses the requests registered
in the previous cycle. Switch allocation spends a credit that arrives in the
same cycle. The output VC is kept past a tail for the next packet of the same
input VC unless another input VC requested it in the previous cycle.

Packets 1 and 2 enter on X in the down phase with an epoch and a destination
that the model chooses. Packet 3 enters on L in the up phase and in the
current epoch. An input VC holds two flits and an output VC has one credit.
Firmware writes T[!E] after a fault, with entries that avoid every port it
knows is dead, then advances and clears ``draining`` when the old set is
empty.

Properties
----------

Both models treat a flit or credit that the receiving state does not expect
as an error.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - An output VC has at most one owner, and the owner is routed to it
     - The same, and no output VC is held on a dead port
   * - Data
     - Every input VC and the ejection port see a head, then its own tail or
       abort
     - Every output VC sees a head, then its own tail or abort, tagged with
       the packet's epoch
   * - Order
     - Packets 1 and 2 leave B1 in order when they share an epoch and no
       fault touched either of them
     - Packets 1 and 2 leave the router in order under the same condition
   * - Credits
     - A counter never exceeds the depth, and on a live link credits plus
       queued flits equal the depth
     - A counter never exceeds the depth
   * - Deadlock
     - Every state other than the settled one has a move that changes it
     - The same
   * - Accounting
     - Every packet is delivered, aborted or discarded, and counted once
     - Every packet is forwarded, aborted or discarded, and counted once

The settled state has every packet counted, firmware idle and ``draining``
clear. Deadlock is checked with Rumur's stuttering detection, so a state in
which every enabled rule leaves the state unchanged is an error. In the
message model a firmware poll that would find the quad occupied is not
enabled, because it changes nothing, so a firmware that would poll for ever
shows as a deadlock.

Running
-------

``make model`` runs both models and fails when Rumur is missing, when a model
reports an error, or when a model runs past 300 s. ``make -C model/murphi
counterexamples`` sets each rule switch below back to the rule as first
written and fails unless every one of them gives a counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - message
     - 4,441,124
     - 18,719,983
     - 107 s
   * - pipeline
     - 10,967,388
     - 28,997,358
     - 84 s

These figures come from one ``make -C model/murphi -j2`` run on this machine
at 84d20ec, with the local head first at the lookup, 4 threads for each
model and the two models side by side, while sign-off runs shared the
machine. That run took 2 min 2 s in all, code generation and the C compile
included. With 14 threads each on an idle machine, the models as they
were before the lookup order changed took 48 s and 36 s.

What the models leave out
-------------------------

A first message model with two flits in each VC explored 19 million states
in four minutes before its liveness check had begun, so it was cut to one
flit and its deadlock check was changed to the stuttering form. A first
pipeline model passed 92 million states in five minutes. It was cut to one
credit on each output VC, to three kinds of entry in the tables that firmware
writes and to the down phase for packets from X, and the fields of a finished
packet are undefined.
Neither model includes the following.

* More than one VC per set, or packets longer than two flits.
* The ejection buffer of the network interface, which the message model
  takes as always ready.
* Flits lost inside a failing wire. A link is taken as faithful until an end
  marks it dead.
* A reset of either clock domain, the APB3 handshake and the refusals for
  ``route_enable``.
* Arbitration fairness. Both allocators use a fixed priority, and no
  property depends on it.
* Hop latency under load, which the testbench measures.
* Cycles in which the state keeps changing without progress (livelock).
  Only the stuttering form of deadlock is checked.

Decisions
---------

These readings were needed to write the models, and the specification should
state them.

* A head counts as crossed once it has been driven on a live link.
* The receiving side closes an open packet with an abort flit when its queue
  has room, and keeps one pending abort per VC until then.
* The abort flit takes no credit from the sender.
* A packet whose head was discarded keeps its input VC in discard until its
  tail or abort has arrived.
* The sending side counts no discard for the rest of a packet whose head
  crossed, because the receiving side aborts that packet and the network
  interface counts it.
* The local output of a router counts toward ``set_busy`` only while a packet
  holds it, and the credits of the shared ejection buffer count toward no
  set.
* A promoted packet keeps its VC index, takes the phase up, and is tagged
  with E from its head onward, also when it keeps an output VC past the
  previous tail.
* A firmware poll that finds a quad occupied restarts the count of clean
  rounds.

Findings
--------

Each finding below was seen as a counterexample with the rule as first
written. The models now carry the rule change that removed it, behind a
switch named in the table. The traces are in ``tests/cases/murphi``.

.. list-table::
   :header-rows: 1

   * - Switch
     - Failing case
     - Rule change
   * - ``COUNT_DROPPED_HEAD``
     - The end of A0 to B0 at B0 sees the fault first and drops the head of
       packet 1, which A0 sends before it sees the fault. Nothing ever counts
       packet 1.
     - The receiving side counts every head it drops on a dead port as a
       discarded packet.
   * - ``NO_CREDITS_FROM_DEAD_INPUT``
     - B0 sees the link from A0 dead and closes packet 1 with an abort. When
       the head and then the abort leave its queue, two credits go back to
       A0, which has not yet seen the fault and had spent one.
     - A dead input port returns no credits.
   * - ``IGNORE_CREDITS_ON_DEAD_OUTPUT``
     - A0 sees the link to B0 dead and reloads its counter to full. B0 has
       not seen the fault and returns the credit of the flit that leaves its
       queue, so the counter passes the depth.
     - A dead output port ignores its credit inputs.
   * - ``OPEN_PACKET_BUSY``
     - A0 sees the link to B0 dead while packet 1 is open at B0, and B0
       discards the head. No queue holds a flit of the old set, so firmware
       reads two clean rounds, then B0 sees the fault and queues an abort, and
       clearing ``draining`` in quad B is refused.
     - An input VC that holds an open packet counts toward ``set_busy`` of
       its set until its tail or abort has arrived.
   * - ``VA_MASKS_DEAD``
     - Port Z dies between the cycle in which a head is decoded to Z and the
       cycle of its VC allocation. The registered request is granted, and the
       packet holds an output VC on a dead port whose credits were reloaded.
     - VC allocation masks its registered requests with the current
       ``port_dead``.
   * - ``COUNT_UNSENT_HEAD``
     - A head wins switch allocation for Z, and Z dies before the crossbar
       traversal. Nothing is driven on the dead port, the head has left its
       head register and cannot be returned, and the packet is never counted.
     - A head that won switch allocation but finds its port dead is dropped,
       the rest of its packet is discarded, and the packet is counted as
       discarded.
   * - ``KEEP_NEEDS_SAME_SET``
     - Packet 1 is promoted to (Y, set 1). Packet 2 in the same input VC is
       not promoted and decodes to (Y, set 0). Read as "the same output
       port", the keep rule gives packet 2 the set-1 VC, so it enters the new
       set without a promotion and is looked up in the wrong table downstream.
     - The next packet keeps the output VC only when it decodes to the same
       port and the same set.

One further counterexample was in the model rather than the rules. A
promoted packet that kept the output VC past a promoted tail left with its
old epoch tag, because the model changed the tag only at VC allocation. The
model now changes it when the output VC is kept as well, and the RTL must do
the same.

With every switch at 1, neither model finds an error.

Bench cases
-----------

Each counterexample calls for a directed test. Cycle numbers count from the
head in the input register of the router named.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Dropped head
     - A packet is sent on a link between two quads, and the fault is raised
       so that the receiving quad's ``port_dead`` rises before the head
       arrives and the sending quad's after the tail has left.
     - DISCARDS of the receiving quad rises by one. No credit returns on that
       link.
   * - Abort credit
     - A two-flit packet stalls with only its head across a link between
       quads, and the fault reaches the receiving quad first.
     - The receiver closes the packet with an abort, the destination
       interface pads it and ABORTS rises by one. The sender's
       ``credit_in`` bits for that port stay low from the cycle the receiver
       sees the fault.
   * - Credit on a dead output
     - A packet crosses a link between quads, and the fault reaches the
       sending quad first, while the receiver still holds the flit.
     - The sender's counters read full and do not pass the depth when the
       receiver later frees the flit. The old set of the sender is not busy.
   * - Open packet at a drain
     - During a drain, a packet has its head across a link between quads and
       its tail upstream. The sending side sees the fault, the head is
       discarded downstream, and the receiving side sees the fault 20 cycles
       later.
     - STATUS bit 3 reads 1 until the abort has passed, and clearing
       ``draining`` succeeds after two clean rounds of reads.
   * - Stale VC request
     - A head is decoded to a port in cycle 2, and ``port_dead`` of that port
       rises at the start of cycle 3.
     - No output VC is granted on the dead port. The packet is decoded again
       in cycle 3 and leaves by another live port, is promoted, waits, or is
       discarded, as the epoch rules say.
   * - Head between SA and ST
     - A head wins switch allocation in cycle 4, and ``port_dead`` of its
       output rises at the start of cycle 5.
     - Nothing is driven on the port. The rest of the packet is discarded,
       ``discard`` pulses once and DISCARDS rises by one.
   * - Keep across sets
     - During a drain, packet P1 in an old-set VC is promoted to output Y,
       and P2 behind it in the same VC routes to Y in the old set without a
       promotion.
     - P1 leaves on Y in the new set and P2 on Y in the old set. P2 gets its
       output VC through VC allocation, one cycle after P1's tail.
   * - Kept promoted packet
     - During a drain, two packets in one old-set VC are both promoted to the
       same output port, back to back.
     - The second packet keeps the new-set output VC with no idle cycle, and
       its head and tail carry the new epoch.
