Runs
====

Each row is one run of the flow on the full design at 1.1 GHz. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, with ideal clocks before the clock tree and with extracted
parasitics in a sign-off row. Hold is the worst of both modes at the fast
corner. DRC counts the detailed router's markers. Area is the standard-cell area without taps and fill. The records
below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `trial-1`
     - W = 4, first full RTL
     - placement, timing-driven
     - -544
     - -436
     - -16
     - not run
     - not run
     - 123,238 synthesized
     - 15,839
   * - `trial-2`
     - W = 4, same RTL, placement settings revised
     - placement, timing-driven
     - -248
     - -139
     - -16
     - not run
     - not run
     - 125,580 synthesized, 123,989 placed
     - 16,073

   * - `trial-3`
     - W = 2, walk, move-unit and front-end paths shortened
     - placement, timing-driven
     - -106
     - -0.68
     - -16
     - not run
     - not run
     - 104,208 synthesized, 101,384 placed
     - 13,868
   * - `trial-4`
     - W = 2, trial-3 RTL, scan flops, setup repair after placement
     - placement, timing-driven
     - -11
     - -0.03
     - -13
     - not run
     - not run
     - 104,208 synthesized, 102,088 placed
     - 15,201
   * - `pass-1`
     - W = 2, frozen RTL, trial-4 placement
     - GDS and whole sign-off
     - -3.3
     - -0.005
     - -2.9
     - 0
     - 0
     - 114,597 routed
     - 16,949
   * - `pass-2`
     - as pass-1, reorder stage fixed
     - GDS and sign-off of the layout
     - -7.6
     - -0.020
     - -5.9
     - 0
     - 0
     - 114,590 routed
     - 16,947
   * - `pass-3`
     - W = 2, frozen RTL less three unused functions; new outline, grid, own
       clock tree, buffered shift steps
     - sign-off, release 1.0 (SIGNOFF OPEN)
     - -13.2
     - -0.159
     - -34.0 (shift mode, one path)
     - 0
     - 0 (router); 1 V1.S.2 marker in the deck
     - 109,688
     - 16,315
   * - `pass-4`
     - as pass-3; three-buffer clock trunk on M5 to M7, APB clock tree,
       ECO reset hold and second design rule repair
     - sign-off, release 1.1 (SIGNOFF OPEN)
     - -6.8
     - -0.013
     - +1.2
     - 0
     - 0 (router); 2 V1.S.2 markers in the deck
     - 109,614
     - 16,346
   * - `pass-5`
     - as pass-4; patch ECO on the swapped database (one buffer, V1
       keep-outs in the clock gate, every net routed again)
     - sign-off, release 1.2 (SIGNOFF OPEN on the die-area goal only)
     - +2.8
     - 0
     - +3.3
     - 0
     - 0 (router and deck)
     - 109,615
     - 16,346
   * - `pass-6`
     - as pass-5; trunk at 96 nm on M6 and M7 in the patch route, Vt swaps
       below 5 ps of setup slack
     - sign-off, release 1.3 (SIGNOFF OPEN on the die-area goal only)
     - +5.6
     - 0
     - +3.3
     - 0
     - 0 (router and deck)
     - 109,615
     - 16,346
   * - `pass-7`
     - as pass-6 on the trial-5 floorplan (0.108 and 0.27 um margin); the
       patch stage splits the slowest wire of each failing path
     - sign-off, release 1.4 (SIGNOFF PASS)
     - +6.5
     - 0
     - +0.4 (input path from `scan_in[2]`)
     - 0
     - 0 (router and deck)
     - 109,584
     - 16,342
   * - `pass-8`
     - release 1.5 RTL (parity bank, insert order, starved-bank gap, image
       queue reuse, PSTRB lanes, port close on the first reset stage); M7
       supply straps every 2.16 um
     - ECO stage (routed again, extracted); not taken to the Vt swaps, the
       patch stage or the sign-off
     - -36.3 (-45.6 at global route, -25.3 extracted before the ECO)
     - -0.50
     - +3.5
     - 0
     - 0 (router)
     - 105,505 synthesized
     - not measured (39,169 um2 of design area with the macros at detailed
       route)
   * - `pass-9`
     - release 1.5 RTL with the reset port stage and the stage-H, way-buffer
       and image-queue relief (`f33fde0`); sparse local clock nets split
     - clock tree and chain reordering; stopped at global route
     - -40.4 (-19.3 at placement)
     - -0.19
     - -0.4 (clock tree stage, FF, a macro data pin)
     - not run
     - not run
     - 103,897 synthesized
     - not measured (38,958 um2 of design area with the macros after the
       clock tree)
   * - `pass-10`
     - release 1.5 RTL with the bank merge relief and without unused FIFO
       flags (`d694f5f`)
     - final database, GDS and views; the sign-off's timing groups only
     - -10.7 by the sign-off on the final database (-32.2 extracted before the
       ECO, -29.1 at global route after repair, -1.9 at placement, -0.4 after
       the clock tree)
     - -0.031 by the sign-off
     - -5.5 by the sign-off at FF, from `scan_in[3]` (-13.6 extracted before
       the ECO)
     - 0
     - 0 (router)
     - 108,656 synthesized
     - not measured (39,196 um2 of design area with the macros at detailed
       route)
   * - `pass-11`
     - release 1.5 RTL of run `pass-10` (`d694f5f`); clock gates at their
       leaves, chain ends near the port registers' mean arrival, port hold
       margin in the ECO
     - detailed route; stopped in the ECO stage
     - -24.1 at global route after repair (-63.6 before it, +0.4 after the
       clock tree)
     - -0.091
     - +10.0 at global route after repair
     - 0
     - 0 (router)
     - 108,656 synthesized
     - not measured (39,654 um2 of design area with the macros at detailed
       route)
   * - `trial-5`
     - frozen RTL; pass-3 core with a 0.108 and 0.27 um core-to-die margin
     - detailed route, before the ECO stages
     - -2.7 (global route)
     - -0.015
     - +8.8
     - 0
     - 0 (router)
     - 102,029 at placement
     - 15,188 at placement
   * - `ci`
     - W = 2, before the path fixes
     - placement for wirelength only, as CI runs it
     - -508
     - not read
     - not read
     - not run
     - not run
     - 104,694 synthesized
     - 13,586

Records
-------

* `trial-1.rst`: the first synthesis and placement of the full design (trials
  1 and 2), the cell count that set the number of walk contexts, and the worst
  paths.
* `trial-3.rst`: the placement after the RTL path fixes at two walk contexts.
* `trial-4.rst`: scan flops before placement and setup repair after it.
* `trial-5.rst`: a core-to-die margin that meets the die-area goal, through
  placement, the clock tree, chain reordering and routing.
* `pass-1.rst`: scan chains, clock tree, routing, GDS and the whole sign-off.
* `pass-2.rst`: the same from the clock tree on, with the reorder stage fixed.
* `pass-3.rst`: the changes for the pass-2 misses, the route stalls and their
  cause, the ECO and its Vt swaps, and the sign-off of release 1.0.
* `pass-4.rst`: the new clock trunk and APB tree, the failed route with clock
  nets on M6 and M7 only, the ECO and the sign-off of release 1.1.
* `pass-5.rst`: the patch ECO for the last setup paths and the V1 corner
  markers, its two failed routes among kept wires, and the sign-off of
  release 1.2.
* `pass-6.rst`: the trunk at three times the minimum width against the M6.W.3
  markers of a second DRC draw, the setup margin of the patch stage, and the
  sign-off of release 1.3.
* `pass-7.rst`: the small-margin floorplan of trial 5 through the ECO stages, the
  patch stage's query for the slowest wire of a failing path, and the
  sign-off of release 1.4.
* `pass-8.rst`: release 1.5 from synthesis through detailed routing: the
  RTL changes and their rates, the outline held to its die goal, the
  strap-end power grid, and the stage-H setup miss that the clock tree left.
* `pass-9.rst`: the reset port stage and the first timing relief of release
  1.5 through the clock tree, the split of sparse leaf nets against the clock
  pin slew, the crossing check that now passes, and bank 0's syndrome path
  that stopped the run.
* `pass-10.rst`: release 1.5 with the bank merge relief through the final
  database and the views: the first start that broke the utilization target,
  the ECO, Vt swap and patch stages with the split of nets over the slew
  limit, the sign-off's timing groups and their three misses, and what was
  not run.
* `pass-11.rst`: the clock gates copied to their leaves with banded feed
  buffers, the chain ends at the port registers' mean arrival, and the
  figures through detailed routing.
