Router clock tree and hold repair
=================================

Runs router-06 and router-07 built the router's clock tree on the placement
of router-05's netlist (RTL 41d9045) and timed it at SS and FF together. The
tree is built in LVT ``BUFx12`` from the clock pin at the inner corner, with
clock wires estimated at M5's resistance and a skew bound of 30 ps. The
memories' clock pins are taken off the clock before the tree is built.

The tree came out as planned in both runs::

  [INFO CTS-0901]  Latency 301.6 - 330.1 ps, skew 28.4 ps, largest slew at a register 45.0 ps

Run router-06 joined each memory's clock pins straight to the nearest leaf
net and repaired hold to 15 ps. Hold repair stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 14035 hold buffers.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14035 buffers

Two causes were found in the unrepaired tree. The leaves that took a
memory's clock pin drove 15 um more wire and the pin, which clocked their
registers up to 50 ps late (the spread at SS was 294 to 359 ps). Among them
were the input registers of ``yo``, which then missed hold by 68 ps at FF.
And almost every scan stage misses hold at FF by a few ps, because the 8 ps
hold uncertainty and the 5% derates on the unshared clock path exceed a
flop's clock-to-output. At FF, 1,916 shift paths were under 0 ps and 11,784
under 15 ps.

Run router-07 gave each memory a buffer of its own, fed from the net that
feeds the nearest leaf buffer, repaired hold to 5 ps, which covers the 4 to
6 ps by which a block's hold reads worse in flat timing, and freed the
hold buffers ``HB1xp67`` to ``HB4xp67`` from the platform's list of barred
cells. The register latencies at SS then spread over 288 to 330 ps, and hold
repair needed 7,807 cells at the tree and 2,155 more after global routing.
With the hold buffers freed, the port buffering picked ``HB1xp67`` as the
smallest buffer, so the flow now names ``BUFx2_ASAP7_75t_R`` for the ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory clock pins
     - Hold margin
     - Hold buffers
     - WNS after the tree (ps)
   * - router-06
     - on leaf nets
     - 15 ps
     - 14,035, limit reached
     - +6.9
   * - router-07
     - own buffers
     - 5 ps
     - 7,807 at the tree, 2,155 at global route
     - +19.1 at the tree, +14.0 at global route

Global routing of router-07 ended with 9 gcell edges over their adjusted
capacity, all with free tracks, so detailed routing followed
(``runs/router-routing.rst``). The routed router holds 9,610 hold buffers,
13% of its cells.
