Ikaite-RTR fabric quad
======================

The quad is one block of the mesh network of a wafer-scale training
accelerator: four mesh routers, one hardened `router` placed four times in
the corners (R0, MY, MX and R180), and the top logic in the cross between
them (four network interfaces, the epoch-marker controller, the APB3 slave
and the link-fault synchronisers). Each link carries one 128-bit flit a
cycle with credit flow control and six VCs in two epoch sets. The kit is
ASAP7, and the core clock runs at 1.05 GHz (0.952 ns) at the SS corner.
Revision B, the late change that moves the SE core port to the east edge,
is built as an ECO on revision A's routed quad.

![Routed quad, 359.4 um square](doc/images/quad_routed.png)

Targets and results
-------------------

Revision A's figures come from the layouts `router-14` (flow of 9431528)
and `quad-14` (flow of b115a6d, RTL of 3f7d2bd), revision B's from its ECO
on quad-14, `quad-b-11` (`make quad-b`). The sign-off figures are those of
the whole runs with `--record`: the router's at 8ac45ef with the bench of
fd7a9ad, the quad's and revision B's with the bench of d2c78e9. The block
flat figures come from `make targets` and `make targets-b` at d2c78e9.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS` | router 28 checks, quad 29 | 30 checks |
| Setup at SS, 0.952 ns | 0 ps | router +34.5 ps, quad +24.9 ps, flat +25.1 ps | quad +22.9 ps, flat +21.3 ps |
| Hold at FF | 0 ps | router +6.6 ps, quad +8.7 ps, flat +6.6 ps | quad +8.2 ps, flat +6.6 ps |
| Revision B's change | 3 % of the top, 2 % of a router | | 873 of 931 added or moved, router 0, macros in place |
| Port rate on the workload | 134 Gb/s | 134.3 Gb/s | 134.3 Gb/s |
| Hop latency without contention | 6 cycles | 5 cycles | 5 cycles |
| SLVT share | 25 % | router 22.12 %, block 20.53 % | block 20.58 % |
| Clock insertion and skew, block | 650 ps, 120 ps | 569.1 ps, 36.4 ps | 570.1 ps, 35.9 ps |
| Static IR drop, sum of both levels | 3 % a rail | 2.282 % (VSS) | 2.282 % (VSS) |
| Power on the workload at TT | | router 82.9 mW, quad 398.9 mW (parts in the integration notes, section Power) | 399.6 mW |
| Instances and SRAM macros | about 310,000 and 48 | 344,855 and 48 | 345,349 and 48 |
| Coverage, lines and branches | 90 % | router 100 %, quad 99.79 % and 98.97 % | as A |
| Mutants, all and control | 85 % and 70 % | router 29 of 30 and 20 of 20, quad 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 |
| Routed netlist equal to RTL | proved | both levels | passed |

The block targets document describes the flat checks, and the run records
under [runs/](runs/) give each figure's run.

Releases
--------

A release is `make signoff` on a fresh clone: every level and revision
built to GDS, the whole sign-off of the router, the quad and revision B
with `--release` (so each must reproduce `runs/signoff.csv`), the block
targets, the ECO count and the hand-off views, in four stages planned from
the machine's memory (`make signoff-plan`). Releases are named by commit.

- **1.0**, commit d8701fe ([record](runs/release-1.0.rst)). The first
  signed-off quad and revision B. Its run passed every step twice and
  failed once, in stage 3, when the two sign-offs side by side ran out of
  memory.
- **1.1**, commit 80e7e90 ([record](runs/release-1.1.rst)). Since 1.0,
  every stage is planned from the measured memory peaks, revision B's ECO
  holds revision A's wiring and spaces its repeaters along the moved nets,
  the specification states the short-packet rate and a flit's latency
  through an empty queue, and the bench catches nine of the twelve mutants
  that had survived. Its run on a fresh clone passed every step in 1 h 45
  min, compared the lock at every level and reproduced every figure that
  the README then gave. A trial run of e7a2d56 had failed the record
  checks on power figures then kept in `runs/signoff.csv`; they now stand
  in `runs/power.csv`.
- **Main since 1.1**, not released. The router's counters are sized from
  the queue depths, so the quad carries traffic at 1 and 2 VCs per set as
  well as at 3, and RESET_STATUS bit 0 reads 1 after power-on whichever
  reset ends first ([record](runs/counter-widths-reset-status.rst)). The
  router's layout is unchanged. The quad was laid out again from the
  mended RTL, with its port nets held through the repair after the clock
  tree, revision B's ECO was made again on it, and every level was signed
  off again. The interface specification now states the port rate's
  traffic, the APB3 reset's edges and completion bound, the epoch of a
  packet across an ADVANCE and the latency between a core port and its
  router.

Open
----

- A release run of main since 1.1.
- Router mutant 9 and quad mutant 105 survive, each argued with its input
  rule (verification document, section Mutants and coverage).
- The local-first order at the route lookup is not checked directly,
  since a local head's arrival is not visible at the pins.
- At 1 and 2 VCs per epoch set the bench leaves out `heads` and
  `fault_repair`, whose cases need VC indices that exist only at 3.
- The flat timing of revision B reads up to 56.6 ps below the final
  checks' extraction on a moved output, 1.6 ps more than the ECO's 55 ps
  output margin allows for. The flat timing meets, with +27.3 ps on the
  worst moved output.

What is closed, with its runs, is listed in the integration notes, section
Status.

Building and testing
--------------------

The project needs the tools of its build machine: the sign-off command
`signoff`, which is the project's sign-off (only `SIGNOFF PASS` is signed
off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout, Python 3 and the Murphi compiler Rumur. The team's synthesis,
layout, simulation and equivalence tools and the steps they run are listed
in [tools/README.rst](tools/README.rst). Results go to `build/`, which is
never committed; a stage is redone when its inputs' content changes.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: the release's own checks, both levels' sign-off subsets, flows to detailed routing with their checks and bad inputs, early sign-off, equivalence ([runs](runs/ci.rst)) |
| `make bench-sim`, `make bench-misses` | The eleven bench runs, and the listed misses (none at present) |
| `make bench-sizes` | The bench at 1 and 2 VCs per epoch set |
| `make model` | Both Murphi protocol models |
| `make router-views quad-final quad-b` | Both levels and revision B to GDS |
| `make targets targets-b eco-count handoff` | Block targets, ECO count and hand-off views |
| `make signoff`, `make signoff-plan` | The release, and its memory plan |
| `signoff run signoff/NAME.toml` | Whole sign-off of `router`, `quad` or `quad_b` |

The documents are listed in [doc/index.rst](doc/index.rst), the runs in
`runs/runs.csv`, and sign-off's open items in `signoff/pending`.
