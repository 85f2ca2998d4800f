Quad port buffers
=================

Run quad-01 placed the quad with the port buffers inserted by the flow before
global placement, as the stock flow does. Timing met at placement (+11.7 ps),
but a trial global route reported::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
  up to 303% near (156.2, 352.3) um. With 25873 tracks over 115% and 10587 gcell
  edges short of free tracks ...

The crowded gcells were at the top of the arm, and the nets through them were
the boundary links ``n0`` and ``n1``. The buffer of ``flit_in_n0_data[37]``
stood at x = 154.1 um, in the arm, while its pin and the router pin it feeds
are both at x = 47.3 um. The placer had moved the port buffers out of the
5 um ring, whose rows fill only a thin sliver of its bins, and every such net
then ran along the die edge into the arm and back.

The quad now sets ``DONT_BUFFER_PORTS`` and buffers its ports after global
placement, each buffer at its own pin (``flow/quad/global_place.tcl``), so the
ring holds the buffers as planned.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Cells
     - Overflow
   * - quad-01, buffers placed with the rest
     - +11.7
     - 24,605
     - 10,587 gcell edges short
   * - quad-02, buffers at their pins
     - -5.5
     - 24,472
     - none

The one miss of quad-02 was a scan output, which the record of the scan
chain ends covers. Detailed routing was not run, so the ring's 4 um of rows
have not been seen to route.
