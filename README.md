# Langholm-SF slice

Langholm-SF is one slice of the skewed-associative snoop filter of a 64-core
server processor. The slice `sf_slice` sits beside one home agent and tracks
8,192 lines in four ways, each way two `fakeram7_256x256` SRAM macros with four
64-bit SEC-DED protected entries a row. It answers a lookup a cycle, makes room
for new lines by a breadth-first replacement walk over 16 candidates, and
sends back-invalidations for the victims. It is built in ASAP7 on a
seven-metal stack (M1 to M7) for 1.1 GHz, with OpenROAD-flow-scripts through
synthesis and the project's own Tcl stages after it.

![Routed slice of run pass-2: front-end band in the west, four way columns of two banks each in the east](doc/images/sf_slice_routed.png)

The picture is the routed database of run `pass-2` (made by
`make picture-routed`). The design is **not signed off**, and release 1.0 has
not been made: run `pass-3`, which carries the project's own clock tree, the
new power grid and outline, the buffered shift steps and the ECO stage,
ended detailed routing with 21 Rect Only markers on the trunk's double-width
M5 wires (see `runs/pass-3.rst`; the trunk rule now widens M6 and M7 only) and
has not been through sign-off. The signed-off figures are those of run `pass-2`, whose misses
stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.909 ns, setup slack >= 0 | -7.6 ps on 4 endpoints (TNS -0.020 ns), extracted; -18.7 ps (TNS -0.619 ns) after repair at global route in `pass-3` | `pass-2`, `pass-3` |
| Hold at FF | met | -5.9 ps on 7 to 8 shift-path endpoints, both modes, extracted | `pass-2` |
| APB clock and scan shift | 100 MHz | met | `pass-2` |
| Clock uncertainty | 27 ps setup, 10 ps hold | in the SDC, held by `signoff` | `pass-2` |
| Port budgets | 364 ps, 455 ps on back-invalidation, 4 ns on APB | in the SDC; 2 of 442 port registers up to 54.2 ps from the mean clock arrival against 45.5 ps | `pass-2` |
| Core insertion delay | at most 350 ps | 422.6 ps at SS and 324.3 ps at FF, extracted (stock tree); own tree on placement estimates: 401.8 ps latest and 343.3 ps mean at SS, 282.3 ps at FF | `pass-2`, `pass-3` |
| SLVT share | at most 32% of cells | 16.4%; 15.1% after placement in `pass-3` | `pass-2`, `pass-3` |
| Modes | functional and scan shift, full scan, clock gating | 19,105 scan flops in 9 chains, 250 clock gates with `scan_en` as test enable; the shift simulation passes on every chain | `pass-2` |
| Outline and starting utilization | about 3:2, 52% | 329.24 x 219.51 um core, 52.03% with the scan flops | `pass-3` |
| Pin sides | data west, APB and scan south | met | `pass-3` (floorplan check in CI) |
| Static IR drop | at most 2.5% a rail | VSS 4.23% (29.6 mV) at 80.8 mW over the M7 pins; VDD 0.41% | `pass-2` |
| Stack | nothing above M7 | met in the routed database and the GDS | `pass-2` |
| Lookup latency, idle slice | at most 8 cycles | 8 | testbench `test=workload` on the RTL |
| Lookups per cycle | at least 0.97 | 0.9752 | testbench `test=workload` on the RTL, W = 2 |
| Allocations per cycle | at least 0.97 of W/32 | 0.0615, 0.984 of 2/32 | testbench `test=workload` on the RTL, W = 2 |

The statement of work plans about 50,000 placed cells. The full RTL
synthesizes to 104,208 cells at two walk contexts, the fewest allowed, and
routes to about 115,000 (114,590 in `pass-2`), because each bank path alone is
about 5,850 cells; the Size and walk contexts section of `doc/plan.rst`
derives the corrected planned size by unit. The runs table is in
`runs/README.rst`, with a record of each run that decided something.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface description
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
review table (`doc/design_review.rst`), the reference model and its directed
cases, the two Murphi models (`make model`), the full RTL, the testbench (all
16 sign-off bench items, with every reset case of the statement of work mapped
to a run in `doc/plan.rst`; mutants and coverage pass in CI), the four-state
reset simulation, the constraints by mode, the seven-metal platform script, and
the flow from synthesis to GDS with scan insertion, the clock tree, chain
reordering, routing, the ECO stage, fill and the hand-off views with their
check. In the sign-off of run `pass-2`, structure, crossings, equivalence, the
RTL match, gate-level simulation, placement, grid, macros, DRC, LVS, corners,
parasitics, power and the exceptions pass.

Open, each with its figure in `signoff/pending`: setup and hold, the insertion
delay and clock pin slew, port skew, data slew, the static drop on VSS, and the
committed views, all of which wait for run `pass-3` to be signed off; the
die-area goal, whose assumed cell area is 1,161 um2 under the measured one; and
the walk time of review finding R12 (28 cycles against 24).

The RTL is frozen from commit `845979b`; the only change since, the removal of
three package functions that no RTL calls, is named by the coverage report in
its commit (see the RTL freeze section of `doc/plan.rst`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`), Python 3, and,
for `make model` only, the Debian package `rumur`.

## Use

The test command that CI runs:

    make test PLACE_TIMING_DRIVEN=0 PLACE_REPAIR_TIMING=0

It runs the reference model's self-checks, the four-state reset simulation,
`signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage`,
the flow through placement and chain stitching with its constraint, floorplan
and scan checks, `signoff run --early` on the placed database, and the scan
checks on a broken chain and a misconnected clock gate, which must fail.

| Command | What it does |
|---|---|
| `make bench` | sign-off checks of the design description and every testbench run |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into `build/sf_slice/` |
| `make gds` | chain stitching, clock tree, chain reordering, routing, the ECO and its Vt swaps, fill and the GDS |
| `make signoff` | everything above from a clean checkout, the hand-off views, `signoff run` on the whole design and the project's own checks |
| `make views` | timing models at both corners, the abstract LEF, the SDC, both netlists, parasitics and GDS in `build/sf_slice/views/` |
| `make check-views` | the abstract against the layout and each timing model against the flat block (`check-views-faults` on bad inputs) |
| `make check-faults` | the stack, clock and scan checks on bad inputs, each of which must fail |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `make fourstate` | the four-state reset simulation |

`make signoff` runs `signoff run signoff/sf_slice.toml` and
`scripts/own_checks.py`, which runs the scan shift simulation of the final
netlist, the four-state simulation, the insertion delay and clock slew check
in both modes at both corners, the floorplan, Vt and scan targets on the final
database, the check that nothing lies above M7 in the routed database or
the GDS, and the view check. `make signoff SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`. A miss of those checks must stand in `signoff/pending` under a key
without a colon, or the target fails.

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`. Every stage reruns when the content of its inputs changes.
Trial runs can go to a folder of their own with `SLICE_BUILD=build/NAME`.

The `cases`, `ordering` and `errors` runs of the testbench drive the APB
clock at 2.5 ns rather than the specified 10 ns, which shortens their status
polling over APB. The APB, reset and workload runs keep 10 ns.
