Router detailed routing
=======================

Run router-08 took router-07's flow through detailed routing. The router
left six violations, all between the two memories of the ``yo`` and the
``yi`` pairs, which stand back to back::

  violation type: Metal Spacing
    srcs: inst:g_mesh_input\[1\].u_input.u_high.u_macro inst:g_mesh_input\[1\].u_input.u_low.u_macro
    bbox = (77.3180, 134.0640) - (77.3280, 167.6640) on Layer M1

The memories' obstructions cover M1 to M3 to their edges. Snapped to the
placement site, the two memories of a pair stood 10 nm apart.

Run router-09 moved the eastern memory of each pair one site further east.
Routing then left 328 violations and unrouted nets, all on the pins of that
memory. A memory's M4 pins are 24 nm wide at its edge, and its supply stripes
start 48 nm in. Where an M5 track crosses a pin, the router reaches the pin
by a via there, and the via's M4 enclosure comes within the end-of-line
keep-out of the stripes. One site moved the pins of the eastern memory onto
such a track.

Run router-10 leaves the eastern memory where it stood and moves the western
one 0.432 um west, eight sites, which is also a whole number of M3, M4 and M5
pitches, so its pins keep their place among the tracks. Routing closed with
no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6956.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The flow's final checks (``make router-checks``) on the extracted layout,
with every corner's parasitics read:

.. code-block:: text

   pass  setup/func/SS slack +27.3 ps
   pass  hold/func/SS slack +14.5 ps
   pass  setup/func/FF slack +139.4 ps
   pass  hold/func/FF slack +5.0 ps
   pass  76216 signal nets routed, 0 not
   pass  0 violations left by the detailed router

.. list-table::
   :header-rows: 1

   * - Run
     - Pair placement
     - Router violations
     - WNS at SS (ps)
     - Hold at FF (ps)
   * - router-08
     - flush, 10 nm apart
     - 6
     - +20.1
     - +5.4
   * - router-09
     - eastern memory one site east
     - 328, nets unrouted
     - not timed
     - not timed
   * - router-10
     - western memory 0.432 um west
     - 0
     - +27.3
     - +5.0

The router takes under five minutes from synthesis to GDS on eight threads.
The router-10 layout has 74,648 cells, 12,801 um2 of cells and 62.4 % of the
core. Of the cells, 18.9 % are SLVT.
