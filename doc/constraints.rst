Constraints
===========

Each level has one constraint file, ``constraints/router.sdc`` and
``constraints/quad.sdc``, in picoseconds and femtofarads as the ASAP7 Liberty
files are. The same file serves synthesis, the layout flow and sign-off, and
the environment selects the mode and the revision.

.. list-table::
   :header-rows: 1

   * - Variable
     - Values
     - Effect
   * - ``SDC_MODE``
     - ``func`` (default), ``shift``, ``layout``
     - ``func`` and ``shift`` are the sign-off modes. ``layout`` is ``func``
       with ``scan_en`` and ``test_mode`` left free, so that the flow also
       repairs hold on the shift paths.
   * - ``SDC_REVISION``
     - ``A`` (default), ``B``
     - Quad only. ``B`` applies the late change's credit input and flit
       output delays.
   * - ``SDC_NO_DRIVERS``
     - set or unset
     - When set, no driving cells are applied. Timing views are written this
       way, because a driver on the clock port would be counted into every
       arc of the view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``clk``
     - 952 ps
     - 10,000 ps
     - setup 30 ps, hold 8 ps
   * - ``pclk`` (quad)
     - 10,000 ps, asynchronous to ``clk``
     - 10,000 ps, timed with ``clk``
     - setup 30 ps, hold 8 ps

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis,
and in ``shift`` both are held at 1, so every flop shifts and every clock gate
is open. In ``shift`` the two clocks of the quad come from the tester with one
phase and are timed as related, so a chain that passes between the domains
would be checked. Each domain has chains of its own all the same.

Clocks are ideal until the flow sets ``::clock_tree_built`` and sources the
file again, after which they are propagated. A clock is created only once in a
session, so that sourcing the file again after the tree leaves the port
delays and their reference pins in place.

Every port delay is taken from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's ``sdc.tcl``), so that a budget
means the same before and after the tree. Input minima are 0 ps.

Derates
-------

Cell and net delays are derated by 5% early and late. The memories
(``fakeregfile_128x64`` and ``fakeram7_256x32``) have a typical view only,
which every corner uses, so their cell delays are derated by 10%. Slow and
fast corner figures through them are estimates.

Budgets
-------

A budget is the time left inside the block, the period less the external
delay and the 30 ps setup uncertainty. The figures of the quad and the split
between the quad and the router are given in the specification, section
Budgets, and the credit output's derivation in the interface specification,
section Ports of the quad. The table below gives the external delays as the
constraint files write them.

.. list-table:: External delays of the quad in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Budget
   * - ``flit_in_*``
     - ``clk``
     - 430 ps
     - 492 ps
   * - ``credit_in_*``
     - ``clk``
     - A 333 ps, B 380 ps
     - A 589 ps, B 542 ps
   * - ``flit_out_*``
     - ``clk``
     - A 381 ps, B 476 ps
     - A 541 ps, B 446 ps
   * - ``credit_out_*``
     - ``clk``
     - 619 ps
     - 303 ps
   * - ``core_*``, each way
     - ``clk``
     - 380 ps
     - 542 ps
   * - ``apb_*``, each way
     - ``pclk``
     - 5,000 ps
     - 4,970 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 31
     - ``clk``
     - ``func`` 238 ps, ``shift`` 4,000 ps
     - ``func`` 684 ps, ``shift`` 5,970 ps
   * - ``scan_in``, ``scan_out`` bits 32 to 35
     - ``clk``
     - ``func`` 476 ps, ``shift`` 4,000 ps
     - ``func`` 446 ps, ``shift`` 5,970 ps
   * - ``scan_in``, ``scan_out`` bit 36
     - ``pclk``
     - 4,000 ps
     - 5,970 ps
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 ps
     - 922 ps

.. list-table:: External delays of the router in ``func``
   :header-rows: 1

   * - Ports
     - External delay
     - Budget
     - Top's share of the quad path
   * - ``*_flit_in_*``
     - 485 ps
     - 437 ps
     - 55 ps of 492 ps
   * - ``*_credit_in*``
     - 437 ps
     - 485 ps
     - 57 ps of 542 ps (B)
   * - ``*_flit_out_*``
     - 532 ps
     - 390 ps
     - 56 ps of 446 ps (B)
   * - ``*_credit_out*``
     - 674 ps
     - 248 ps
     - 55 ps of 303 ps
   * - ``cfg_*``, ``epoch``, ``draining``, ``port_dead``, ``set_busy``,
       ``discard``, ``rst_n``
     - 300 ps
     - 622 ps
     - 300 ps for the top's register and wire
   * - ``scan_in``, ``scan_out``
     - ``func`` 476 ps, ``shift`` 5,000 ps
     - ``func`` 446 ps, ``shift`` 4,970 ps
     - 1,000 ps of 5,970 ps in ``shift``
   * - ``scan_en``, ``test_mode``
     - 0 ps
     - 922 ps
     -

The router is constrained to revision B from its first layout, 390 ps from
its registers to the flit output pins and 485 ps from the credit input pins to
its registers. The top keeps about 55 ps of each boundary path for its port
buffer (at least 15 ps at SS), its wire and the 5% derate on its own 250 ps of
clock (12.5 ps). On an inner link the flit leaves one router by 390 ps and the
next router expects it by 485 ps, which leaves 95 ps for the wire across the
arm, and a credit leaves by 248 ps and is expected by 437 ps.

The scan chains carry nothing in ``func``. The ports of the top's own chains
are given half the cycle each way there, so that the last flop of each chain
stays constrained. Chains 0 to 31 pass into the routers, whose ports already
take half the cycle inside the router, so their ports at the quad are given a
quarter each way and the top's wires to the routers keep the rest. In ``shift`` the tester takes 4 ns of the 10 ns outside the
quad, and of the 5.97 ns left the top keeps 1 ns for its wires from the west
edge to a router's inner corner, which gives the router's scan ports 5 ns
outside. ``scan_en`` and ``test_mode`` are static in both modes and are
given the whole cycle in ``layout``.

Port limits in sign-off
-----------------------

Sign-off holds the port delays of each SDC to the limits in its
configuration, and for each port the first entry that matches binds.
Revision B's configuration includes revision A's locked limits, whose
``func`` entries for ``credit_in_*`` (333 ps) and ``flit_out_*`` (381 ps)
come first and so bind for revision B too. A probe run of the SDC check with
revision B's own ``credit_in_*`` entry raised to 400 ps, above the 380 ps
that the SDC sets, still passed its input delays, so an entry after the
locked ones binds nothing in ``func``. Those entries were removed from
revision B's configuration. Revision B's 380 ps and 476 ps are held by its
SDC alone (``SDC_REVISION = B``), which sign-off times revision B's layout
with, and by the flat timing of ``make targets``, which times revision B's
budgets on revision A's block with all four routers.

The locked limits have no ``shift`` entries, so the configurations' own
``shift`` entries bind there. The SDC keeps the functional port delays in
``shift``, and these entries hold them no lower than each revision's
functional budgets, so that the data ports stay constrained while the chains
shift.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_L``, a drive of
4 against the limit of 8. A quad input is driven by one of the tile's
repeaters, and a router input by a port buffer of the top, by a neighbour
router's output or by top logic, all of about that strength.

A router output drives up to 50 um of M4 or M5 to the other side of an arm
or to a network interface. At the platform's 0.17 fF/um that is 8.7 fF, and
with one input pin the load is 10 fF. A quad output drives about 20 um to the
tile's repeater beyond the edge, 3.5 fF with the repeater's pin, which is
rounded up to 5 fF.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Exception
     - Reason
   * - both, ``func``
     - ``set_case_analysis 0`` on ``scan_en``, ``test_mode``
     - Functional mode.
   * - both, ``shift``
     - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     - Shift mode, every clock gate open.
   * - quad, both modes
     - ``set_max_delay -ignore_clock_latency 952`` from ``link_fault``,
       ``rst_n`` and ``presetn``, and ``set_false_path -hold`` from them
     - These inputs come from the tile untimed and each enters a two-flop
       synchroniser. The bound of one core period keeps the wire to the first
       stage short, and hold has no meaning for an untimed input.
   * - quad, ``func``
     - ``set_max_delay -ignore_clock_latency 952`` between ``clk`` and
       ``pclk`` both ways, and ``set_false_path -hold`` both ways
     - The clocks are asynchronous. Each crossing enters a two-flop
       synchroniser (request, acknowledge and each domain's reset) or is a
       word held steady while the synchronised request or acknowledge takes
       it. One core period bounds the skew between the bits of a word.
   * - quad, ``shift``
     - ``set_false_path -hold`` between ``clk`` and ``pclk`` both ways
     - Every flop takes its scan input in shift, and no chain passes between
       the clocks, so the crossings' data inputs are not selected. The
       clocks stay related there, so every chain and the crossings' setup
       are timed.

No multicycle path is used, and no false path lies inside one clock. The
crossings are listed with their schemes in ``signoff/quad.toml``.
