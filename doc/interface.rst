Interface specification
=======================

This document defines what is seen at the pins and registers of the quad
(module ``quad``) and of its hardened router (module ``router``). The
testbench is written from it. Widths are given for ``VCS_PER_SET`` = 3, the
value the design is built with, and written ``V`` where they follow the
parameter. Every figure that verification needs is stated once, in the table
of figures at the end.

Clocks, resets and modes
------------------------

The quad has two clock domains. ``clk`` runs the routers, the network
interfaces (NIs), the epoch controller and the core side of the APB3 slave.
``pclk`` runs the APB3 side of the slave and is asynchronous to ``clk``.
Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Both reset pins are asynchronous inputs that pass
a two-flop reset synchroniser in their own domain, and every flop behind
them has a synchronous reset.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, timed as related to ``clk``

In ``func`` the pins ``scan_en`` and ``test_mode`` are held at 0. In
``shift`` both are held at 1. The external delays below apply in ``func``
unless the table says otherwise. Every input has a minimum external delay
of 0 ps.

Ports of the quad
-----------------

``L`` stands for one of the eight boundary links ``n0 n1 e0 e1 s0 s1 w0
w1`` (north edge from west to east, east edge from north to south, south
edge from west to east, west edge from north to south). ``C`` stands for one
of the cores ``nw ne sw se``. The budget column gives the external delay
that the constraints use and, in parentheses, the time left inside the quad,
which is the period less the external delay and the 30 ps setup
uncertainty. Where revision B changes a budget, both are given.

.. list-table:: Ports of ``quad``
   :header-rows: 1
   :widths: 24 8 6 7 22 33

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 0.952 ns period
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core-domain reset, active low.
   * - ``pclk``
     - 1
     - in
     -
     - 10 ns period
     - APB3 clock.
   * - ``presetn``
     - 1
     - in
     - async
     -
     - APB3-domain reset, active low.
   * - ``flit_in_L_valid``
     - 1
     - in
     - clk
     - 430 ps (492 ps)
     - A flit is on the link in this cycle.
   * - ``flit_in_L_type``
     - 2
     - in
     - clk
     - 430 ps (492 ps)
     - Framing code of the flit.
   * - ``flit_in_L_vc``
     - 2
     - in
     - clk
     - 430 ps (492 ps)
     - VC index inside the epoch set, 0 to V-1.
   * - ``flit_in_L_epoch``
     - 1
     - in
     - clk
     - 430 ps (492 ps)
     - Epoch set of the flit.
   * - ``flit_in_L_data``
     - 128
     - in
     - clk
     - 430 ps (492 ps)
     - Flit data.
   * - ``credit_out_L``
     - 2V (6)
     - out
     - clk
     - 619 ps (303 ps)
     - Credits returned to the neighbour, bit q for VC q, from a register.
   * - ``flit_out_L_valid``, ``_type``, ``_vc``, ``_epoch``, ``_data``
     - 1, 2, 2, 1, 128
     - out
     - clk
     - A 381 ps (541 ps), B 476 ps (446 ps)
     - Flit sent to the neighbour, fields as on the input.
   * - ``credit_in_L``
     - 2V (6)
     - in
     - clk
     - A 333 ps (589 ps), B 380 ps (542 ps)
     - Credits from the neighbour, bit q for VC q.
   * - ``core_C_inj_valid``
     - 1
     - in
     - clk
     - 380 ps (542 ps)
     - The core offers a word.
   * - ``core_C_inj_data``
     - 128
     - in
     - clk
     - 380 ps (542 ps)
     - Word offered by the core.
   * - ``core_C_inj_ready``
     - 1
     - out
     - clk
     - 380 ps (542 ps)
     - The NI takes the word in this cycle if valid is high.
   * - ``core_C_ej_valid``
     - 1
     - out
     - clk
     - 380 ps (542 ps)
     - The NI offers a word to the core.
   * - ``core_C_ej_data``
     - 128
     - out
     - clk
     - 380 ps (542 ps)
     - Word offered to the core.
   * - ``core_C_ej_ready``
     - 1
     - in
     - clk
     - 380 ps (542 ps)
     - The core takes the word in this cycle if valid is high.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - 5 ns (4.97 ns)
     - APB3 control.
   * - ``apb_paddr``
     - 16
     - in
     - pclk
     - 5 ns (4.97 ns)
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - 5 ns (4.97 ns)
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - 5 ns (4.97 ns)
     - Read data, valid when PREADY is high in the access phase.
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - 5 ns (4.97 ns)
     - The access completes in this cycle.
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - 5 ns (4.97 ns)
     - The access is refused. Valid with PREADY.
   * - ``link_fault``
     - 12
     - in
     - async
     -
     - Level from the tile, one bit for each link, passed through a
       two-flop synchroniser.
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     -
     - 0 in ``func``, 1 in ``shift``. ``test_mode`` also enables every
       clock gate.
   * - ``scan_in``
     - 37
     - in
     - clk, pclk
     - shift only, 4 ns (5.97 ns)
     - Scan chain inputs.
   * - ``scan_out``
     - 37
     - out
     - clk, pclk
     - shift only, 4 ns (5.97 ns)
     - Scan chain outputs. They carry no function in ``func`` and the
       testbench does not check them.

The budget of ``credit_out_L`` is not given in the requirements. It is derived
from the neighbour, which is a copy of this quad and assumes that credits
reach its pins 333 ps after the clock edge. The quad's credit output must
therefore reach its own pin within 333 ps, which is an external delay of
952 - 333 = 619 ps and leaves 303 ps after the setup uncertainty. Revision
A's figure is kept in revision B, so the ECO does not touch the credit
outputs.

Bits 0 to 31 of the scan ports are the routers' chains, eight for each
router in the order NW, NE, SW, SE. Bits 32 to 35 are the top's ``clk``
chains and bit 36 is the ``pclk`` chain.

Links and cores
~~~~~~~~~~~~~~~

Each boundary link and each core belongs to one corner router. Bit
``link_fault[i]`` marks link i dead at both of its routers (at one router
for a boundary link).

.. list-table:: Links, routers and fault bits
   :header-rows: 1

   * - Link
     - Router and port
     - ``link_fault`` bit
   * - ``n0``
     - NW ``yo``
     - 0
   * - ``n1``
     - NE ``yo``
     - 1
   * - ``e0``
     - NE ``xo``
     - 2
   * - ``e1``
     - SE ``xo``
     - 3
   * - ``s0``
     - SW ``yo``
     - 4
   * - ``s1``
     - SE ``yo``
     - 5
   * - ``w0``
     - NW ``xo``
     - 6
   * - ``w1``
     - SW ``xo``
     - 7
   * - NW to NE
     - NW ``xi``, NE ``xi``
     - 8
   * - NE to SE
     - NE ``yi``, SE ``yi``
     - 9
   * - SW to SE
     - SW ``xi``, SE ``xi``
     - 10
   * - NW to SW
     - NW ``yi``, SW ``yi``
     - 11

Core ``C`` is served by NI ``C``, which is joined to the ``lc`` port of
router ``C``. The inner links are wires between the routers' pins with no
register between them.

Ports of the router
-------------------

The router's ports are named in its own frame, which is that of the
north-west copy. ``xo`` and ``yo`` are the outer vertical and horizontal
edges, ``xi`` and ``yi`` the inner ones, and ``lc`` is the local port to the
NI. Wherever the four mesh ports form a vector (table masks, ``port_dead``),
bit 0 is ``xo``, bit 1 ``yo``, bit 2 ``xi`` and bit 3 ``yi``. The copies are
placed R0 (NW), MY (NE), MX (SW) and R180 (SE).

The router is constrained to revision B from its first layout. The budget
column gives the external delay in the router's own constraints and, in
parentheses, the time left inside the router. The top keeps about 55 ps of
each boundary path for its port buffer, its wire and the derate on its own
clock.

.. list-table:: Ports of ``router``, with P one of ``xo yo xi yi lc``
   :header-rows: 1
   :widths: 24 8 6 7 22 33

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, pin at the inner corner.
   * - ``rst_n``
     - 1
     - in
     - clk
     -
     - Synchronous reset, active low, already synchronised and
       stretched in the top.
   * - ``P_flit_in_valid``, ``_type``, ``_vc``, ``_epoch``, ``_data``
     - 1, 2, 2, 1, 128
     - in
     - clk
     - 485 ps (437 ps)
     - Flit received on port P. Taken into the input register beside the
       pin.
   * - ``P_credit_out``
     - 2V (6)
     - out
     - clk
     - 674 ps (248 ps)
     - Credits for port P's input queues, from a register.
   * - ``P_flit_out_valid``, ``_type``, ``_vc``, ``_epoch``, ``_data``
     - 1, 2, 2, 1, 128
     - out
     - clk
     - 532 ps (390 ps)
     - Flit sent on port P, driven by the crossbar from the registered
       switch grant.
   * - ``P_credit_in`` (mesh ports)
     - 2V (6)
     - in
     - clk
     - 437 ps (485 ps)
     - Credits for port P's output VCs. They can be spent in the cycle
       they arrive.
   * - ``lc_credit_in``
     - 1
     - in
     - clk
     - 437 ps (485 ps)
     - One credit for the NI's shared ejection buffer.
   * - ``cfg_valid``
     - 1
     - in
     - clk
     - 300 ps (622 ps)
     - Table access request, held until ``cfg_done``.
   * - ``cfg_write``
     - 1
     - in
     - clk
     - 300 ps (622 ps)
     - 1 for a write, 0 for a read.
   * - ``cfg_table``
     - 1
     - in
     - clk
     - 300 ps (622 ps)
     - 0 for T0, 1 for T1.
   * - ``cfg_addr``
     - 8
     - in
     - clk
     - 300 ps (622 ps)
     - Table word.
   * - ``cfg_wdata``
     - 32
     - in
     - clk
     - 300 ps (622 ps)
     - Write data.
   * - ``cfg_done``
     - 1
     - out
     - clk
     - 300 ps (622 ps)
     - One-cycle pulse when the access has been performed.
   * - ``cfg_rdata``
     - 32
     - out
     - clk
     - 300 ps (622 ps)
     - Read data, valid with ``cfg_done``.
   * - ``epoch``
     - 1
     - in
     - clk
     - 300 ps (622 ps)
     - Current epoch E.
   * - ``draining``
     - 1
     - in
     - clk
     - 300 ps (622 ps)
     - A drain is in progress.
   * - ``port_dead``
     - 4
     - in
     - clk
     - 300 ps (622 ps)
     - Mesh port p is dead. Held until reset.
   * - ``set_busy``
     - 2
     - out
     - clk
     - 300 ps (622 ps)
     - Bit s is 1 while epoch set s is occupied in this router.
   * - ``discard``
     - 1
     - out
     - clk
     - 300 ps (622 ps)
     - One-cycle pulse for each packet discarded.
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     -
     - As at the quad.
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - clk
     - shift only, 5 ns (4.97 ns)
     - The router's scan chains, stitched by the flow.

The control group (``cfg_*``, ``epoch``, ``draining``, ``port_dead``,
``set_busy``, ``discard``) runs between registers in the top and the
router. The top is given 300 ps for its clock-to-output time and wire, and
the router the rest of the cycle.

A table access is performed within 4 cycles of ``cfg_valid`` rising. The
router performs every access it gets. Refusals are decided in the top.

Flits and packets
-----------------

A flit is 128 data bits with ``valid``, a two-bit type, a two-bit VC index
and the epoch bit. The VC that a flit occupies on a link is ``{epoch, vc}``,
numbered ``q = epoch * V + vc``, so a port has 2V VCs.

.. list-table:: Flit types
   :header-rows: 1

   * - Code
     - Type
     - Meaning
   * - 0
     - head
     - First flit of a packet. Its data is the header word.
   * - 1
     - body
     - Any flit between head and tail.
   * - 2
     - tail
     - Last flit of a packet.
   * - 3
     - abort
     - Ends a packet in place of its tail. Its data has no meaning.

A packet is one head, 0 to 62 bodies and one tail, 2 to 64 flits in all.
Only a router's input port on a dead link creates an abort flit. After that
every router and NI treats it as the end of the packet.

The header word is word 0 of the packet as the core writes it.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - destination
     - Network address 0 to 1023, the index into the route tables.
   * - 10
     - phase
     - Up*/down* phase, owned by the network. The source NI clears it to
       0 (up). A router sets it to 1 (down) when it sends the head out of
       a port of the down mask, and a promoting router clears it.
   * - 16:11
     - length
     - Number of flits less one, 1 to 63. The value 0 is illegal and is
       treated as 1.
   * - 127:17
     - core
     - The core's own, passed unchanged.

The destination core receives the header with bit 10 as the network left
it. A checker that does not model the route ignores that bit.

A packet keeps one VC index from source to destination, equal to the
destination modulo V. The NI sets it at injection. A router grants a packet
only the output VC with that index in the packet's epoch set, and every
flit that leaves an output carries that output VC's ``{epoch, vc}``. Every
flit of a promoted packet therefore carries the new epoch, head and tail
included, also when the packet keeps an output VC past the tail of the
packet in front.

Credits
-------

Each mesh link carries one credit bit for each VC in every cycle, in the
direction opposite to its flits. A receiver returns a credit for VC q in
the cycle after a flit of VC q leaves its input queue (the credit outputs
come from a register). A sender
holds one counter for each VC of each output, reset to the receiver's depth
for that VC, decrements it when it sends a flit and increments it for each
returned credit.

A credit that arrives in a cycle can be spent by the switch allocator in
that same cycle, so a flit on that VC can be on the link in the next cycle.
When a credit arrives for a VC in the cycle in which a flit of that VC is
granted, both take effect and the counter is unchanged. A neighbour must
never return more credits for a VC than it has received flits. The quad does
not check this.

.. list-table:: Input queue of a mesh port at ``VCS_PER_SET`` = 3
   :header-rows: 1

   * - Queue q
     - ``{epoch, vc}``
     - Depth
     - Base address
   * - 0
     - 0, 0
     - 22
     - 0
   * - 1
     - 0, 1
     - 22
     - 22
   * - 2
     - 0, 2
     - 21
     - 44
   * - 3
     - 1, 0
     - 21
     - 65
   * - 4
     - 1, 1
     - 21
     - 86
   * - 5
     - 1, 2
     - 21
     - 107

The depths sum to the 128 entries of the port's memory pair. At
``VCS_PER_SET`` = 2 every queue holds 32 entries and at 1 every queue holds
64. A neighbour's credit counters toward the quad reset to this table, and
so do the quad's counters toward a neighbour.

The local port differs in both directions. From the NI to the router, the
router's local input has a flop queue of LOCAL_DEPTH = 6 entries for each
VC and returns credits on ``lc_credit_out``, one bit for each VC. The NI's
counters reset to 6. The round trip from the NI spending a credit to that
credit being usable again at the NI must not exceed 6 cycles for a streaming
flow. From the router to the NI, the NI has one shared ejection buffer of
EJECT_DEPTH = 8 flits. The router's local output has a single counter reset
to 8 and ``lc_credit_in`` returns at most one credit a cycle. The local
output is held by one packet from head to tail, so the core receives
packets unbroken.

Credits on a dead port are given under Fault against a packet in flight.

Core ports
----------

Both core ports use valid and ready. A word moves at a ``clk`` edge at which
both are high. Once the side that offers a word raises valid, it holds valid
and the word until the word moves. The quad keeps this rule on the ejection
port and requires it of the core on the injection port. A core may pause
between words of a packet by leaving valid low.

The core writes a packet as length + 1 words, header first, with no framing
on the port. ``core_C_inj_ready`` is low while ``route_enable`` is clear,
while the core domain is in reset and while the injection queue (128 flits)
has no free entry. The NI sends a packet's head to the router only when the
whole packet is in its queue, so a core that pauses in mid-packet holds no
resource in the network. The NI sets the VC index, sets the epoch to E as
seen when the head is sent, and clears header bit 10.

The NI delivers each packet to its core as length + 1 words, header first,
one packet at a time. A packet that ends with an abort flit delivers the
words received before the abort followed by zero words up to length + 1,
and increments ABORTS. The abort flit itself is not delivered.

Latency
-------

A head that is at a router's input pins in cycle 0 is at its output pins in
cycle 5 when nothing else is in the router. The inner links have no
register, so a head that enters the quad on a boundary link and crosses n
routers leaves in cycle 5n. Hop latency is this figure for one router.

At zero load, a packet whose last word is accepted at ``core_C_inj`` in
cycle 0 has its head on the output pins of router ``C`` in cycle 9. A head
that is at the input pins of router ``C`` in cycle 0 and is bound for core
``C`` moves on ``core_C_ej`` in cycle 7 if ``core_C_ej_ready`` is high in
that cycle.

A body or tail flit that is at a router's input pins in cycle 0 and finds
its VC's queue empty is at the output pins in cycle 2. The queue is empty
when every earlier flit of the VC has left the router, as after a sender
pauses within a packet. The figure holds when the flit's packet holds its
output VC, that VC has a credit, and no other flit competes for the output
port or for the switch at the flit's input port. A body or tail flit that
enters the quad on a boundary link and finds its queue empty at each of n
routers leaves on a boundary link in cycle 2n. A packet from a core reaches
its first router one flit a cycle, because the NI sends a packet only once
it holds all of it, so without contention this case arises only behind a
boundary link's sender that pauses.

Register map
------------

The slave decodes ``apb_paddr[15:2]``. Registers are 32 bits wide and read
as 0 in every bit not listed. A register marked pclk is served in the
``pclk`` domain with no wait state. Every other register and the tables are
in the ``clk`` domain and are reached through a request and acknowledge
handshake, with PREADY low until the ``clk`` side answers.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 16 10 8 52

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - clk
     - Bit 0 ``route_enable``. Writing 1 sets it and writing 0 has no
       effect. Only a core reset clears it. Bit 1 ``draining``. Writing 0
       clears it and writing 1 has no effect.
   * - 0x0004
     - ADVANCE
     - W
     - clk
     - A write with bit 0 set makes E equal to !E and sets ``draining``.
       A write with bit 0 clear has no effect. Reads return 0.
   * - 0x0008
     - STATUS
     - R
     - clk
     - Bit 0 E. Bit 1 ``draining``. Bit 2 ``route_enable``. Bit 3 old set
       occupied, sticky, cleared by a read of STATUS. Bits 9:8 the OR of
       ``set_busy`` over the four routers and the four NIs in the cycle
       of the read.
   * - 0x000C
     - FAULTS
     - R
     - clk
     - Bits 11:0 the synchronised ``link_fault`` bits, each sticky until
       a core reset.
   * - 0x0010
     - ABORTS
     - R
     - clk
     - Bits 15:0 the number of aborted packets that the four NIs padded.
       Saturates at 0xFFFF and is cleared by a read.
   * - 0x0014
     - DISCARDS
     - R
     - clk
     - Bits 15:0 the number of packets that the four routers discarded.
       Saturates at 0xFFFF and is cleared by a read.
   * - 0x0020
     - RESET_STATUS
     - R/W1C
     - pclk
     - Bit 0 core reset seen, sticky, cleared by writing 1. Bit 1 the core
       domain is in reset now.
   * - 0x0024
     - ID
     - R
     - pclk
     - Constant 0x1CA17E01.
   * - 0x8000 to 0x9FFF
     - TABLE
     - RW
     - clk
     - Route table words. ``paddr[12:11]`` router (0 NW, 1 NE, 2 SW,
       3 SE), ``paddr[10]`` table (0 T0, 1 T1), ``paddr[9:2]`` word.

Every other address is unmapped. A write to CONTROL is one request, so if
any part of it is refused, none of it takes effect. To write CONTROL without
clearing ``draining``, write 0x2.

The old set is set !E. It is occupied when any router's ``set_busy[!E]`` is
1 or any NI holds a packet of set !E in its sending state or on its link to
the router. Flits in an NI's ejection buffer and the credits of that buffer
belong to neither set. STATUS bit 3 is set in every ``clk`` cycle in which
the old set is occupied. A read returns the bit and clears it, and
occupancy in the cycle of the read sets it again.

A router's ``set_busy[s]`` is 1 while a queue of set s holds a flit, while
an input VC of set s holds an open packet (head received, tail or abort
not), while an output VC of set s on a live port has credits outstanding or
is held by a packet, and while the local output is held by a packet of set
s. An open packet keeps its set busy even when none of its flits is queued.
An old-set packet that is open at a link when the receiving side sees the
link dead therefore keeps STATUS bit 3 of the receiving quad at 1 until its
abort has left the quad's routers, and a clear of ``draining`` in that time is
refused.

ABORTS and DISCARDS count up to four events a cycle. An event in the cycle
of a read is counted after the clear, so none is lost. DISCARDS counts one
for each packet that a router discards at its head. That is a head whose
entry is 0xFF, a head that cannot be promoted while ``draining`` is set,
and the two cases of a dead port given under Fault against a packet in
flight. The rest of a packet whose head was driven on a link before the
link died is not counted in DISCARDS. It is counted in ABORTS by the NI
that pads it, if its destination is in this quad.

RESET_STATUS bit 0 is set in every ``pclk`` cycle in which the ``pclk``
side sees the core domain in reset, and a set wins over a clear in the same
cycle. The APB3 reset also sets bit 0. After power-on both domains are
reset, so bit 0 reads 1 until firmware clears it, whichever reset ends
first. After an APB3 reset alone bit 0 reads 1 as well, although the core
domain was not reset.

Route table entries
~~~~~~~~~~~~~~~~~~~

Each router has two tables, T0 and T1, of 256 words. Destination d is held
in word d / 4, byte d mod 4 (bits ``8*(d mod 4)+7`` down to ``8*(d mod
4)``). The tables are memories and keep their content through both resets.
Their content after power-on is unknown.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - up mask
     - Mesh ports usable in the up phase, bit order ``xo yo xi yi``.
   * - 7:4
     - down mask
     - Mesh ports usable in the down phase.

An entry of 0x00 sends the packet to this router's NI. An entry of 0xFF
marks the destination unreachable. The packet is discarded at this router
and counted, whether or not ``draining`` is set. The route rule is given in
the quad specification, section Route table and up*/down* rule.

Refusals
~~~~~~~~

A refused access completes with PSLVERR and has no effect. A refused read
returns 0.

.. list-table:: Refusals
   :header-rows: 1

   * - Access
     - Refused when
   * - Any unmapped address
     - Always.
   * - Write to STATUS, FAULTS, ABORTS, DISCARDS or ID
     - Always.
   * - Any access to a ``clk``-domain register or table
     - The ``pclk`` side sees the core domain in reset.
   * - Table access to T[E]
     - ``route_enable`` is set.
   * - Any table access
     - ``draining`` is set.
   * - Any write to ADVANCE
     - ``draining`` is set.
   * - Write to CONTROL with bit 1 clear
     - ``draining`` is set and the old set is occupied in the cycle in
       which the write is performed.

While ``route_enable`` is clear and ``draining`` is clear, both tables can be
read and written. Writing 0 to bit 1 of CONTROL while ``draining`` is
already clear is never refused.

APB3 timing
~~~~~~~~~~~

An access to a ``pclk`` register, an unmapped address or a write to a
read-only register completes in its first access-phase cycle. An access
that is refused because the core domain is in reset also completes in its
first access-phase cycle. Every other access completes in at most 16
access-phase cycles, the first included. ``apb_pslverr`` and
``apb_prdata`` are driven only in the cycle in which ``apb_pready`` is high,
and are 0 otherwise.

Where requests meet
-------------------

Table access against lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A router has one lookup a cycle and single-port tables. When a table access
and a lookup fall in one cycle, the table access is performed first and the
lookup is delayed by one cycle. An access holds the table port for one
cycle, so it delays at most one lookup by one cycle. A lookup that follows
a write to the same entry sees the new entry. Outside a drain, T[E] can be
written only while ``route_enable`` is clear. A head that arrives on a mesh
port in that state is looked up in the table as it is in the cycle of its
lookup. During a drain every lookup reads both tables and every table access
is refused, so the two never meet.

Simultaneous heads at the lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five input ports share the lookup. A head from ``lc`` is served first,
ahead of older mesh heads, and local heads among themselves in order of
age. Mesh heads are then served oldest first, age being the cycle in which
the head was at the router's input pins, and heads of equal age in port
order ``xo``, ``yo``, ``xi``, ``yi``. Each head served ahead of a head adds
one cycle to that head's hop. With k mesh heads at the pins in one cycle
and no other contention, head i in this order (i from 0) leaves in cycle
5 + i, and one cycle later for each local head served in between.

Allocation
~~~~~~~~~~

The VC and switch allocators are round-robin among their requesters. Where
packets of different flows compete for an output VC, an output port or the
local output, the order between them is free. A packet that follows another
in the same input VC and decodes to the same output port and the same epoch
set keeps the output VC past the tail, unless another input VC requested
that output VC in the previous cycle. A packet that decodes to the same
port in the other set, as an old-set packet behind a promoted one does,
gets its output VC through VC allocation.

A kept output VC streams the packets of one flow without an idle cycle when
they have three or more flits, their flits and credits are there, and no
lookup is delayed by another head or a table access. Three flits are the
shortest packets that stream in this way. Under the same conditions a flow
of two-flit packets leaves exactly one idle cycle between consecutive
packets, because the next head can leave no earlier than three cycles after
the head in front. From the cycle in which the first head is at the output
pins to the cycle in which the last tail is there, n packets of three or
more flits take n times their length, and n two-flit packets take 3n - 1
cycles. The full rate of the requirements holds for packets of five or more
flits under a permutation, in which each core and each incoming boundary
link carries packets for one destination and each destination receives
from one of them. At the local output, which one packet holds at a time, a packet
from another input VC than the packet in front leaves one idle cycle after
that packet's tail.

A credit and a flit in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is spendable in the cycle it arrives, as stated under Credits. On
the receiving side, a flit can arrive for a VC in the cycle in which another
flit of that VC leaves the queue. Both take effect.

Epoch change against a packet in injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet keeps the epoch with which its head left the NI. The NI takes a new
E only at a packet boundary. The cycle in which the NIs see an ADVANCE is
not visible at the pins, so a packet whose head may have left an NI before
PREADY of the ADVANCE write can carry either epoch. Every packet whose last
word enters an NI after PREADY of the ADVANCE write carries the new epoch.

Fault against a packet in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault reaches ``port_dead`` within 4 ``clk`` cycles of the first edge that
samples ``link_fault`` high. In that window the link may still carry flits
and credits in both directions, and the testbench treats them as lost. From
then on the following holds.

.. list-table:: Effect of a dead port p
   :header-rows: 1

   * - Side
     - Effect
   * - Sending side
     - ``flit_out_valid`` of p stays 0. The output credit counters of p
       reload to full and stay full, because ``credit_in`` of p is
       ignored. p is left out of ``set_busy``. The rest of a packet whose
       head was already driven on p is discarded in this router, with its
       credits returned upstream, and is not counted. A packet that holds
       an output VC on p and whose head has not won switch allocation
       returns to route decode.
   * - Sending side, head granted
     - A head that won switch allocation for p in the cycle before
       ``port_dead`` of p rises is not driven. The rest of its packet is
       discarded, ``discard`` pulses once and DISCARDS rises by one.
   * - Receiving side
     - Flits that arrive on p are dropped. Each head dropped this way
       pulses ``discard`` once and adds one to DISCARDS. ``credit_out`` of
       p stays 0, also for flits that leave p's queues afterwards.
   * - Receiving side, open packet
     - Each packet that is open in p's input VCs (head received, tail not)
       is closed with an abort flit after its last received flit. The
       abort takes no credit from the sender. If the VC's queue is full,
       the abort waits for a free entry, and each VC holds at most one
       waiting abort.
   * - Destination NI
     - An aborted packet is padded to length + 1 words and counted in
       ABORTS.
   * - Heads routed afterwards
     - VC allocation masks its requests with ``port_dead`` of its own
       cycle, so no head takes a VC on p. A head decoded to p in the cycle
       before ``port_dead`` of p rises gets no grant and is decoded again
       in the next cycle. It then leaves by another live port, is
       promoted, waits or is discarded, as the epoch rules say.

A boundary link that dies while the quad is sending leaves the neighbour
with a packet that has no tail. The neighbour's own receiving side closes
it.

Epochs, drains and a head with no live port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head whose masked route has no live port is promoted when ``draining`` is
set and its epoch is not E. It is looked up in T[E], its epoch becomes E,
its phase becomes up and it keeps its VC index. A head that cannot be
promoted waits while ``draining`` is clear and is discarded and counted
while ``draining`` is set.

Order
~~~~~

Packets of one flow (one source core, one destination, one epoch) are
delivered in the order in which their first words entered the source NI.
When a link fault or an epoch change affects either of two packets of a
flow, the order between those two is not kept, and the reference model
accepts both orders. A packet is affected when it is promoted, when it is
aborted, when it is rerouted because a port died, or when the two packets
carry different epochs. Packets of different flows have no order. Cores
number their packets where order matters across faults and epoch changes.

Resets
------

A reset of one domain leaves the other domain running.

The core reset passes a two-flop synchroniser and a stretch counter, which
holds it for 32 cycles after the synchroniser releases it. If edge a is the
first to sample ``rst_n`` low and edge b the first to sample it high again,
the core domain's flops take their reset values at every edge from a + 3 to
b + 33, and the first edge at which they update normally is b + 34. A core
reset therefore lasts 31 cycles longer than ``rst_n`` is seen low, and at
least 32 cycles. The first cycle after the reset is the cycle that ends at
edge b + 34, and a transfer presented in it is the first that can be
accepted. A pulse that no ``clk`` edge samples is not seen.

The same stretched reset drives the routers, the NIs,
the epoch controller, the fault synchronisers, the counters and the ``clk``
side of the APB3 handshake. The ``pclk`` side sees it through a two-flop
synchroniser, which the 32-cycle stretch (three ``pclk`` periods) always
reaches.

The APB3 reset acts on the ``pclk`` side of the slave, RESET_STATUS and the
``clk`` side of the handshake. If edge a' is the first ``pclk`` edge to sample
``presetn`` low and b' the first to sample it high, the ``pclk`` side takes
its reset values at every edge from a' + 2 to b' + 1. The first cycle out of
reset is the cycle that ends at edge b' + 2.

.. list-table:: Ports while one domain is in reset
   :header-rows: 1

   * - Port
     - Core domain in reset
     - APB3 domain in reset
   * - ``flit_in_L_*``
     - Ignored
     - Normal
   * - ``credit_in_L``
     - Ignored
     - Normal
   * - ``flit_out_L_valid``
     - 0
     - Normal
   * - ``credit_out_L``
     - 0
     - Normal
   * - ``core_C_inj_ready``
     - 0
     - Normal
   * - ``core_C_ej_valid``
     - 0
     - Normal
   * - APB3
     - ``pclk`` registers served. Every other access completes with
       PSLVERR, including one already waiting when the reset began.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. No access
       completes.
   * - ``link_fault``
     - Not sampled. FAULTS clears.
     - Normal

No port accepts a transfer while the logic behind it is in reset. The
neighbouring quads and the cores are reset with the quad's core domain, so
they send nothing in that time.

What the first cycle after a reset sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset E is 0, ``draining`` and ``route_enable`` are clear,
every credit counter is full, every queue is empty, ABORTS, DISCARDS and
FAULTS are 0 and the tables hold what they held before. In the first cycle
out of reset the mesh inputs accept a flit, which is routed on the table of
its epoch. ``core_C_inj_ready`` stays low until firmware sets
``route_enable``. A fault bit whose input is still high is set again in
FAULTS within 4 cycles. An APB3 access whose setup phase comes before the
``pclk`` side sees the reset end completes with PSLVERR. RESET_STATUS bit 1
shows which case applies. The first access after that is served and sees
the values above.

After an APB3 reset alone the ``clk`` domain keeps its state and traffic
continues. An access in the first ``pclk`` cycle out of reset is served
normally. An access that was waiting when ``presetn`` fell is abandoned, and
the register or table word it addressed is either written or left
unchanged. The same holds for a table write that a core reset interrupts.

Figures for verification
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``VCS_PER_SET``
     - 3 (range 1 to 3)
   * - VCs on each port
     - 6
   * - Mesh input queue depths, queues 0 to 5
     - 22, 22, 21, 21, 21, 21
   * - Mesh input queue base addresses
     - 0, 22, 44, 65, 86, 107
   * - LOCAL_DEPTH (router local input, each VC)
     - 6
   * - EJECT_DEPTH (NI ejection buffer, shared)
     - 8
   * - NI injection queue
     - 128 flits
   * - Hop latency at zero load
     - 5 cycles, input pins to output pins of one router
   * - Hop latency with i heads served ahead at the lookup
     - 5 + i cycles
   * - Hop latency limit of the specification
     - 6 cycles without contention
   * - Core port to router at zero load
     - 9 cycles, last word accepted at ``core_C_inj`` to head on the output
       pins of router ``C``
   * - Router to core port at zero load
     - 7 cycles, head at the input pins of router ``C`` to header moved on
       ``core_C_ej``, with ``core_C_ej_ready`` high in that cycle
   * - Latency of a body or tail flit that finds its queue empty
     - 2 cycles for each router, input pins to output pins
   * - Back-to-back packets of one flow on one VC
     - No idle cycle with 3 or more flits, 3n - 1 cycles for n packets of
       2 flits
   * - Port throughput
     - 1 flit a cycle, 134 Gb/s, packets of 5 or more flits, under a
       permutation of sources and destinations
   * - Local output, next packet from another input VC
     - 1 idle cycle after the tail in front
   * - Core reset stretch
     - at least 32 ``clk`` cycles
   * - Fault reaction
     - at most 4 ``clk`` cycles
   * - ABORTS, DISCARDS width
     - 16 bits, saturating
   * - NI counters toward the local input
     - 3 bits (0 to 6)
   * - Local output counter
     - 4 bits (0 to 8)
   * - APB3 access completion
     - at most 16 access-phase cycles, the first included
   * - ID
     - 0x1CA17E01

The widths below follow the depth of the deepest mesh queue, and so
``VCS_PER_SET``.

.. list-table:: Counter widths by ``VCS_PER_SET``
   :header-rows: 1

   * - ``VCS_PER_SET``
     - Mesh credit counters
     - Mesh input queue count
     - Destination FIFO pointers
     - Destination FIFO count
   * - 3
     - 5 bits (0 to 22)
     - 5 bits (0 to 22)
     - 4 bits
     - 5 bits (0 to 10)
   * - 2
     - 6 bits (0 to 32)
     - 6 bits (0 to 32)
     - 4 bits
     - 5 bits (0 to 15)
   * - 1
     - 7 bits (0 to 64)
     - 7 bits (0 to 64)
     - 5 bits
     - 6 bits (0 to 31)
