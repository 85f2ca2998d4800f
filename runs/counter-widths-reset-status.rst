Counter widths and reset status
===============================

Two faults of the frozen RTL were mended in b943bc1 and 3f7d2bd, and the
quad was laid out again with them.

Counter widths at VCS_PER_SET = 1 and 2
---------------------------------------

The router's output credit counters and input queue counts were five bits
wide and its destination FIFO pointers four, which holds the depths of
``VCS_PER_SET`` = 3 (at most 22) but not the 32 and 64 entries of a queue at
2 and 1. A credit counter reset to 32 or 64 held 0, so no flit left by a
mesh port, and the first flit into a mesh input was taken as a write into a
full queue. ``make bench-sizes BENCH_JOBS=2`` on the RTL of 80e7e90, with
the bench of fd7a9ad::

    VCS_PER_SET = 1 test=workload FAIL 0.61 s [932000] %Error: router_mesh_input.sv:222: Assertion failed in quad_tb.dut.u_router_nw.g_mesh_input[0].u_input.g_queue[0].unnamedblk3: 'assert' failed.
    bench at VCS_PER_SET = 1: FAIL (5 of 5 runs failed, 3.36 s)
    VCS_PER_SET = 2 test=workload FAIL 0.67 s [932000] %Error: router_mesh_input.sv:222: Assertion failed in quad_tb.dut.u_router_nw.g_mesh_input[0].u_input.g_queue[1].unnamedblk3: 'assert' failed.
    bench at VCS_PER_SET = 2: FAIL (7 of 7 runs failed, 6.15 s)

With ``+verilator+noassert`` the bench's own checks failed as well, at both
sizes: ``latency`` with "packet 1 (w0 to destination 0, 5 flits) not
delivered within 200 cycles", ``workload`` with "traffic did not drain
within 3000 cycles" (100 packets outstanding at 1, 84 at 2) and ``random``
with "traffic did not drain within 6000 cycles".

b943bc1 derives every width that holds a depth, a count or a pointer into
a queue from the package (router microarchitecture, section Counter
widths). The widths at 3 are those of before, and synthesis of the router
and of the quad at 3 gave netlists byte-identical to those of 80e7e90. On
the mended RTL every run of ``make bench-sizes`` passes at both sizes
(verification document, section Other sizes).

RESET_STATUS after a late presetn
---------------------------------

``core_reset_seen`` was cleared while the APB3 reset was on and set only
from the synchronised core reset after it, so a core reset that the
``pclk`` side saw end before the APB3 reset ended was lost. ``power_on``
on the RTL of 80e7e90 (``make bench-sim BENCH_JOBS=2``)::

    power_on: cycle 246: presetn released 206 clk cycles after rst_n
    power_on: cycle 303: RESET_STATUS reads 00000000, pslverr 0, 0 wait cycles
    BENCH FAIL
    power_on: RESET_STATUS reads 00000000 with pslverr 0 after 0 wait cycles, expected 00000001 with no wait (core reset seen, core domain running)

3f7d2bd resets the flop to 1. A directed simulation of the reset
synchronisers, the stretch and the slave alone read bit 0 at power-on with
``rst_n`` released from 1,000 ``clk`` cycles before ``presetn`` to 250
after it. Before the change bit 0 read 1 when ``rst_n`` led by up to 26
cycles and 0 at every longer lead tried (27 to 30, 250 and 1,000). After it,
bit 0 reads 1 in every case and after an APB3 reset alone. The ``resets``
run then failed with "read 0020 gave 00000001, expected 00000000" on its
read after ``presetn`` alone, whose expectation follows the register map
and is now 1. The quad's synthesized netlist changed (18,432 cells against
18,441), and the router's did not.

Layout and sign-off
-------------------

The router's synthesized netlist did not change, so router-14 stands: its
DEF came out byte-identical to the one that release 1.1 built, and
``make equivalence-final-router`` proved its routed netlist equivalent to
the mended RTL. Its whole run gave ``SIGNOFF PASS`` with every recorded
figure unchanged (run record Router sign-off runs, section Run on the
mended RTL).

The quad was laid out again. Run quad-13 lost the port buffers of
``apb_paddr[3]`` and ``apb_paddr[4]`` in the repair after the clock tree
and failed sign-off's electrical check. Run quad-14 holds the port nets
through that repair (b115a6d) and passed, and revision B's ECO was made
again on it as quad-b-11 (run records Quad sign-off run, section Runs on
the mended RTL, Revision B on revision A's routed quad and Revision B
sign-off run).
