Pass 8: release 1.5, hit writes over every bank, bounded background waits and the strap-end feed
================================================================================================

Pass 8 takes the RTL of release 1.5 from synthesis to the sign-off. The RTL
changes for four faults that the testbench now shows. Hits that change their
entry ran at 0.586 lookups a cycle on 200 lines filled from empty, which all
but nine landed in way 0, and at 0.605 on 256 consecutive lines, which all
read one bank of every way (`+test=bandwidth`, cases rate A and rate B, on the
release 1.4 RTL with the bench's placement rules set to that RTL's). A walk
under a query a cycle of lines that share its banks never committed
(`starve, walk`: no back-invalidation in 2,000 cycles). Clearing writes
ignored PSTRB, and both request ports accepted a transfer on the third edge
after `rst_n` fell.

The mends: the bank of an index is the parity of its 11 bits, an insert takes
the first empty way from a starting way that the address gives, each bank
arbiter reports a background request that has waited 16 cycles and stage H
then leaves one cycle free, and an image queue entry that drains in a cycle can
take a new write in that cycle. The last of these was chosen over a seventh
way-buffer entry, which also lifted rate A above 0.97 but cost 1,540 cells
that the outline has no room for. Without either, rate A read 0.959 to 0.996
over six fills:

.. list-table::
   :header-rows: 1

   * - Case, lookups a cycle
     - Release 1.4 RTL
     - Parity bank and insert order
     - With the queue's reuse (release 1.5)
   * - rate A, fills 0 to 5
     - 0.586 (fill 0)
     - 0.968, 0.984, 0.970, 0.959, 0.980, 0.996
     - 0.978, 0.989, 0.984, 0.977, 0.990, 0.999
   * - rate B, READ_SHARED and READ_UNIQUE
     - 0.605
     - 1.000 and 1.000
     - 1.000 and 1.000
   * - workload, seed 1
     - 0.9752
     - 0.9675
     - 0.9842

The workload figure varies from seed to seed because a few lookups of lines
that a walk has locked wait out the walk: over seeds 1 to 6 the release 1.5
RTL read 0.9842, 0.9868, 0.9898, 0.9670, 0.9820 and 0.9692, and the release
1.4 RTL read 0.9752, 0.9790, 0.9860, 0.9752, 0.9730 and 0.9735. The bench runs
seed 1.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 105,505 cells and 19,164 flops, against 104,208 and 19,105 for
the release 1.4 RTL (the Size and walk contexts section of the specification
gives the units). With the scan flops the cells take 15,411 um2 where they
took 15,261 um2, so a core sized at 52% would have made the die about
72,800 um2, over the 72,500 um2 goal. The floorplan stage now takes rows off
the core until the die fits the goal, which gives back the core of release
1.4:

::

   Cells with scan flops 15410.7 um2, macros 22344.0 um2, core 329.24 x 219.51 um, utilization 52.24%

The power grid stage built M7 straps every 2.16 um for each net, 151 of `VDD`
and 152 of `VSS`, with the same 14 PDN-0195 warnings on the southmost `VSS`
rail as run `pass-7`. Timing-driven placement took 48 minutes beside other
work on the machine, and its setup repair left -10.5 ps (TNS -40.5 ps) with
ideal clocks.

Clock tree, reordering and global route
---------------------------------------

The clock tree stage reached core clock arrivals of 252.8 to 338.2 ps at the
19,078 register clock pins (mean 306.6 ps), with the macros 35 to 50 ps ahead
of the mean flop, and added 3,287 hold buffers. Its setup repair stopped at
-35.8 ps (TNS -241 ps), all on the front end's stage-H pass logic:

::

   u_front/u_skid/u_head_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1062.02 1097.80  -35.78 (VIOLATED)
   u_front/u_skid/gen_ring[0].u_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1082.20 1107.69  -25.49 (VIOLATED)
   u_front/way_credit[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1129.99 1155.37  -25.39 (VIOLATED)

In run `trial-5`, on the release 1.4 RTL and the same core, the same stage
ended at -0.3 ps. The paths start at a walk's or the skid buffer's flops,
pass the move unit's comparison of the line against the allocation queue and
the walks' locks (about 300 ps of AND and OR trees), and end in the pass
signal of stage H, which now also takes the starved-bank gap, and in the clock
gates that it enables, whose clocks arrive about 100 ps before the flops'.
The clock tree stage's own report gave a worst register clock pin slew of
87.5 ps with placement parasitics, where run `pass-4` read 52.2 ps; the final
check of the clock slew was not reached.

After chain reordering setup read -46.4 ps (TNS -4.79 ns). Global routing had
no overflow on any layer, and M7, half covered by the supply straps, used
1.16% of its remaining tracks:

::

   M6             1171269        120994           10.33%             0 /  0 /  0
   M7              602525          7018            1.16%             0 /  0 /  0
   Total          7418340       1861500           25.09%             0 /  0 /  0

The repair at global route took about 50 minutes, from -87.1 ps (TNS
-40.4 ns) to -45.6 ps (TNS -1.43 ns) with hold at +5.1 ps, on the same
paths:

::

   After repair at global route
   worst slack max -45.56
   worst slack min 5.06
   tns max -1430.26
   u_front/u_skid/u_head_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1052.39 1097.95  -45.56 (VIOLATED)

Detailed routing converged to no violation in fourteen iterations (51,595,
11,548, 9,532, 545, 39, 22, 22, 3, 3, 3, 3, 3, 3 and 0) in 64 minutes, at a
peak of 23.3 GB, and the whole route stage took 2 hours 19 minutes:

::

   Detailed route left 0 violations
   Design area 39169 um^2 54% utilization.

Sign-off checks on the routed database
--------------------------------------

The run was not taken to a whole sign-off. The sign-off's power, IR,
parasitics and slack checks ran on the routed database beside the ECO stage, from a configuration outside the repository
that differs from `signoff/sf_slice.toml` only in naming that database. Power
and IR passed, the IR check with the strap ends as its sources:

::

   PASS  power        4 of 4 items passed, 805 s
   PASS  parasitics   3 of 3 items passed, 834 s
   PASS  ir           2 of 2 items passed, 1336 s
   figures: power_mw=79.575 ... macro_power_mw=57.27 ... ir_drop_pct=1.560 ir_drop_mv=10.92

`VDD` dropped 1.56% and `VSS` 1.55%, under the block's share of 2.0%, where
OpenROAD's estimate on a trial database had read 1.37% and 1.35%. With
extracted parasitics the setup miss is smaller than at global route, and it
spreads over the bank's write path, the image queue's new allocation and the
front end's pass logic:

::

   fail setup/func/SS: -0.025262 ns (at least 0), gen_bank[0].u_bank/wb_lookup_slot[0]$_DFF_P_/QN to gen_bank[0].u_bank/c_syndrome[1]$_DFF_P_/D; 63 of 40892 endpoints miss, by 0.4546 ns in all
   fail hold/func/FF: -0.004979 ns (at least 0), gen_bank[1].u_bank/x_tag[2]$_DFF_P_/QN to gen_bank[1].u_bank/c_tag[2]$_DFF_P_/D; 6 of 40837 endpoints miss, by 0.00894 ns in all
   fail hold/shift/FF: -0.028778 ns (at least 0), rst_n to u_reset_sync/first_stage$_DFF_P_/D; 8 of 40839 endpoints miss, by 0.04214 ns in all

The five worst setup endpoints at SS were `c_syndrome[1]` of bank 0
(-25.3 ps), the clock gate of slot 3 of bank 0's second image-queue entry
(-24.7 ps, through the entry's new allocation in the cycle that it drains),
the skid buffer's head clock gate (-24.2 ps), the clock gate of stage 1
(-22.0 ps) and `way_credit[15]` (-20.4 ps). The hold miss from `rst_n` into the
first stage of its synchronizer in shift mode did not appear in run `pass-7`,
whose worst hold was +0.4 ps, and it was not examined further. The ECO stage
repairs hold in both modes.

ECO stage
---------

The ECO stage started on the routed database with extracted parasitics:

::

   ECO before: setup -25.3 ps (TNS -454.6 ps, 63 endpoints) at SS, hold -20.7 ps (TNS -33.4 ps, 5 endpoints) at FF, 7 and 3 slew misses at SS and FF

The stage's repair then routed every net again, from 51,849 markers down to
none, and its own extraction gave:

::

   Detailed route left 0 violations and 0 antenna violations
   ECO after: setup -36.3 ps (TNS -495.8 ps, 57 endpoints) at SS, hold 3.5 ps (TNS 0.0 ps, 0 endpoints) at FF, 0 and 0 slew misses at SS and FF

Hold and the slew misses were mended, and setup came out 11 ps worse, as in
run `pass-7`, where the same stage went from -16.6 to -22.1 ps before the Vt
swaps and the patch stage closed it.

What was not run
----------------

The Vt swap and patch stages, which follow the ECO stage, fill, the final
database and GDS, `make views`,
the whole sign-off, its DRC, LVS, crossing, clock and electrical checks on the
final layout, and the project's own checks on it were not run on pass 8. The
crossing check of `rst_n` was run on the stitched scan database only, where it
failed as `signoff/pending` records.
