First router placement at full size
===================================

Run router-01 placed the project's first router synthesis (19,509
registers) in the outline sized from it, 154.71 x 168.75 um with the core at
56 % after the scan swap. Setup at SS in ``func`` mode missed by 84 ps, with
a TNS of -3.9 ns, hold met by 17.7 ps with ideal clocks, and 25 gcell edges
were over capacity in a trial global route.

The worst path was a feedthrough from a dead-port input to a flit output,
which leaves the router about 90 ps between the two budgets and crosses the
die from the control pins at the inner corner to the west edge::

  Startpoint: port_dead[0] (input port clocked by clk)
  Endpoint: xo_flit_out_valid (output port clocked by clk)
     300.0  300.0 v input external delay
    ...
     473.9 ^ xo_flit_out_valid (out)
    -532.0  390.0   output external delay
     -83.9   slack (VIOLATED)

The RTL had meanwhile shortened its critical paths (1b59969), so the router
was synthesized again from it and placed unchanged in the same floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - router-01
     - first synthesis
     - -83.9
     - -3,879
     - 17.7
     - 25 gcell edges
   * - router-02
     - RTL 1b59969
     - +41.9
     - 0
     - 18.0
     - 1 gcell edge

Clock tree, routing and DRC were not run.
