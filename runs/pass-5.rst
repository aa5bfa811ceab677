Pass 5: patch ECO for the last setup paths and the V1 corner markers
====================================================================

Pass 5 keeps every stage of pass 4 up to the Vt swaps and adds one stage on
the swapped database, the patch ECO (`flow/eco_patch.tcl`, `make patch`),
for the two misses of pass 4 that new wires could mend: setup on two endpoints
of bank 5 and two V1.S.2 markers. Fill, the GDS and the views then read the
patched database.

Setup on bank 5
---------------

The two endpoints that missed (`c_syndrome[4]` and `c_parity` of bank 5, -6.8
and -6.0 ps) share a net of 34 loads. Placement had buffered
`queue_override_valid` from its OR2 at y = 149 um through two buffers 42 um
north (`place11333`, `place11328`), close to a few far loads, and the second
buffer's net ran back down to the loads beside the OR2. The timer's own lines
on the swapped database, extracted:

::

     4   12.46   34.92   56.59  634.52 v gen_bank[5].u_bank/u_queue/_3281_/Y (OR2x6_ASAP7_75t_SL)
                 41.11    7.97  642.49 v gen_bank[5].u_bank/place11333/A (BUFx6f_ASAP7_75t_SL)
     3    4.36   13.49   25.07  667.56 v gen_bank[5].u_bank/place11333/Y (BUFx6f_ASAP7_75t_SL)
    34   49.68   69.95   23.23  690.97 v gen_bank[5].u_bank/place11328/Y (BUFx6f_ASAP7_75t_SL)
                208.04   67.61  758.58 v gen_bank[5].u_bank/_3800_/A (NAND2x2_ASAP7_75t_SL)

The far pin saw 208 ps of slew and 68 ps of wire delay, and the NAND2 behind
it took 46 ps. The patch places a new buffer (`patch_override_buffer`,
BUFx6f) beside the OR2 and moves to it the 24 loads south of the midpoint
between the OR2 and the northern buffer. On the patched database the path to
`c_parity` through the new buffer has 87.4 ps of slack:

::

     5   13.87   36.57   58.16  640.12 v gen_bank[5].u_bank/u_queue/_3281_/Y (OR2x6_ASAP7_75t_SL)
                 37.57    3.32  643.44 v patch_override_buffer/A (BUFx6f_ASAP7_75t_SL)
    24   34.33   53.89   39.21  682.65 v patch_override_buffer/Y (BUFx6f_ASAP7_75t_SL)

V1 corner markers
-----------------

Both V1.S.2 markers of pass 4 lie in an ICGx8DC clock gate. In each, the
router dropped a V1 on the M1 of the gate's CLK pin, 10 nm across and 18 nm
up from one of the pin's own V1 cuts, so the corners stand 20.6 nm apart. The
kit's LEF gives V1 a cut spacing of 18 nm, which that meets, and the rule
deck wants 23 nm corner to corner between two cuts with M2 end caps. The
final DEF of pass 4 held five such vias at the 430 gates (the deck's windows
held two of them), and six more at exactly 18 nm in line with a cut, which
the deck allows.

The patch adds a V1 obstruction 5 nm larger on every side than each of the 19
V1 cuts of the gate master, so that the router's 18 nm to the obstruction
means at least 23 nm to the cut.

Routing the patch
-----------------

Two routes among the kept wires failed before the stage took its final form.
In both, the detailed router first stopped with DRT-1231 on a pin of a net
that the patch had not touched:

::

   [ERROR DRT-1231] Pin gen_bank\[0\].u_bank/row_data\[181\]$_DFF_P_/SE does not have access point

and ran on once that net's wires were destroyed as well.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Violations by iteration
     - Result
   * - 1
     - the three changed nets and the scan enable net above
     - 123, 49, 48, 39, 39, 37, then 37 to the 60th iteration
     - stalled: the 11 vias at the new keep-outs, which the router did not
       move, and 26 shorts and spacing markers of the changed nets with their
       neighbours in bank 5's channel
   * - 2
     - as trial 1, with the 11 clock nets of those vias and the 5,075 data
       nets with a pin within 10 um of the changed nets' pins
     - 6,032, 2,823, 2,695, 2,484, then 2,477 to the 64th iteration
     - stalled, with 1,375 markers inside the region and 1,102 outside it
   * - stage
     - every net, from its guide, as the ECO stage routes
     - 51,846, 10,920, 9,248, 436, 23, 1, 1, 0
     - clean in 27 minutes

As in passes 3 and 4, the router could not clear markers between new and kept
wires, so the stage destroys every wire and the router starts from the guides.
The stage then swaps cells to a faster Vt if setup misses after extraction;
it found nothing to swap. The whole stage took 37 minutes.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Before the patch
     - After the patch
   * - Setup WNS at SS
     - -6.8 ps
     - +2.8 ps
   * - Setup TNS at SS
     - -0.013 ns
     - 0
   * - Setup endpoints missed at SS
     - 2
     - 0
   * - Hold WNS at FF
     - +1.2 ps
     - +3.3 ps
   * - Slew misses at SS and FF
     - 0 and 0
     - 0 and 0
   * - Router violations
     - 0
     - 0

The worst setup endpoint is now `c_syndrome[2]` of bank 1 (+2.8 ps), on a path
that the patch did not change. Its wires moved in the full route.

Sign-off of release 1.2
-----------------------

Before the release run, `signoff run --only drc` on the patched GDS, in its
own folder, passed with no V1.S.2 marker in the 157 windows that the deck
judged, so the slack and V1.S.2 rows left the pending list.
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `ce19ceb`
found every stage up to date, because no stage's inputs had changed since
`make patch`, `make gds` and `make views` had built them from the same flow
files. The sign-off command and the project's own checks then ran side by
side, and the whole run took 71 minutes:

::

   SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Pass 4, release 1.1
     - Pass 5, release 1.2
   * - Setup at SS
     - -6.8 ps, 2 endpoints (TNS -0.013 ns)
     - +2.8 ps
   * - Hold at FF
     - +1.2 ps in both modes
     - +3.3 ps in both modes
   * - Core insertion delay at SS
     - 328.8 ps (mean 294.8 ps, skew 80.2 ps)
     - 329.6 ps (mean 295.5 ps, skew 79.6 ps)
   * - Core insertion delay at FF
     - 241.6 ps
     - 242.2 ps
   * - Register clock pin slew at TT
     - 41.4 ps
     - 37.4 ps
   * - Port register skew at SS
     - 30.9 ps
     - 30.8 ps
   * - Data slew
     - 0.2958 ns at worst
     - 0.2936 ns at worst
   * - Static IR drop, VDD and VSS
     - 0.29% and 0.30% at 79.3 mW
     - 0.29% and 0.30% at 79.3 mW
   * - DRC (V1.S.2 markers)
     - 2
     - 0
   * - SLVT share
     - 16.6%
     - 16.6% (18,195 of 109,615 cells)

The sign-off's worst setup path starts at `wb_lookup_slot[0]` of bank 1 and
ends at its `c_syndrome[2]`, the same kind of path in another bank. What
stays open: the die-area goal (74,660 um2 against 72,500, whose assumed cell
area is under the measured one) and the walk time (28.1 cycles against 24).
The deck judged 157 of the die's 782 windows, so the other windows were not
checked. The router's own check and the sign-off's routing check cover the
whole die.

After the release run, `make check-faults` on the pass-5 final database
showed again that the stack, clock and scan checks fail on their bad inputs
and pass on the clean cases:

::

   check-faults: every check failed on its bad input and passed on the clean cases

The views check was not run on bad views of this pass (`make
check-views-faults` was last run on the views of pass 2).

A second draw of DRC windows
----------------------------

After the release run, `signoff run --only drc --seed 7` on the same GDS, in
its own folder, judged another 157 windows and failed:

::

   fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (278.67, 160.72) in sf_slice, (279.02, 160.72) in sf_slice; stock blocks have none

The rule flags an edge across an M6 shape narrower than 641 nm whose length is
an even multiple of the 32 nm minimum width. The trunk rule routes the
`clock_trunk_*` nets at 64 nm on M6 and M7, so a trunk segment shorter than
641 nm has such an edge at both ends. The marked shape is a 352 nm segment of
`clock_trunk_tap_channel23_n_net`. The final DEF holds three trunk segments
that short on M6 and two on M7 (the deck's M7 rule is the same across the
wire), of 71 trunk segments at 64 nm, so the block can hold up to ten such
markers. The trunk has had this width since pass 3, and whether the layouts
of passes 3 and 4 held segments that short was not checked. The release
run's draw of windows held none of them. A trunk width of three times the minimum
(96 nm), or a trunk route without segments that short, would clear them; this
pass did not run either. The release run's verdict stands, since its own draw
passed, but the block is not clean under every draw of windows.

Trunk width after the release
-----------------------------

After the release run, the patch stage sets the trunk rule's width on M6 and
M7 to 96 nm, three times the minimum, before its full route. A trial of the
changed stage on the same swapped database, in a build folder of its own
(trial `trunk-96`), routed clean in nine iterations (52,006, 10,914, 9,265,
558, 23, 3, 2, 2 and 0 violations). Its finish stage and GDS were run by hand
with the commands of the flow, and `signoff run --only drc` on that GDS, with
a copy of the configuration that names the trial's files, passed on the
default draw of windows and on seed 7.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Release 1.2 (64 nm trunk)
     - Trial `trunk-96`
   * - Setup WNS at SS
     - +2.8 ps
     - +0.4 ps (`c_syndrome[1]` of bank 5)
   * - Hold WNS at FF
     - +3.3 ps
     - +3.3 ps
   * - Core insertion delay at SS, functional mode
     - 329.6 ps (mean 295.5 ps, skew 79.6 ps)
     - 325.0 ps (mean 291.7 ps, skew 78.8 ps)
   * - M6.W.3 markers, seed 7 draw
     - 2
     - 0

The trial's setup and hold come from the stage's own extraction, and its
insertion delay from the clock check at SS in the functional mode only. The
sign-off's timing, the other checks and the views were not run on the trial.
Release 1.2 stays the layout of commit `ce19ceb`, and the next `make
signoff` rebuilds from the patch stage with the wider trunk.
