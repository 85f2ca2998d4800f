Router setup repair at placement
================================

Runs router-s1 and router-s2 placed a scratch synthesis of the router RTL
(the working tree after 001be9a, 19,509 registers) on a 153.36 x 167.4 um
die, before the first synthesis of the project was available. Both were
timed at SS in ``func`` mode with ideal clocks and placement parasitics.

Without repair after global placement the router missed by 264 ps. The worst
paths ran from ``port_dead`` (300 ps external delay) through about forty
gates of the switch allocator's credit logic::

  Startpoint: port_dead[2] (input port clocked by clk)
  Endpoint: u_switch_alloc.credit_count[104]$_SDFF_PP1_
  ...
  -482.6   slack (VIOLATED)

(That figure is from a first attempt in which make was run on ``flow/flow.mk``
alone and the flow fell back to OpenROAD's own binary, which took 36 minutes
to place. The flow is run from the top-level Makefile since, where the tool
include selects the layout tool.)

A setup repair on placement estimates ahead of legalisation
(``flow/repair.tcl``, hooked after resizing at both levels) was added.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Overflow
   * - router-s1, no repair
     - -264.2
     - -136,081
     - 67,957
     - 12 gcell edges
   * - router-s2, repair
     - -111.5
     - -58,771
     - 68,954
     - 9 gcell edges

The remaining misses were the input paths from ``port_dead``, the crossbar to
``yo_flit_out_valid`` (-97 ps against its 390 ps budget) and the switch
allocator to ``read_type`` (-97 ps), all of them logic depth that the RTL
had to shorten (1b59969). Neither run went past placement.
