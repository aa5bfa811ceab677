Pass 7: the small-margin floorplan through the ECO stages and sign-off
======================================================================

Pass 7 takes the floorplan of run `trial-5` to the sign-off. The core is that
of passes 3 to 6, and the margin between core and die is 2 sites (0.108 um)
at the west and east edges and one row (0.27 um) at the south and north, so
the die is 329.454 by 220.05 um (72,496 um2) against the 72,500 um2 goal.
Synthesis is unchanged. Every stage from the floorplan to routing is that of
trial 5, whose record gives the placement, clock tree and routing figures.
The run used a clean checkout of its own, with a build folder of its own, and
each stage's input stamp was checked to match the committed files before the
ECO stages ran.

ECO and Vt swaps
----------------

The ECO stage on the routed database repaired design rules, setup and hold
with extracted parasitics, and its route converged to no violation in its
detailed router. The Vt swap stage then swapped 54 cells.

::

   ECO before: setup -16.6 ps (TNS -141.3 ps, 24 endpoints) at SS, hold -8.8 ps (TNS -14.7 ps, 2 endpoints) at FF, 34 and 28 slew misses at SS and FF
   ECO after: setup -22.1 ps (TNS -67.9 ps, 8 endpoints) at SS, hold 3.6 ps (TNS 0.0 ps, 0 endpoints) at FF, 0 and 0 slew misses at SS and FF

One endpoint still missed setup after the swaps, `c_parity` of bank 1 at
-9.0 ps. The path comes from bank 1's write-queue slot select through the
write buffer of way 0, where placement had put the buffer of a 25-load net
at its west end (x = 107 um) while most of its loads sit 30 to 46 um east:

::

    25   35.95   27.90   30.84  682.61 v gen_way[0].u_writes/place10714/Y (BUFx10_ASAP7_75t_SL)
                153.59   50.42  733.03 v gen_way[0].u_writes/_5039_/B1 (AO22x2_ASAP7_75t_SL)

This is the class of miss that the patch stage of pass 5 mended on bank 5 by
a buffer that named the cells of the pass-4 placement, so that stage would
have stopped on any other placement. The patch stage now finds the net by
query: on every endpoint that misses setup at SS, it takes the input pin with
the largest wire delay (here 51.5 ps), and when the net has at least 8 loads
and at least 20 ps of wire it moves the loads nearer that pin than the driver
behind a new BUFx6f at their centroid. On this run it moved 16 of the 25
loads. An estimate of the change with placement parasitics, before the
stage ran, showed the path 5 ps worse, because that estimate has no long-wire
slew. The stage's own route and extraction are what decided it:

::

    10   22.83   29.61   34.62  680.88 v gen_way[0].u_writes/place10714/Y (BUFx10_ASAP7_75t_SL)
                 37.62    8.48  689.36 v patch_split_buffer_0/A (BUFx6f_ASAP7_75t_SL)
    16   20.76   36.49   30.96  720.32 v patch_split_buffer_0/Y (BUFx6f_ASAP7_75t_SL)
   Patch routed: setup 3.6 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 3.8 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF
   Patch after: setup 6.5 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 3.8 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF

The full route of the patch converged in ten iterations (52,487, 11,186,
9,804, 517, 60, 31, 29, 29, 6 and 0 markers), and 4 cells were then swapped
to a faster Vt because setup was under the 5 ps margin. The whole stage took
38 minutes.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - After the Vt swap stage
     - After the patch route
     - After the patch's Vt swaps
   * - Setup WNS at SS
     - -9.0 ps
     - +3.6 ps
     - +6.5 ps
   * - Setup endpoints missed at SS
     - 1
     - 0
     - 0
   * - Hold WNS at FF
     - +3.6 ps
     - +3.8 ps
     - +3.8 ps
   * - Slew misses at SS and FF
     - 0 and 0
     - 0 and 0
     - 0 and 0

Power grid at the south edge
----------------------------

With one row between core and die, the APB and scan pins on M5 at the south
edge lie over the southmost `VSS` rail, and the power grid stage left out the
via stacks from M2 to M5 at 14 points of that rail between x = 3.1 and
62.5 um:

::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (3.1080 um, 0.2750 um) for VSS

Passes 3 to 6, with 2.16 um of margin, had no such warning. The rail is
still joined to M5 by its other via stacks, the sign-off's grid check found
no supply shape cut off, and the static drop stayed at 0.27% on `VSS`.

Sign-off of release 1.4
-----------------------

`make views` built the patch, finish, GDS and view stages, and the abstract
and both timing models were committed in commit `acf6396`. `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of that commit found every stage
up to date and ran the sign-off command and the project's checks side by side
in 64 minutes:

::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   OWN CHECKS PASS

The lock check did not apply because that checkout had no locked limits
beside it. `signoff run --only lock` on the project's own checkout, with the
same limits file, passed.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Pass 6, release 1.3
     - Pass 7, release 1.4
   * - Die area
     - 74,660 um2 (goal missed)
     - 72,496 um2 (goal met)
   * - Setup at SS
     - +5.6 ps
     - +6.5 ps (bank 1, `wb_lookup_slot[1]` to `c_parity`)
   * - Hold at FF
     - +3.3 ps in both modes
     - +0.4 ps in both modes, from the port `scan_in[2]` into the first flop
       of chain 2 with no outside delay; +3.8 ps inside the block
   * - Core insertion delay at SS
     - 325.0 ps (mean 291.7 ps, skew 78.8 ps)
     - 323.9 ps (mean 285.7 ps, skew 73.9 ps)
   * - Core insertion delay at FF
     - 238.4 ps (mean 207.6 ps, skew 72.4 ps)
     - 238.4 ps (mean 201.2 ps, skew 71.4 ps)
   * - Register clock pin slew at TT
     - 37.5 ps
     - 42.5 ps
   * - Port register skew at SS, functional mode
     - 30.5 ps
     - 28.9 ps
   * - Data slew
     - 0.3085 ns at worst (FF)
     - 0.3103 ns at worst (SS), 0.3027 ns at FF
   * - Static IR drop, VDD and VSS
     - 0.29% and 0.30% at 79.3 mW
     - 0.31% and 0.27% at 79.3 mW
   * - DRC, default draw of windows
     - 0 markers judged, 157 of 782 windows
     - 0 markers judged, 152 of 759 windows
   * - SLVT share
     - 16.6% (18,197 of 109,615 cells)
     - 16.6% (18,224 of 109,584 cells)
   * - Mutants
     - survivors 24, 31, 92 and 100
     - survivors 24, 31 and 92; 28 of 30 caught

The insertion delay is from the project's clock check on the final layout
(`scripts/check_clock.tcl`), the same in both modes, and every other figure is
from the sign-off's report. The three surviving mutants are those that the
Mutants section of `doc/plan.rst` argues cannot change behaviour at the
ports. The walk time (28.1 cycles against 24, review finding R12) stays on the
project's list of open items. It is not a sign-off check.

The hold slack of 0.4 ps is on an input path that the SDC times with a
minimum input delay of 0, so it holds only if the chip drives `scan_in[2]` no
earlier than that. The ECO stage repairs hold to a 5 ps margin, and the patch
stage's own extracted timing read +3.8 ps as the worst hold slack at FF over
every path. The sign-off times the same path at 0.4 ps with its own
extraction and port drivers. Where the two timers differ on that path was not
examined, and no extra margin on port hold paths was set.

After the release run, `make check-faults` on the final database and `make
check-views-faults` on the views of this pass, in the same checkout, showed
that the stack, clock, scan and view checks fail on their bad inputs:

::

   check-faults: every check failed on its bad input and passed on the clean cases
   check-views-faults: the view check failed on each bad input

A second draw of DRC windows, `signoff run --only drc --seed 7` on the same
GDS in its own folder, judged another 152 of the 759 windows and passed:

::

   PASS  drc          3 of 3 items passed, 1647 s

With every check passed, `signoff run signoff/sf_slice.toml --release` then
ran on a clean checkout of commit `efeae1f`, which adds the recorded figures
and the pictures to `acf6396` and changes no input of the flow. It applied
the release bars, compared the figures with `runs/signoff.csv`, and passed in
76 minutes:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
