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

Revision A's figures come from the layouts of 4cf19d7 (`router-14`,
`quad-12`), revision B's from its final build `quad-b-09` (`make quad-b`
since d0023e6). The sign-off figures are those of the whole runs with
`--record` and the bench of 9c85dff, run at 9c85dff. The block flat figures
come from `make targets` and `make targets-b`.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS` | router 28 checks, quad 29 | 30 checks |
| Setup at SS, 0.952 ns | 0 ps | router +34.5 ps, quad +21.3 ps, flat +23.7 ps | quad +19.3 ps, flat +10.0 ps |
| Hold at FF | 0 ps | router +6.6 ps, quad +7.4 ps, flat +6.6 ps | quad +8.5 ps, flat +6.6 ps |
| Revision B's change | 3 % of the top, 2 % of a router | | 842 of 988 added or moved, router 0, macros in place |
| Port rate on the workload | 134 Gb/s | 134.3 Gb/s | 134.3 Gb/s |
| Hop latency without contention | 6 cycles | 5 cycles | 5 cycles |
| SLVT share | 25 % | router 22.12 %, block 20.38 % | block 20.44 % |
| Clock insertion and skew, block | 650 ps, 120 ps | 569.7 ps, 38.7 ps | 573.1 ps, 41.5 ps |
| Static IR drop, sum of both levels | 3 % a rail | 2.284 % (VSS) | 2.284 % (VSS) |
| Power on the workload at TT | | router 82.9 mW, quad 399.7 mW (parts in the integration notes, section Power) | 400.5 mW |
| Instances and SRAM macros | about 310,000 and 48 | 346,767 and 48 | 347,258 and 48 |
| Coverage, lines and branches | 90 % | router 100 %, quad 99.79 % and 98.97 % | as A |
| Mutants, all and control | 85 % and 70 % | router 29 of 30 and 20 of 20, quad 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 |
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
- **1.1**, main as it stands. Since 1.0, every stage is planned from the
  measured memory peaks, revision B's ECO holds revision A's wiring and
  spaces its repeaters along the moved nets, the specification states the
  short-packet rate and a flit's latency through an empty queue, and the
  bench catches nine of the twelve mutants that had survived. A trial run
  of e7a2d56 failed the record checks on power figures then kept in
  `runs/signoff.csv` ([record](runs/release-1.1.rst)); they now stand in
  `runs/power.csv`. The release run has not been made.

Open
----

- Release 1.1's run.
- Router mutant 6 and quad mutants 24 and 106 survive, each argued with
  its input rule (verification document, section Survivors).
- The local-first order at the route lookup is not checked directly,
  since a local head's arrival is not visible at the pins.
- The flat timing of revision B reads up to 54.0 ps below the final
  checks' extraction on a moved output, inside the ECO's 55 ps margin.
- Revision B's clock insertion and skew rise by 3.4 ps and 2.8 ps, from
  moved nets beside clock leaves without a non-default rule.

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
| `make bench-sim`, `make bench-misses` | The ten bench runs, and the listed misses (none at present) |
| `make model` | Both Murphi protocol models |
| `make router-views quad-final quad-b` | Both levels and revision B to GDS |
| `make targets targets-b eco-count handoff` | Block targets, ECO count and hand-off views |
| `make signoff`, `make signoff-plan` | The release, and its memory plan |
| `signoff run signoff/NAME.toml` | Whole sign-off of `router`, `quad` or `quad_b` |

The documents are listed in [doc/index.rst](doc/index.rst), the runs in
`runs/runs.csv`, and sign-off's open items in `signoff/pending`.
