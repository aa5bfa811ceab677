Pass 6: clock trunk at three times the minimum width, and a setup margin
========================================================================

Pass 6 keeps every stage of pass 5 up to the Vt swaps and runs the patch ECO
again with two changes. The clock trunk is routed at 96 nm on M6 and M7 in
the patch's full route, and the stage swaps cells to a faster Vt when the
extracted setup slack after that route is under 5 ps, not only when it is
negative. Fill, the GDS and the views then read the new patched database.
This pass is release 1.3.

Trunk width
-----------

A second draw of DRC windows on release 1.2 (`signoff run --only drc --seed
7`, `runs/pass-5.rst`) found two M6.W.3 markers on a 352 nm segment of a
trunk net. The deck flags an M6 or M7 shape narrower than 641 nm whose edge
across the wire is an even multiple of the 32 nm minimum width, and the trunk
rule (`clock_trunk`, made in `flow/route.tcl`) gave 64 nm, so every trunk
segment shorter than 641 nm broke the rule at both ends. The final DEF of
release 1.2 held five such segments. The patch stage now sets the rule's
width on M6 and M7 to 96 nm, three times the minimum, before it destroys
every wire and routes again from the guides. The spacing stays at 64 nm. The
routing stage keeps 64 nm, because its route is destroyed by the patch
stage anyway.

The detailed router converged as in the trial of pass 5 (trial `trunk-96`),
with the same count in every iteration:

::

   [INFO DRT-0199]   Number of violations = 52006.
   [INFO DRT-0199]   Number of violations = 10914.
   [INFO DRT-0199]   Number of violations = 9265.
   [INFO DRT-0199]   Number of violations = 558.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Setup margin
------------

After the full route the stage's own extraction read +0.4 ps of setup slack
at SS, at `c_syndrome[1]` of bank 5. In pass 5 the stage's figure (+2.8 ps)
equalled the sign-off's, so +0.4 ps would have signed off with nothing to
spare for a later route. The stage now runs its Vt swap whenever the slack is
under 5 ps, with the same 5 ps margin that the swap stage uses, and fails if
the swaps make hold miss at FF. The timer swapped two cells:

::

   Patch routed: setup 0.4 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 3.3 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   Patch after: setup 5.6 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 3.3 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF

A Vt swap keeps the cell's outline and pins, so the wires and the extraction
stay as they were. After the release run the stage ran once more, with only
its message numbers changed, and wrote the same patched database byte for
byte (the finish stage's input stamp matched, so fill and the GDS were not
redone). That run took 38 minutes on a machine shared with other runs.

Sign-off of release 1.3
-----------------------

`make views` rebuilt the patch, finish, GDS and view stages. The timing
models changed (clock to output about 4 ps earlier at SS) and were committed
with the new pictures in commit `21803c5`. The abstract was the same file.
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of that commit then
found every stage up to date and ran the sign-off command and the project's
checks side by side in 71 minutes:

::

   SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Pass 5, release 1.2
     - Pass 6, release 1.3
   * - Setup at SS
     - +2.8 ps
     - +5.6 ps (bank 3, `wb_lookup_slot[0]` to `c_parity`)
   * - Hold at FF
     - +3.3 ps in both modes
     - +3.3 ps in both modes
   * - Core insertion delay at SS
     - 329.6 ps (mean 295.5 ps, skew 79.6 ps)
     - 325.0 ps (mean 291.7 ps, skew 78.8 ps)
   * - Core insertion delay at FF
     - 242.2 ps
     - 238.4 ps (mean 207.6 ps, skew 72.4 ps)
   * - Register clock pin slew at TT
     - 37.4 ps
     - 37.5 ps
   * - Port register skew at SS, functional mode
     - 30.8 ps
     - 30.5 ps
   * - Data slew
     - 0.2936 ns at worst
     - 0.3085 ns at worst (FF), 0.2958 ns at SS
   * - Static IR drop, VDD and VSS
     - 0.29% and 0.30% at 79.3 mW
     - 0.29% and 0.30% at 79.3 mW
   * - DRC, default draw of windows
     - 0 markers judged
     - 0 markers judged
   * - SLVT share
     - 16.6% (18,195 of 109,615 cells)
     - 16.6% (18,197 of 109,615 cells)

The insertion delay is from the project's clock check on the final layout
(`scripts/check_clock.tcl`), the same in both modes, and every other figure is
from the sign-off's report. What stays open: the die-area goal (74,660 um2
against 72,500, whose assumed cell area is under the measured one) and the
walk time (28.1 cycles against 24). The deck judged 157 of the die's 782
windows on the default draw.

After the release run, `signoff run --only drc --seed 7` on the same GDS, in
its own folder, judged another 157 windows and passed, where release 1.2 had
failed with two M6.W.3 markers:

::

   PASS  drc          3 of 3 items passed, 1547 s

The 96 nm width is not one of the widths that the technology LEF lists for
M6 and M7 in its LEF58_WIDTHTABLE property (32, 160, 288, 416 and 544 nm),
and neither was the 64 nm of earlier passes. The kit's rule deck and the
detailed router accept it. A trunk at 160 nm, the next width of that table,
was not tried.

After the release run, `make check-faults` on the final database and `make
check-views-faults` on the views of this pass showed again that the stack,
clock, scan and view checks fail on their bad inputs:

::

   check-faults: every check failed on its bad input and passed on the clean cases
   check-views-faults: the view check failed on each bad input

The mutant check of the release run listed four survivors. A bench case for
one of them and the reasons why the other three cannot change behaviour at
the ports are in the Mutants section of `doc/plan.rst`. The bench change
came after the release run, so the release run's bench, mutant and coverage
figures are those of the earlier bench.
