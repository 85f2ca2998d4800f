Repairs on the routed databases
===============================

These runs took both levels through routing on the RTL with the local heads
first at the lookup (95e8089). Each was judged by the final checks
(``make router-checks``, ``make quad-checks``) on its own extraction.

Router violations at a memory pin
---------------------------------

Run router-11 (flow of 318c9d5) ended detailed routing with three violations
on one net at the western ``yi`` memory's pin column, and the final stage
could not extract the layout::

  violation type: Short
    srcs: net:_020216_ net:VSS
    bbox = (49.5120, 3.4560) - (49.5480, 3.4800) on Layer M4
  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The memories stand where they stood in router-10, which routed clean, so
the pin column is no worse placed. The net reaches the pin from a different
side in this netlist, and the router's last passes gave up in the three
pitches beside the memory's supply stripe. The nets named in a violation now
lose their wires and are routed again alone, with the rest held, for up to
three rounds (``flow/drc_repair.tcl``). In run router-12 (934edfd) two
rounds cleared it::

  drc repair: round 1 routes 1 nets again: _020216_
  drc repair: round 2 routes 1 nets again: _020218_

Router hold on the extracted layout
-----------------------------------

With the violations cleared, the final checks found hold at FF 1.3 ps short
at a local input register, which the flow had repaired to 5 ps on the
global route's estimates::

  FAIL  hold/func/FF slack -1.3 ps at u_local_input.input_data[87]$_DFF_P_/D

The routed database is now timed on its own extraction at both corners
after detailed routing, and hold under 5 ps is repaired there with delay
cells (``flow/eco_hold.tcl``). Only the new cells may move, and only their
nets are routed again. Run router-13 (e914e74) measured -2.5 ps on the
extraction before the repair, inserted 1,670 hold buffers, and routed the
changed nets to no violation in six passes.

Quad hold into a router
-----------------------

The first routed quad (quad-08, RTL of 289af45, on the views of router-10a) failed hold at FF by 1.2 ps at
``u_router_se/yo_flit_in_epoch``, on a boundary path that the flow had
repaired to 10 ps. A first repair on its extraction with a 5 ps margin
inserted 1,105 buffers for one failing endpoint and left 136 pins open
after rerouting. The quad's margin was set to 2 ps. On the router-13 views
the quad (quad-09, e914e74) read 7.4 ps of hold after routing and needed no
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Router violations left
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells, fill and taps left out
   * - router-11
     - router
     - 3, extraction refused
     - not timed
     - not timed
     - not counted
   * - router-12
     - router
     - 0
     - +29.0
     - -1.3
     - not counted
   * - router-13
     - router
     - 0
     - +29.0
     - +6.9
     - 78,058
   * - quad-08
     - quad
     - 0
     - +71.2
     - -1.2
     - not counted
   * - quad-09
     - quad
     - 0
     - +45.0
     - +8.2
     - 31,175

The router-13 layout holds 11,652 hold buffers, 15 % of its cells, most of
them on scan shift paths (``runs/router-clock-tree.rst``).

Quad netlist structure
----------------------

The first whole sign-off run of the quad on quad-09's layout (tree of
1c73515) stopped on its structure check::

  fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[32]

The RTL ties the scan outputs low until the flow stitches the chains, and
synthesis shared the tie of ``scan_out[32]`` with a constant register input
in ``u_epoch``. Stitching moved the port to the chain's last buffer and left
the old net with the port's name, so the netlist writer joined the tie to
the port as a second driver. The quad's global placement hook now renames
any net that keeps a port's name once it has left the port. The two low
address bits and ``apb_penable`` are not read by the APB3 slave, which
counts its access phase itself, and are listed under ``[[allow]]`` with that
reason. Run quad-10 (3c17d74) repeated quad-09 from placement with the
rename and gave the same final checks.
