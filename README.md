# Langholm-SF slice

Langholm-SF is one slice of the skewed-associative snoop filter of a 64-core
server processor. The slice `sf_slice` sits beside one home agent and tracks
8,192 lines in four ways, each way two `fakeram7_256x256` SRAM macros with four
64-bit SEC-DED protected entries a row. It accepts up to a lookup a cycle, makes room
for new lines by a breadth-first replacement walk over 16 candidates, and
sends back-invalidations for the victims. It is built in ASAP7 on a
seven-metal stack (M1 to M7) for 1.1 GHz, with OpenROAD-flow-scripts through
synthesis and the project's own Tcl stages after it.

![Routed slice of run pass-7: front-end band in the west, four way columns of two banks each in the east, M7 supply straps and the clock tree](doc/images/sf_slice_routed.png)

This checkout holds release 1.5 of the RTL, testbench, constraints, flow and
documents. Release 1.5 spreads hit writes over the banks and ways, gives walks
and eviction notices a bounded wait under any stream of lookups, clears only
the written byte lanes of the error registers, closes both request ports from
the output of the core reset synchronizer one edge before the core reset, feeds
the power grid at the ends of its M7 straps, and writes hand-off constraints
that read on their own. Its layout run `pass-10` reached the final database,
the GDS and the views, which are committed in `views/`. The sign-off's timing
groups on that database fail on setup (-10.7 ps at SS on six clock-gate
enables), hold (-5.5 ps at FF from `scan_in[3]`) and port register skew
(48.5 ps against 45.45 ps), as `signoff/pending` lists, so release 1.5 is not
signed off. The whole `make signoff` of release 1.5, with its DRC, LVS, IR,
crossing, clock-slew and view checks, was not run (`runs/pass-10.rst`).

The flow of this checkout differs from that of run `pass-10` (commit
`321941c`) against those three misses. Each clock gate is copied to its leaf
clusters and drives its flops itself, each core chain ends on flops clocked
near the data port registers' mean arrival, and the ECO stage repairs hold on
the input paths from the ports with 10 ps more margin. Its layout run
`pass-11` did not finish. It was stopped in its ECO stage, after a detailed
route without violations (`runs/pass-11.rst`), so no
figure of the final layout of this flow exists yet. The last layout that
finished is run `pass-10` (flow at commit `321941c`, RTL at `d694f5f`), and
the last that signed off is release 1.4's run `pass-7` (commit `acf6396`).
The table gives run `pass-10` where it measured release 1.5, and release 1.4
(run `pass-7`, on the RTL before these changes) elsewhere. The picture is the
final database of run `pass-7`.

## Targets and results

Each row names the run or testbench run that measured it. Timing is
extracted, with 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.909 ns, setup slack >= 0 | met, +6.5 ps (bank 1's write-queue slot select through way 0's write buffer into its SEC-DED parity) | `pass-7` |
| Core clock at SS, release 1.5 | 0.909 ns, setup slack >= 0 | missed on the final database: -10.7 ps, 6 of 40,953 endpoints, on clock-gate enables of the image queues and way 0's write buffer | sign-off timing groups, `pass-10` |
| Hold, release 1.5 | met | missed on the final database: -5.5 ps at FF, -2.2 ps at TT, from `scan_in[3]`, both modes; port register skew 48.5 ps against 45.45 ps | sign-off timing groups, `pass-10` |
| Hold at FF | met | met in both modes, +0.4 ps at FF on the input path from `scan_in[2]`, +3.8 ps inside the block | `pass-7` |
| APB clock and scan shift | 100 MHz | met; `pclk` has its own tree (root buffer at the port) | `pass-7` |
| Clock uncertainty | 27 ps setup, 10 ps hold | in the SDC, held by `signoff` | `pass-7` |
| Port budgets | 364 ps, 455 ps on back-invalidation, 4 ns on APB | in the SDC; port register skew 28.9 ps at SS (limit 45.45 ps) | `pass-7` |
| Core insertion delay | at most 350 ps | 323.9 ps at SS (mean 285.7 ps, skew 73.9 ps) and 238.4 ps at FF, both modes | `pass-7` |
| Clock pin slew | at most 60 ps | 42.5 ps at TT, 48.8 ps at SS | `pass-7` |
| Clock pin slew, release 1.5 | at most 60 ps | missed on run `pass-8`'s layout after its Vt swaps: 93.9 ps at SS, 32 pins over 60 ps (`scripts/check_clock.tcl` on the swapped database with the ECO stage's parasitics); with sparse leaf nets split, the clock tree stage estimates 47.5 ps with placement parasitics, not yet measured on a final layout | `pass-8`, `pass-10` |
| Clock-domain crossings, release 1.5 | every crossing by a declared scheme | passed, 6 of 6, on the stitched scan database (`reset/rst_n` failed on run `pass-8`'s) | `pass-9` |
| Data slew | at most 0.32 ns | met, 0.3103 ns at worst (SS) | `pass-7` |
| SLVT share | at most 32% of cells | 16.6% (18,224 of 109,584 cells) | `pass-7` |
| Modes | functional and scan shift, full scan, clock gating | 19,105 scan flops in 9 chains, 432 clock gates with `scan_en` as test enable; the shift simulation passes on every chain | `pass-7` |
| Outline and starting utilization | about 3:2, 52% | 329.24 x 219.51 um core (1.500), 52.03% with the scan flops; die 329.454 x 220.05 um (72,496 um2) against the 72,500 um2 goal | `pass-7` |
| Outline and starting utilization, release 1.5 | about 3:2, 52% | the same core and die, held to the 72,500 um2 goal; 52.49% with the scan flops, 0.01 point inside the floorplan check's limit | `pass-10` |
| Pin sides | data west, APB and scan south | met | `pass-7` |
| Static IR drop, fed at the M7 strap ends | at most 2.5% a rail, the block's share 2.0% | VDD 1.56%, VSS 1.55% at 79.6 mW (the sign-off's IR check on run `pass-8`'s routed database, before the ECO stages; not measured on a later layout) | `pass-8` |
| Stack | nothing above M7 | met in the routed database and the GDS | `pass-7` |
| DRC and LVS | no class of error beyond a stock block's | met; the deck judged 152 of the die's 759 windows | `pass-7` |
| Lookup latency, idle slice | at most 8 cycles | 8 | testbench `test=workload`, RTL of release 1.5 |
| Lookups per cycle, workload (filter at least 90% full, W misses in 32 lookups) | at least 0.97, averaged over 8,000 lookups or more | 0.9842 over the run's 4,000-cycle window | testbench `test=workload`, RTL of release 1.5, W = 2 |
| Lookups per cycle, hits that write on 200 lines filled from empty, and on 256 consecutive lines | at least 0.97, averaged over 8,000 lookups or more | 0.983 to 0.999 over 800 lookups at each of three starts, and 1.000 over 768 lookups in each of two streams | testbench `test=bandwidth`, cases rate A and rate B |
| Lookups per cycle, lines chosen so that every hit writes one bank | the stated limit, at least 0.33 | 0.344 | testbench `test=bandwidth`, case R11 |
| Allocations per cycle | at least 0.97 of W/32 | 0.06125, 0.98 of 2/32 | testbench `test=workload`, RTL of release 1.5, W = 2 |

The statement of work plans about 50,000 placed cells. The RTL of release
1.5 synthesizes to 108,656 cells at two walk contexts, the fewest allowed
(run `pass-10`), and the final layout of release 1.4 held 109,584 standard
cells without taps and fill (the Vt count of the floorplan check), because
each bank path alone is about 6,400 cells; the Size and walk contexts section
of `doc/plan.rst` derives the corrected planned size by unit. The runs table
is in `runs/README.rst`, with a record of each run that decided something
(`runs/pass-8.rst` to `runs/pass-10.rst` for release 1.5,
`runs/pass-7.rst` for release 1.4).

## What is closed and what is open

Closed for release 1.5: the RTL changes above with their testbench cases,
each seen to fail on the RTL before it (rate A 0.586 and rate B 0.605 lookups
a cycle, no back-invalidation in 2,000 cycles of a one-bank query stream, the
PSTRB lanes, and the `rst_n` window, now with the ports ready on the first
three edges only); the sign-off's crossing check of `rst_n`, which passes
with the port stage (run `pass-9`); the whole bench, mutants and coverage on
the RTL of run `pass-10` (19 of 20 control mutants and 28 of 30 of the whole
RTL, survivors 24, 30 and 92 as argued in the Mutants section of
`doc/plan.rst`, the aged-flag mutant caught by the new case `aged notice in
the ring`; coverage 99.7% of lines and 99.1% of branches); the Murphi
pipeline model with the image queue's reuse of a draining entry (`make
model` passes, and `make model-counterexamples` finds all 18 faulty rules);
the specification, the interface description, the review table (findings R18
to R20) and the integration notes; the power grid with its strap-end feed in
the sign-off configuration, and the hand-off SDC of each mode written by
`write_sdc` with its check. CI's test command last passed on a clean checkout of commit `407dd45`; the commits after it change `README.md` and `runs/pass-11.rst` only.

Open:
- Release 1.5 on the final database of run `pass-10`, by the sign-off's
  slack, clocks, electrical, sdc and constrained groups: setup -10.7 ps at SS
  on six clock-gate enables (the image-queue slot gates of banks 0 and 1 and
  way 0's write-buffer entry gates, whose gate clocks arrive about 130 ps ahead
  of the launching flops'), hold -5.5 ps at FF and -2.2 ps at TT from
  `scan_in[3]` in both modes, and two port registers 48.5 ps from the mean
  against 45.45 ps. Electrical, sdc and constrained passed. The other checks
  of the sign-off and the project's own checks were not run on this layout.
- Run `pass-11` of the present flow, which has to show whether the clock
  gates at their leaves, the chain ends and the port hold margin mend those
  misses, then `make signoff` on its final database and views from it in
  place of those in `views/`. At global route after repair it read -24.1 ps
  (TNS -91 ps), where run `pass-10` read -29.1 ps (TNS -367 ps), and the
  slot gate enables missed by 6.7 ps where they missed by 23.0 ps. Before
  the ECO stage's repair it read -28.0 ps on 199 endpoints, 170 of them way
  0's write-buffer entry codes, which were not examined.
- The walk time of review finding R12 (32.1 cycles against 24 in the
  workload, `signoff/pending`). The statement of work's target, the
  allocation rate, is met at 0.98 of rated.

Weaknesses that no check fails on:
- The workload run's 4,000-cycle window varies with the seed, because a few
  lookups of lines that a walk has locked wait out the walk. Over seeds 1 to
  6 the release 1.5 RTL of run `pass-8` read 0.9842, 0.9868, 0.9898, 0.9670,
  0.9820 and 0.9692 lookups a cycle, two of them under 0.97; the bench runs
  seed 1. The seeds were not run again on the RTL of run `pass-10`.
- The kill of mutant 100 of the release 1.3 draw by the case `held bank`
  rests on two single cycles of the starvation gaps, so a later change of
  that timing can leave the case checking correct behaviour without exposing
  the mutant.
- The case `aged notice in the ring` was seen to catch the mutated flag of one
  ring slot only, the one that the draw chose. It needs the second miss to
  take the walk context that holds the first walk's victim lock; if that
  changes, the case fails with a message that blames the order of the
  notices.
- The views of run `pass-10`, each mode's SDC among them, were written by
  `make views`; `make check-views` was not run on them.
- The starting utilization of 52.49% leaves 0.01 point under the floorplan
  check's limit, so any RTL change that adds area must take it from
  elsewhere or the outline must grow past the die-area goal.
- The Murphi pipeline model keeps one row a bank, so it checks the image
  queue's reuse of a draining entry only for a write of that entry's own row;
  reuse by another row's write when the queue is full is not reached, and
  because its images come from the merged row it does not check the refresh
  after a drain in the X cycle.
- The interface's statement that an APB transfer answered at least two `pclk`
  cycles before the core reset takes effect completes normally was read from
  `sf_apb_completer` and was not simulated.
- The change summary of the patch stage (`patch_changes.txt` in the build)
  counts a buffer under "Buffers added" for every net that the stage looked
  at, also one that it kept because it has fewer than eight loads. In run
  `pass-10` only bank 2's `net11680` was split (`runs/pass-10.rst`).
- The leaf copies of the clock gates give each gate enable up to 16 loads,
  which the clock tree stage's repair has to buffer (setup read -168.9 ps on
  the enables before that repair in run `pass-11`).
- Of release 1.4 (run `pass-7`): hold at FF had 0.4 ps of slack on the input
  path from `scan_in[2]`; the die-area goal is met by the core-to-die margin,
  with 14 via stacks of the southmost `VSS` rail left out under the
  south-edge pins; the DRC deck judged 152 of the die's 759 windows on each
  draw; and the clock trunk's 96 nm is not a width of the technology LEF's
  width table for M6 and M7 (`runs/pass-7.rst`).

The RTL was frozen from commit `845979b`. Release 1.5 changes it for the
failing testbench cases of review findings R18 and R19, for the PSTRB fault,
for the reset port faults (finding R20), and for the setup misses of runs
`pass-8` and `pass-9` (see the RTL freeze section of `doc/plan.rst`).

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
checks on a broken chain, a misconnected clock gate and a flop moved onto the
core reset's first stage, which must fail.

| Command | What it does |
|---|---|
| `make bench` | sign-off checks of the design description and every testbench run |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into `build/sf_slice/` |
| `make gds` | chain stitching, clock tree, chain reordering, routing, the ECO, its Vt swaps and the patch ECO, fill and the GDS |
| `make signoff` | everything above from a clean checkout, the hand-off views, `signoff run` on the whole design and the project's own checks |
| `make views` | timing models at both corners, the abstract LEF, the SDC, both netlists, parasitics and GDS in `build/sf_slice/views/` |
| `make check-views` | the abstract against the layout, each timing model against the flat block, and each mode's SDC read alone against the project's (`check-views-faults` on bad inputs) |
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
