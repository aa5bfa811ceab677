Pass 3: own clock tree, new grid and outline, from synthesis
=============================================================

Pass 3 rebuilds the slice from synthesis with the changes that the misses of
pass 2 called for. The RTL differs from pass 2 only by three package
functions that nothing called, so synthesis gave the same 104,208 cells and
19,105 flops.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Cause in pass 2
   * - Floorplan
     - core sized from the synthesized cells with their scan flops (15,261 um2),
       329.24 x 219.51 um at 52.03%
     - the flops' scan area was left out of the 52%
   * - Power grid
     - M5 core straps every 2.7 um; macro grid halo 0.54 um above and below
       the banks
     - VSS dropped 4.23% on a rail 38 um from its nearest via to M5
   * - Clock tree
     - the project's own trunk, tap clusters, cloned gates, group buffers and
       k-means leaves; no tree builder
     - 422.6 ps insertion delay with the stock tree's padding and levels
   * - Chain reorder
     - a buffer at the launching flop of every shift step over 40 um
     - long SI wires on functional QN nets
   * - Routing
     - clock spacing rule written as layer and value pairs, so it now holds;
       double width on the trunk
     - the rule had zero spacing in passes 1 and 2 (ODB-1009)
   * - ECO
     - new stage on the routed database
     - no ECO existed
   * - SDC
     - scan ports budgeted at 364 ps in functional mode
     - 0 ns, which the port check rejects

Placement and clock tree
------------------------

Timing-driven placement took 21 minutes and its setup repair left -1.8 ps
(TNS -0.005 ns) at 52% utilization and 15.1% SLVT cells. The clock tree stage
placed 20 trunk buffers, cloned 130 gates across tap regions (378 gated local
trees), added 40 group buffers, 56 tap cluster buffers and 1,331 leaf buffers,
and took 638 s. On placement estimates the mean flop arrival at SS was
340.2 ps. Setup after the tree read -136.5 ps (the clock gates' enables see
their gate's clock about 55 ps before the launching flops') and was repaired
to +0.03 ps; hold repair inserted 3,736 buffers. The own clock check on the
tree's database (estimated parasitics) read, at SS, a latest flop arrival of
401.8 ps, a mean of 343.3 ps and 88.5 ps of skew, and 282.3 ps latest at FF;
7 clock pins were over 60 ps of slew at SS, the largest 65.6 ps on a macro.

The reorder stage buffered 60 long shift steps, its hold repair added 1,085
cells, and it left no slew or capacitance violator on placement estimates.

Routing
-------

Global routing used 22.4% of the tracks with no overflow (M5 15.2%, M6 9.6%,
M7 0.5%). Setup read -76.4 ps on the routing estimates and the repair at
global route (294 buffers, 805 resized cells, 314 hold buffers) left -10.4 ps
(TNS -0.024 ns) and +10.0 ps of hold. The detailed router, now with the clock
spacing rule in force on every clock net, started from 62,943 violations
after its first iteration (pass 1: 49,674) and 12,584 after the second, then
fell to 158, 124, 115, 99 and 75 and stayed at 75 from the eighth to the
eleventh iteration, each about eight minutes long with one thread busy for
most of it. The run was stopped after 2 hours 10 minutes of detailed routing.
The violations were not read, because the router writes its report only at
the end.

The route stage was started again from the same reordered database with the
double spacing kept only on the 20 trunk nets, which also keep double width.
Global routing gave no overflow and -76.9 ps before repair; the repair left
-18.7 ps (TNS -0.619 ns) and +10.0 ps of hold, more than the first start's
-10.4 ps from nearly the same estimates. Detailed routing went from 53,997
violations to 682 by its fourth iteration and then stalled again: 166, 92, 73,
69, 55, 51, 48, and between 36 and 93 from the 9th to the 38th iteration,
each now about a minute long. So the clock spacing rule was not the only cause.
The changes that both starts share, and that passes 1 and 2 did not have, are
the M5 straps at 2.7 um, which put a via stack from M2 to M5 on every rail
twice as often and block more M3 and M4 tracks, the trunk's double-width wires,
and the cells that the new clock tree and the shift-step buffers add. The
router stopped after its 64th iteration with 21 violations, and its report
settles the cause of those:

::

   violation type: Rect Only
       srcs: net:clock_trunk_branch_1_net
       bbox = (79.1520, 110.1330) - (79.1760, 110.1600) on Layer M5

All 21 are Rect Only markers on M5 at the via patches of three trunk nets
(`clock_trunk_root_net` 6, `clock_trunk_branch_1_net` 6,
`clock_trunk_tap_front_ne_net` 9), where the double-width wire meets a via.
The trunk rule now doubles the width on M6 and M7 only and the spacing on M4
to M7. The route stage has not been run with that rule.

The third start, from the same reordered database with that rule, routed
clean. Global routing used 21.9% of the tracks with no overflow (M5 14.7%,
M6 9.3%, M7 0.4%). Setup read -86.3 ps (TNS -35.6 ns) on the routing
estimates, and the repair (330 buffers, 840 resized cells of which 530 to a
faster Vt, 300 hold buffers) left -11.3 ps (TNS -0.145 ns) and +10.0 ps of
hold. The detailed router converged in eight iterations and 30 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 42,867
     - 10,362
     - 8,646
     - 370
     - 13
     - 2
     - 2
     - 0

::

   [INFO DRT-0267] cpu time = 05:20:04, elapsed time = 00:30:04, memory = 21002.01 (MB), peak = 22672.09 (MB)
   Detailed route left 0 violations
   Design area 38867 um^2 54% utilization.

So the stalls of both earlier starts came from the double-width M5 on the
trunk, whose via patches the router could not make legal, and not from the
denser M5 straps or the added cells. The whole route stage took 59 minutes
at 12 threads.

ECO trial on the second start's database
-----------------------------------------

The ECO stage was run once on the second start's routed database (21 Rect
Only markers left in it), in a trial folder beside the build and with three
threads, to time its steps and read the extracted figures:

::

   ECO before: setup -72.0 ps (TNS -10497.2 ps, 300 endpoints) at SS, hold -10.8 ps
   (TNS -95.0 ps, 26 endpoints) at FF, 52 and 112 slew misses at SS and FF
   Resized bank_clock_buffer_3 from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L for 85.4 ps of slew at SS

Extracted setup was 53 ps worse than the estimate at global route (-18.7 ps),
with the worst paths into the ECC encoders of way 0's write buffer
(`gen_way[0].u_writes/gen_entry[*].entry_code`). Six of the eight macro clock
buffers were at 85 to 86 ps of slew at SS and went from BUFx4 to BUFx8. The
repair inserted 9 buffers on 8 slew nets, resized 275 cells (102 up, 173 to a
faster Vt), swapped pins on 99 and cloned 9, which took setup to +5.1 ps on
its own view (the changed nets without wire parasitics), and 72 hold buffers
took hold to +5.0 ps. Legalization moved 317 cells by at most 4.8 um, and 824
nets changed. The stage reached detailed routing after 450 s, where its
memory grew past 23 GB beside the route stage's 23 GB, and it was stopped
there so that the main build's route stage could go on. The ECO's detailed
route therefore needs the machine to itself.

ECO on the routed database
--------------------------

The ECO stage's first run on the clean routed database read, extracted:

::

   ECO before: setup -22.7 ps (TNS -1143.4 ps, 161 endpoints) at SS, hold 0.3 ps (TNS 0.0 ps, 0 endpoints) at FF,
   38 and 50 slew misses at SS and FF

It resized six macro clock buffers from BUFx4 to BUFx8 (85.0 to 86.5 ps of
slew at SS), inserted 7 buffers on 6 slew nets, resized 35 cells, cloned one
and swapped pins on 18 for setup (+5.1 ps on its own view), and added 8 hold
buffers. 125 nets changed. Their wires were destroyed and the router was run
on the block with every other wire kept. It started from 2,206 violations and
stayed at 1,211 from its fifth iteration to its 64th (32 minutes):

::

   Detailed route left 1211 violations and 0 antenna violations
   [ERROR FLW-0505] the ECO route left 1211 violations and 0 antenna violations

Of the 1,211 markers (518 shorts, 366 end-of-line keep-outs, 149 corner
spacings, 87 metal spacings and others, nearly all on M2 to M4), 912 lie
between nets that the repair had not changed, on 493 such nets. The copying of
the wires around the extraction was ruled out: a DEF written after the copies
were put back was byte for byte the DEF of the routed database. Why the
router could not clear markers between kept wires was not found. Every multi-pin net of the
routed database keeps its global-route guide, so the ECO now destroys every
signal wire once any net has changed, and the router starts from the guides
as the route stage did.

With every wire routed again, the ECO's router converged in nine iterations
(42,733, 10,320 and down to 0 violations) and the stage took 39 minutes. The
new wires cost setup what the repair had gained:

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Before the ECO
     - After the ECO
   * - Setup WNS at SS
     - -22.7 ps
     - -35.5 ps
   * - Setup TNS at SS
     - -1.143 ns
     - -2.345 ns
   * - Setup endpoints missed at SS
     - 161
     - 202
   * - Hold WNS at FF
     - +0.3 ps
     - +5.0 ps
   * - Slew misses at SS and FF
     - 38 and 50
     - 8 and 23

The worst paths are still those into the ECC encoders of way 0's write
buffer. The slew misses left are the loads of one net, `net10302`, a BUFx10
driving 65 AND gates over about 40 um (54 to 68 fF), whose slew reads 326 ps
at SS and 350 ps at FF against 320 ps. The ECO's setup repair had sized nine
of those AND gates up to AND2x4, which raised the net's pin load.

Setup after the ECO by Vt swaps
-------------------------------

A cell of another Vt has the same layout in ASAP7, so a Vt swap changes no
wire and the ECO's extraction stays valid. A new stage (`flow/eco_swap.tcl`)
reads the ECO's database and parasitics, lets the setup repair swap Vt and
nothing else, and stops if any cell changed in another way. Its first run let
the repair's footprint match take hold buffers (HB4xp67) to BUFx4, which the
stage stopped on (FLW-0701), so hold buffers are now kept as they are. Its
second run let the repair's last gasp size seven cells up, which it also
stopped on, so the last gasp is off. Three trials on the same database, each
in its own folder, settled what Vt swaps alone can reach:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells swapped
     - Setup WNS at SS
     - Endpoints missed
   * - margin 5 ps
     - 457
     - -13.2 ps
     - 85
   * - margin 20 ps
     - 757
     - -13.1 ps
     - 209
   * - margin 5 ps, repair run three times
     - 479
     - -13.3 ps
     - 76

Every cell of the worst path is then SLVT, so the last 13 ps need sizing or
buffers and therefore new wires. The stage keeps the 5 ps margin and one run.

First sign-off of the release build
-----------------------------------

`make signoff SIGNOFF_ARGS=--record` was run on commit `39d4768` and stopped
by hand after the IR check, once two faults of the build were known. What it
had judged by then:

::

   FAIL  drc          3 of 4 items passed, 1127 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (40.99, 88.73)
   FAIL  lvs          6 of 7 items passed, 1498 s
           fail opens: 739 of 111893 nets open: gen_bank[1].u_bank/queue_override_valid (...)
   FAIL  ir           2 of 3 items passed, 2325 s
           fail pending/*: nothing fails under the pending row sf_slice:ir: remove the row

The 739 open nets had no wire at all in the swap stage's database, while the
ECO's database had none without one. The global router's incremental update,
which the swap stage runs around the repair so that the resizer's callbacks
find its state, destroys the wires of every net that it routes again. The
stage now copies every wire aside and puts it back after the update (the
copies were shown byte for byte exact on the routed database, see above), and
it stops on any net with pins and no wire. That check fails on the broken
database:

::

   [ERROR FLW-0704] net _0312_ has no wire after the swaps

The static drop on the new grid is 0.27% on VDD and 0.26% on VSS at 78.8 mW
(pass 2: 4.23% on VSS), so the IR row left `signoff/pending`. Structure,
design, bench, equivalence, coverage, grid, gate-level simulation, mutants,
macros, RTL match, crossings, placement and power passed. The one V1 marker
lies in the front-end band and stays as a listed miss, since the ECO's router
reported no violation there and nothing short of new wires can move it.

Of the project's own checks, the floorplan, four-state, stack and view checks
passed and the insertion delay failed as listed. The scan shift simulation did
not compile the final netlist, since the behavioural model of the clock gate
still had the tree's earlier master (ICGx4); with the model renamed to
ICGx8DC the shift passed on all nine chains of the same netlist.

A separate run of the clock and electrical checks on the same database
(`signoff run --only clocks,ir,electrical` into its own folder) showed what
the core clock's own tree left out: `pclk` drives 13 registers straight from
its port, and 14 APB clock pins reach 113.6 ps of slew at TT.

Sign-off of release 1.0
-----------------------

`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `6e5a502`
rebuilt the swap stage, fill, the GDS and the views, and ran the sign-off
command and the project's own checks side by side in 62 minutes:

::

   SIGNOFF OPEN sf_slice (not signed off): 24 passed; open: drc, slack, clocks, electrical, goals;
   not applicable: frozen, antenna, levels, faults, record
   OWN CHECKS OPEN: every miss is listed

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Pass 2
     - Pass 3, release 1.0
   * - Setup at SS
     - -7.6 ps, 4 endpoints
     - -13.2 ps, 33 endpoints (TNS -0.159 ns)
   * - Hold at FF
     - -5.9 ps on SI pins
     - met in func; -34.0 ps on `rst_n` in shift
   * - Core insertion delay at SS
     - 422.6 ps
     - 400.2 ps (mean 328.6 ps, skew 102.9 ps)
   * - Port register skew at SS
     - 54.2 ps on 2 of 442
     - 26.1 ps, none over 45.5 ps
   * - Clock pin slew at TT
     - 130.6 ps on 38 pins
     - 113.6 ps on 14 APB pins (no pclk tree)
   * - Data slew at SS and FF
     - 59 and 93 pins up to 0.455 ns
     - 8 and 23 pins up to 0.3516 ns, one net
   * - Static IR drop
     - VSS 4.23%
     - VDD 0.27%, VSS 0.26% at 78.8 mW
   * - DRC, LVS
     - met
     - one V1.S.2 marker; LVS met
   * - Power
     - 80.8 mW
     - 78.8 mW

LVS now passes with every wire in place. The one V1.S.2 marker stayed where
the first sign-off of the build found it. The shift-mode hold miss on `rst_n`
is new: the ECO repairs hold with the functional SDC only, and in shift mode
the reset port's path to the synchronizer is timed against the tree's
insertion delay. The pclk tree, a shorter core trunk, sizing with new wires
for the last setup paths, and hold repair in both modes are the work of the
next pass. The figures above are in `runs/signoff.csv`.

