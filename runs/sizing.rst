Sizing parameter
================

``VCS_PER_SET`` is chosen as the value whose placed instance counts come
nearest to the planned 70,000 for the router and 29,000 for the top's own
logic. Both levels were synthesized at 3, 2 and 1 from the RTL of commit
001be9a, each from a copy of ``ikaite_pkg`` with only the parameter changed,
by ``tools/synth.tcl`` at the SS corner with the functional constraints. The
quad was synthesized with the four routers as black boxes, so its figures are
the top's own logic.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - ``VCS_PER_SET``
     - Router cells
     - Router registers
     - Router area (um2)
     - Top cells
     - Top registers
     - Top area (um2)
   * - 3
     - 58,237
     - 19,585
     - 12,776
     - 18,888
     - 9,071
     - 5,838
   * - 2
     - 43,996
     - 14,663
     - 10,367
     - 18,669
     - 9,047
     - 5,812
   * - 1
     - 27,893
     - 9,653
     - 7,739
     - 18,501
     - 9,023
     - 5,790

The areas include the memories (2,890 um2 in the router, 2,202 um2 in the
top). Synthesis took 26 to 30 s for a router and 6 to 11 s for the top on
four threads. Super-low Vt was 11.4%, 13.5% and 12.6% of the router's cells
and under 1% of the top's.

Synthesis estimated that the router misses the 952 ps clock by 212, 186 and
141 ps at 3, 2 and 1, with wires, clock tree and port buffers estimated, and
that the top meets it with 1 to 4 ps to spare. These runs counted an
estimated clock tree against every port path. Synthesis now takes the clocks
as arriving at the registers, as sign-off measures the port budgets, and at 3
the router then came to 57,689 cells with an estimated miss of 70 ps, and the
top to 18,462 cells.

Placed counts
-------------

No placement of these netlists exists yet, so the placed counts below are
estimates. Placement adds tap and end cells, a buffer on each port bit, the
clock tree and repair buffers. The flow's first placement of the router
outline (129.6 x 143.64 um) holds 3,045 tap and end cells. The top's free
area of about 21,600 um2 is taken to need about 3,500. The router has 1,500
port bits and the quad 3,457.

.. list-table::
   :header-rows: 1

   * - ``VCS_PER_SET``
     - Router, before tree and repair
     - Top, before tree and repair
   * - 3
     - 62,800
     - 25,800
   * - 2
     - 48,500
     - 25,600
   * - 1
     - 32,400
     - 25,500

The top hardly depends on the parameter. At 3 the router lies 7,200 below
its plan before the clock tree and repair, which add buffers, and at 2 it
lies 21,500 below. ``VCS_PER_SET`` stays at 3, the planned value.

Not checked
-----------

The counts after placement, clock tree and repair were not measured. They
are to be read from the flow's first placement of the router and the top
and entered here. At 3 the router has 58,237 synthesized cells, about half of the 110,000 that
one level of sign-off fits on this machine.
