Router throughput at the local port
===================================

The bench's workload run (``+test=workload``, seed 1, 0.952 ns) drives
every boundary link and core with fixed-destination streams of 5 to 12
flits and counts what each port delivers over 2,000 cycles. On the RTL of
289af45 the four ports fed by the cores' flows fell short of the
specification's 134 Gb/s::

  workload: n0 delivered 1999 flits in 2000 cycles, 134.4 Gb/s
  workload: e0 delivered 1892 flits in 2000 cycles, 127.2 Gb/s
  workload: e1 delivered 1886 flits in 2000 cycles, 126.8 Gb/s
  workload: w0 delivered 1880 flits in 2000 cycles, 126.4 Gb/s
  workload: w1 delivered 1884 flits in 2000 cycles, 126.7 Gb/s
  workload: lowest port w0
  FIGURE port_gbps 126.4

Cause
-----

Each core's flow enters its router at ``lc`` and leaves the quad on an
``e`` or ``w`` link through the next router. A trace of the window in
Verilator found 460 idle cycles on the four inner outputs that carry these
flows (117, 119, 115 and 109 at NW, NE, SW and SE), and the same cycles
again on the ``e`` and ``w`` links. Every one of them came right after a
local head whose lookup had waited behind mesh heads, and each cycle of
wait was one idle cycle. Of the 460, 312 followed a wait of one cycle, 131
a wait of two and 17 a wait of three. The
idle cycles on ``lc_flit_in`` were the same ones three cycles later, so
the network interface stopped because the router held its credits, not the
other way round.

A local head has no time in hand. The local input's six credits cover
exactly the loop to the network interface, so no flits queue up behind a
stream, and each head reaches the input register just in time to be looked
up. The lookup served the oldest head first with ``lc`` last in the port
order, so any mesh head of the same or an earlier cycle pushed it back. A
mesh VC has 21 or 22 credits, and each wait that costs it an idle cycle
leaves one more flit queued, after which its heads are looked up early.
The mesh flows on the ``n`` and ``s`` links lost at most 3 cycles in the
window.

Fix
---

The lookup now serves local heads first (95e8089). A local head that was
left waiting goes ahead of one made in the cycle, and both go ahead of the
oldest mesh head. The order among mesh heads is unchanged, and no stage,
memory or port was added. Local heads take at most every second lookup,
because packets have at least two flits, so mesh heads are not shut out.
The pipeline model serves the local packet first in the same way.

Results
-------

After the fix the same run gave::

  workload: n0 delivered 1998 flits in 2000 cycles, 134.3 Gb/s
  workload: e0 delivered 1999 flits in 2000 cycles, 134.4 Gb/s
  workload: w0 delivered 1999 flits in 2000 cycles, 134.4 Gb/s
  workload: lowest port n0
  FIGURE port_gbps 134.3

No local head waited at the lookup in the window, and the inner outputs
that carry the cores' flows had no idle cycle. Ten idle cycles were left on
the twelve boundary outputs. The two that were traced (NW ``yo`` in cycle
1545 and NE ``xo`` in cycle 2152) followed a mesh head that waited two and
four cycles at the lookup before its queue had built up. The other eight
were not traced. The figures below
come from ``signoff run signoff/quad.toml --only design,bench`` (all ten
runs in Verilator), ``make timing-router`` and the synthesis log.

.. list-table::
   :header-rows: 1

   * - Figure
     - 289af45
     - 95e8089
   * - ``bench_port_gbps`` (goal at least 134)
     - 126.4
     - 134.3
   * - ``bench_hop_cycles`` (limit 6)
     - 5
     - 5
   * - Router cells, synthesized
     - 57,459
     - 57,854
   * - Registers
     - 19,942
     - 19,943
   * - Synthesis estimate of the layout at 952 ps
     - met, 3 ps to spare
     - met, 1 ps to spare
   * - Trial timing, WNS (TNS)
     - -213.7 ps (-53.6 ns)
     - -211.1 ps (-56.5 ns)

Trial timing is the synthesized netlist at SS with ideal clocks and no
wires, before layout buffers the nets of high fan-out. Its worst paths are
the same in both, from a mesh input's head type register through an
unbuffered net of 133 loads to the switch allocator's credit counters, and
the lookup is not among them. The synthesis estimate, which counts those
buffers, names the crossbar to ``xi_flit_out_data`` as the latest path
after the fix and VC allocation before it. Neither touches the lookup.

The random run also passed at seeds 2 to 7, with order and data checked by
the bench. No layout, gate-level run, mutant run or coverage run was made on
this RTL.
