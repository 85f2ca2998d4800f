Scan chain ends
===============

In ``func`` mode the scan ports of the quad have half the period each way.
Runs quad-02 and quad-03 missed that budget at one scan output of the
south-east router, which sits farthest from the west edge::

  Startpoint: u_router_se (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[31] (output port clocked by clk)
     278.4 v u_router_se/scan_out[7] (router)
    ...
     452.4 v scan_out[31] (out)
      -6.4   slack (VIOLATED)

The router's view put 278 ps between its clock and ``scan_out[7]`` at that
load, because the stitcher ended chains wherever its serpentine cut them. Reversing each
run so that it ends next to its output pin (47c6ff4) brought the quad to
+26.0 ps (quad-04).

The next RTL (41d9045) moved the chains, and ``scan_out[0]`` of the router
left it 313 ps after the clock, so quad-06 missed by 36 ps. The chains in
the west of the router still ended some 130 um from scan pins that were
gathered at the inner corner. The router's scan pins now stand one pair to a
chain along its inner horizontal edge, each in the eighth of the edge where
its chain's column bands begin and end (87759c4).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - Quad WNS (ps)
     - Quad TNS (ps)
   * - quad-03
     - ``u_router_se`` to ``scan_out[31]``
     - -6.4
     - -16.8
   * - quad-04
     - not kept
     - +26.0
     - 0
   * - quad-06
     - ``u_router_se`` to ``scan_out[24]``
     - -36.0
     - -69.2
   * - quad-07
     - ``scan_in[10]`` to the north-east router
     - +0.9
     - 0

quad-07 meets with under a picosecond to spare on ``scan_in[10]``, the path
from the west edge to the north-east router, with ideal clocks. The quad's own
four ``clk`` chains and its ``pclk`` chain were not the limit in any run.
