Trial 5: a core-to-die margin that meets the die-area goal
==========================================================

The die of passes 3 to 6 is 74,660 um2 against the 72,500 um2 goal, while
its core alone is 72,271 um2 at the specification's 52% starting
utilization. The floorplan stage had put 40 sites (2.16 um) between core and
die at the west and east edges and 8 rows (2.16 um) at the south and north
edges, which adds 2,389 um2. Trial 5 keeps the core and changes only that
margin, to 2 sites (0.108 um) and 1 row (0.27 um), in a copy of the
checkout with a build folder of its own. It ran `make flow-ci`: synthesis,
the floorplan, scan flops, the power grid, timing-driven placement, chain
stitching and the floorplan check.

::

   Cells with scan flops 15260.9 um2, macros 22344.0 um2, core 329.24 x 219.51 um, utilization 52.03%
   PASS pin sides: 193 data and clock pins west, 110 APB and scan pins south, clk and rst_n at mid-height
   check_floorplan: every target met

The die is 329.454 by 220.05 um (72,496 um2), under the goal. Every target of
the floorplan check passed, and `signoff run --early` on the placed database,
in its own folder, passed its placement, constraint, exception and SDC
checks.

.. list-table::
   :header-rows: 1

   * - Figure, after placement with ideal clocks
     - Pass 3 placement (2.16 um margin)
     - Trial 5 (0.108 and 0.27 um margin)
   * - Die area
     - 74,660 um2
     - 72,496 um2
   * - Setup WNS at SS after repair
     - -1.8 ps
     - -7.7 ps
   * - Setup TNS at SS after repair
     - -0.005 ns
     - -0.008 ns
   * - Hold WNS at FF
     - -13.0 ps
     - -13.3 ps

The trial then ran the clock tree stage and the chain reorder stage of the
flow (`make reorder`) on that placement. The project's own tree was built
from the new floorplan by the same queries, and its placement-based figures
are close to those of the clock tree stage of pass 4, which passes 5 and 6
kept:

.. list-table::
   :header-rows: 1

   * - Figure, before routing
     - Pass 4 clock tree stage
     - Trial 5
   * - `core_clk` arrival at the 19,019 register clock pins
     - 253.0 to 331.7 ps, mean 298.9 ps
     - 253.2 to 322.0 ps, mean 295.6 ps
   * - Worst register clock pin slew
     - 52.2 ps
     - 46.1 ps
   * - Hold buffers of the clock tree stage
     - 3,493
     - 3,328
   * - Setup WNS at SS after the clock tree stage's repair
     - +0.8 ps
     - -0.3 ps (TNS -0.46 ps)
   * - Setup WNS at SS after chain reordering
     - -35.1 ps (TNS -1.36 ns)
     - -48.0 ps (TNS -1.58 ns)

The routing stage's global route then had no overflow on any layer, with
the total usage at 23.1% of the tracks against 22.0% in pass 4, whose die
held more tracks:

::

   M2             1264291        471337           37.28%             0 /  0 /  0
   M3             1648476        677935           41.12%             0 /  0 /  0
   Total          8003891       1846648           23.07%             0 /  0 /  0

After the stage's repair at global route, setup read -2.7 ps (TNS -0.015 ns)
against -7.3 ps (TNS -0.039 ns) in pass 4, and hold +8.8 ps against
+10.0 ps.

Detailed routing converged to no violation in ten iterations (52,005,
11,467, 9,645, 519, 43, 22, 21, 20, 20 and 0), where pass 4 took nine, and
the stage took 58 minutes:

::

   Detailed route left 0 violations
   Design area 38890 um^2 54% utilization.

The pass-3 placement figures are from the placement log in the main build
folder, which pass 3 wrote and passes 4 to 6 kept, and the pass-4 figures
from its clock tree, reorder and routing logs there. Extracted timing, the
ECO stages, DRC and the whole sign-off were not run on this floorplan. The patch
stage names instances of the pass-4 placement, so it would stop on a new
placement (FLW 802 or 803) until it finds its net by query. Pins now sit 0.108 um
from the rows at the west edge and one row from them at the south edge;
whether the router reaches them without new markers is not known.

Run `pass-7` took this floorplan on from the routed database, through the ECO
stages and the sign-off, with a patch stage that finds its net by query.
