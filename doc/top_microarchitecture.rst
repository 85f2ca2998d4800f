Quad top-level microarchitecture
================================

The top of the quad contains the four network interfaces, the epoch-marker
controller, the APB3 slave, the link-fault synchronisers and the reset
logic. The four routers are wired to the boundary links and to each other
in ``quad``, and the inner links between them have no register. The RTL is
in ``rtl/quad``. What is seen at the pins and registers is defined in the
interface specification, and this page describes how the top logic
produces it.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Contents
   * - ``quad_ni``
     - ``u_ni_nw``, ``u_ni_ne``, ``u_ni_sw``, ``u_ni_se``
     - ``clk``
     - ``quad_ni_inject`` (``u_inject``) and ``quad_ni_eject``
       (``u_eject``)
   * - ``quad_epoch``
     - ``u_epoch``
     - ``clk``
     - E, ``draining``, ``route_enable``, occupancy, ABORTS and DISCARDS
   * - ``quad_apb``
     - ``u_apb``
     - ``pclk`` and ``clk``
     - APB3 slave, handshake, table accesses to the routers' ``cfg`` ports
   * - ``quad_faults``
     - ``u_faults``
     - ``clk``
     - ``link_fault`` synchronisers, sticky faults, ``port_dead``
   * - ``reset_sync``
     - ``u_core_reset``, ``u_apb_reset``
     - ``clk``, ``pclk``
     - Reset synchronisers
   * - ``quad_reset_stretch``
     - ``u_reset_stretch``
     - ``clk``
     - Core reset stretch

Network interface
-----------------

Injection queue and framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_C_inj_ready`` comes from a register. The word register takes
``core_C_inj_data`` in every cycle in which ready is high, and a valid flop
beside it records whether a transfer took place. In the next cycle the word
is written into the queue, which is two ``ram_1r1w_128x64`` memories holding
bits 63:0 and 127:64 at the same address.

A counter of accepted words that have not yet been issued to the router
(the word register included) decides ready. Ready is set for the next cycle
when ``route_enable`` is set, the core reset is not about to be asserted,
and the count plus the current ready is below 128. Ready therefore
allows for the word that may arrive while it is still high, and the queue
cannot overflow.

A write-side counter holds the number of words still to come in the packet
being written. When it is 0 the word is a header. Bit 10 is cleared on the
way into the memory, the length field is loaded into the counter (0 is
taken as 1), and the VC index is formed from the destination. At
``VCS_PER_SET`` = 3 the index is the destination modulo 3, computed from the
sum of its five base-4 digits because 4 is 1 modulo 3. When the last word
of a packet is written, a descriptor with the packet's VC index and length
is pushed into a descriptor queue. The head of a packet is sent only when
its descriptor exists, so a packet leaves only when all its words are in the
queue.

Every packet has at least two words, so at most 64 complete packets fit in
the 128 entries, and the descriptor queue has 64 entries with no flow
control of its own. The oldest descriptor is held in a register of its own,
so the 64-way read of the descriptor queue is not in series with the credit
check that decides an issue.

Issue
~~~~~

In each cycle the NI issues at most one flit. When no packet is being sent
and a descriptor is ready, the head is issued if VC ``{E, vc}`` has a credit.
E is sampled in that cycle and kept for the rest of the packet. While a
packet is being sent, its next flit is issued if its VC has a credit, and
the flit is a tail when it is the last one. An issue reads the queue at the
read pointer and spends the credit. The memory data and a register of type,
VC and epoch meet one cycle later in the flit register that drives
``lc_flit_in`` of the router.

.. list-table:: Injection of a packet at zero load
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The core presents the last word of the packet with ready high.
   * - 1
     - Word register. The word is written and the descriptor pushed.
   * - 2
     - The head is issued. Queue read and credit spent.
   * - 3
     - Queue data and flit tags.
   * - 4
     - Flit register. The head is at the router's ``lc_flit_in`` pins.

The head of the next packet can be issued in the cycle after the tail of
the previous one, so a core that supplies one word a cycle is followed by
one flit a cycle at the router. The smoke bench measures 4 cycles for the
table above and 143 cycles for 128 words in packets of 8 looped through the
NW interface, of which 15 are pipeline latency.

Credit loop to the router's local input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NI keeps one 3-bit counter for each of the ``2*VCS_PER_SET`` VCs of the
router's local input, reset to ``LOCAL_DEPTH``. A credit bit that arrives on
``lc_credit_out`` in a cycle can be spent in that cycle. The flit reaches
the router's pins two cycles after its credit is spent. A single VC
therefore streams at one flit a cycle when ``LOCAL_DEPTH`` is at least 2
plus the number of cycles from a flit at the router's ``lc_flit_in`` pins to
its credit at ``lc_credit_out``, which the router specification gives.

Ejection buffer and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flits from ``lc_flit_out`` are written straight into the ejection buffer,
``EJECT_DEPTH`` = 8 entries of framing code and data, with no register in
front. The router drives the pins 390 ps after the clock, which leaves the
buffer's clock-gate enables about half a cycle. The buffer pops its oldest
flit into the core output stage whenever that stage can take it, and each
pop returns one credit on ``lc_credit_in`` from a register.

The output stage is the ejection register, which drives ``core_C_ej_valid``
and ``core_C_ej_data``, and a skid register behind it. The buffer feeds the
stage only when the skid register is empty, which is known from a register,
so the pop, the credit and the framing counter never depend on
``core_C_ej_ready`` in the same cycle. ``core_C_ej_ready`` reaches only the
two valid flops and the clock-gate enables of the two data registers. A
word that arrives while the ejection register is full and not taken goes to
the skid register, and the next word is fed only after the skid register
has moved forward.

.. list-table:: Ejection of a flit at zero load
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The flit is at the router's ``lc_flit_out`` pins and is written
       into the buffer.
   * - 1
     - Pop. The word is fed to the output stage.
   * - 2
     - ``core_C_ej_valid`` is high with the word, and the credit is on
       ``lc_credit_in``.

The NI's share of the local output's credit loop is these two cycles. The
router's counter starts at 8, so the loop streams at one flit a cycle as
long as the router spends no more than 6 cycles between a credit at its
``lc_credit_in`` pin and the next flit at ``lc_flit_out``.

Abort padding
~~~~~~~~~~~~~

A counter of words still owed to the core is loaded from the length field
when a head is fed and is decremented with every later word. When the
oldest flit in the buffer is an abort, zero words are fed in its place
until the counter reaches 0. The abort flit stays in the buffer until the
last zero word is fed, and is then popped, which returns its credit and
counts the packet in ABORTS. An abort that arrives with no packet open is
popped and dropped without being counted.

Occupancy
~~~~~~~~~

Bit s of the NI's ``set_busy`` output is set while a packet of set s is
being sent or while any credit counter of set s is below ``LOCAL_DEPTH``.
A credit comes back only when the flit leaves the router's local input
queue, so the second term covers the flit in the NI's pipeline, on the
link and in the router until the router's own ``set_busy`` takes it over.
The output is registered.

Epoch-marker controller
-----------------------

E, ``draining`` and ``route_enable`` are registers that drive the four
routers and the four NIs directly. The controller performs a register
access in the cycle in which the APB3 slave's ``clk`` side asserts
``register_valid`` and returns the read data and the refusal one cycle
later.

The OR of bit 0 and the OR of bit 1 of the eight ``set_busy`` outputs
(four routers and four NIs) are registered. The old set's bit of that
register is the old-set occupancy used by STATUS bit 3, by bits 9:8 and by
the check on clearing ``draining``. It lags the units by one cycle, which
an APB3 access cannot observe.

ABORTS and DISCARDS take the number of pulses from the four NIs or the four
routers in a cycle into a 3-bit register. The count adds it in the next
cycle, saturating at 0xFFFF. A read of the counter returns the count and
makes the next count equal to the increment of that cycle.

APB3 slave
----------

The ``pclk`` side
~~~~~~~~~~~~~~~~~

A transfer starts at the first ``pclk`` edge at which the slave is out of
reset, sees ``apb_psel`` and has no transfer in progress. This is normally
the edge that ends the setup phase. A transfer whose setup phase falls in
the two cycles in which the reset synchroniser still holds the slave in
reset starts at the first edge after it, in its access phase, and gets
wait states.

At the start the address is decoded. RESET_STATUS, ID, unmapped addresses
and writes to read-only registers are answered at once from ``pclk``
registers, so ``apb_pready`` is high in the first access-phase cycle. An
access to a ``clk`` register or a table while the synchronised core reset
is high is answered at once with PSLVERR. Any other access loads the command
registers (table flag, write, ``paddr[12:2]`` and write data) and waits for
the ``clk`` side. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
registers, and ``apb_prdata`` is cleared after every transfer.

Handshake
~~~~~~~~~

The request and the acknowledge are levels, each taken into the other
domain through a ``sync_2ff``. The command registers do not change while
the request is high, and the ``clk`` side copies them when it first sees
the request. The response registers on the ``clk`` side do not change while
the acknowledge is high, and the ``pclk`` side copies them when it sees the
acknowledge. The request rises only when the synchronised acknowledge is
low, so every transfer goes through all four phases.

.. list-table:: A ``clk``-domain access, in ``pclk`` edges from the start S
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - Address decoded, command registers loaded.
   * - S + 1
     - Request rises.
   * - S + 1 to S + 2
     - The ``clk`` side performs the access and raises the acknowledge.
   * - S + 2, S + 3
     - The acknowledge passes the two ``pclk`` flops.
   * - S + 4
     - Response copied, ``apb_pready`` high, request falls.
   * - S + 5
     - The transfer completes.

On the ``clk`` side the request is seen after two edges, the command is
copied at the third, and at the fourth the refusal is decided and either
``register_valid`` or the addressed router's ``cfg_valid`` is raised. A
register access raises the acknowledge at the sixth ``clk`` edge. A table
access raises it at the edge after the router's ``cfg_done``. A
``clk``-domain access therefore has four wait states while the acknowledge
rises within one ``pclk`` period of the request, which holds for every
register access and for table accesses whose ``cfg_done`` comes within
about three cycles of ``cfg_valid``. Each further ``pclk`` period of router
latency adds one wait state. The smoke bench measures four wait states for
register reads, table writes and table reads against its loopback model,
which answers three cycles after ``cfg_valid``.

After the request falls, the acknowledge falls about three ``clk`` cycles
later and is seen low by the ``pclk`` side two edges after that, before a
following transfer can raise its request. Back-to-back transfers have the
same four wait states.

The ``clk`` side decides the refusals that depend on ``clk`` state. For a
table access it checks ``draining`` and, while ``route_enable`` is set,
whether the table is T[E]. A refused table access is acknowledged without
reaching the router. Register refusals come back from the epoch-marker
controller with the read data.

Reset of the handshake
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - ``pclk`` side
     - ``clk`` side
   * - APB3 reset
     - Transfer state, request and the acknowledge synchroniser are
       cleared.
     - The synchronised APB3 reset clears the state machine, the
       acknowledge and the request synchroniser. A table access that has
       already reached a router keeps ``cfg_valid`` until ``cfg_done``.
   * - Core reset
     - When the synchronised core reset is seen, a waiting transfer
       completes with PSLVERR, and the request and the acknowledge
       synchroniser are cleared.
     - The state machine, the acknowledge, ``cfg_valid`` and the request
       synchroniser are reset.

After either reset the ``clk`` side waits until it sees the request low
before it serves one, so a request raised before a reset is never performed
after it.

Fault synchronisers
-------------------

Each ``link_fault`` bit passes a ``sync_2ff`` and sets a bit of the sticky
FAULTS register, which only the core reset clears. ``port_dead`` of each
router is wired from the sticky bits, in the bit order ``xo``, ``yo``,
``xi``, ``yi``.

.. list-table:: ``port_dead`` sources (FAULTS bits)
   :header-rows: 1

   * - Router
     - ``xo``
     - ``yo``
     - ``xi``
     - ``yi``
   * - NW
     - 6 (w0)
     - 0 (n0)
     - 8 (NW-NE)
     - 11 (NW-SW)
   * - NE
     - 2 (e0)
     - 1 (n1)
     - 8 (NW-NE)
     - 9 (NE-SE)
   * - SW
     - 7 (w1)
     - 4 (s0)
     - 10 (SW-SE)
     - 11 (NW-SW)
   * - SE
     - 3 (e1)
     - 5 (s1)
     - 10 (SW-SE)
     - 9 (NE-SE)

Resets
------

.. list-table:: Reset signals
   :header-rows: 1

   * - Signal
     - Source
     - Drives
   * - ``core_reset_synced_n``
     - ``u_core_reset`` on ``rst_n``
     - The stretch counter, and the NIs' ``inj_ready`` and
       ``ej_valid`` flops one cycle ahead of the core reset
   * - ``core_reset_n``
     - ``u_reset_stretch``
     - Routers, NIs, epoch-marker controller, fault synchronisers and
       the ``clk`` side of the APB3 slave
   * - ``core_in_reset``
     - ``u_reset_stretch``, a flop of its own
     - The ``pclk`` synchroniser of the core reset
   * - ``apb_reset_n``
     - ``u_apb_reset`` on ``presetn``
     - The ``pclk`` side of the APB3 slave, RESET_STATUS, and the ``clk``
       synchroniser of the APB3 reset

The stretch counter is cleared while the synchronised reset is low and
counts up to 31 once it is high. The stretched reset is released when the
count reaches 31, so it stays asserted for 31 cycles longer than the
synchronised reset and for at least 32 cycles after a single low sample.
The edges at which the core domain takes its reset values are given in the
interface specification, section Resets.

The registers that drive ``core_C_inj_ready`` and ``core_C_ej_valid`` are
cleared from the synchronised reset, one cycle before the core reset is
asserted. In the first cycle of the core reset the NI therefore neither
offers a word nor takes one, although its other flops take their reset
values only at the end of that cycle.

The core reset reaches the ``pclk`` domain through a ``sync_2ff`` that the
APB3 reset does not clear, so RESET_STATUS bit 1 shows a core reset that is
still asserted when the APB3 reset ends. The sticky bit 0 is reset to 1 by
the APB3 reset. A core reset that the ``pclk`` side sees end while the APB3
domain is still in reset is therefore recorded, and bit 0 reads 1 after
power-on in either order of the two releases. An APB3 reset alone also
leaves bit 0 at 1.

Clock gating and scan
---------------------

Every data register group is clocked through ``clock_gate`` with
``test_enable`` on ``test_mode``. Control flops use plain enables and every
flop has a synchronous reset or none.

.. list-table:: Clock gates
   :header-rows: 1

   * - Unit
     - Register group
     - Enable
   * - NI injection
     - Word register (128 bits)
     - ``inj_ready``
   * - NI injection
     - Each of 64 descriptors (8 bits)
     - Push to that entry
   * - NI injection
     - Flit data register (128 bits)
     - A flit read in the previous cycle
   * - NI ejection
     - Each of 8 buffer entries (130 bits)
     - Flit written to that entry
   * - NI ejection
     - Ejection and skid data registers (128 bits each)
     - Load of that register
   * - APB3 slave
     - Command registers (45 bits, ``pclk``), read data (32 bits,
       ``pclk``), command copy (45 bits, ``clk``), response (33 bits,
       ``clk``)
     - Start, response, copy and response load

The RTL carries the scan ports only. The routers' scan ports are wired
through the top to ``scan_in`` and ``scan_out`` bits 0 to 31, router r
taking bits ``8r`` to ``8r+7`` in the order NW, NE, SW, SE. Bits 32 to 36
are the top's own chains, which the flow stitches, and their ``scan_out``
bits are 0 in the RTL.

Size
----

The register counts below are counted from the RTL.

.. list-table:: Registers of the top logic
   :header-rows: 1

   * - Unit
     - Flops
     - Largest groups
   * - NI injection (each)
     - 876
     - Descriptors 512, flit register 134, word register 129
   * - NI ejection (each)
     - 1,316
     - Buffer 1,040, ejection and skid registers 258
   * - Four NIs
     - 8,768
     -
   * - Epoch-marker controller
     - 62
     - Counters 32, increments 6
   * - APB3 slave
     - 177
     - Command, copy, response and read data 155
   * - Fault synchronisers
     - 36
     -
   * - Resets
     - 11
     -
   * - Total
     - 9,054
     -
