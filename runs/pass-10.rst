Pass 10: release 1.5 with the bank merge relief
===============================================

Run `pass-10` takes the release 1.5 RTL at commit `d694f5f` through the
flow with `make signoff` in a clean checkout. Over run `pass-9` it carries
the last changes for the setup misses that the clock tree of that run left.
Each bank registers the slot one-hot of its X stage for the image queue, the
image queue selects each entry's slot beside its row compare so that the
match gates only the last AND-OR, and the merge tests the image queue first
(a way-buffer write, being younger, still wins). The FIFOs keep entry flags
only where they are read (the eviction queue), which removes the response
queue's flag flops that had missed by 13.3 ps.

A first start of this run, at commit `ae61705`, also selected the way
buffer's superseded mark by `hit_push` last. Its synthesis gave 111,284
cells, and the floorplan read 52.76%, beyond the floorplan check's 52 +- 0.5%.
A synthesis of the way buffer alone, with the flow's ABC script and Liberty,
gave 3,947 cells with that change and 3,272 without it, so the change was
taken out (`d694f5f`) and the run started again.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 108,656 cells and 19,193 flops. The floorplan stage read:

::

   Cells with scan flops 15587.7 um2, macros 22344.0 um2, core 329.24 x 219.51 um, utilization 52.49%

Timing-driven placement took 42 minutes and left -1.9 ps (TNS -0.018 ns)
with ideal clocks, against -19.3 ps in run `pass-9`. Bank 0's syndrome is no
longer among the misses. The worst path now runs from a bank's stage-C hit
logic through `hit_push` into the way buffer's entry select:

::

   gen_bank[7].u_bank/c_same_slot$_DFF_P_/QN                          78.5
   gen_bank[7].u_bank/_5203_/Y (AOI21x1)                             509.0
   gen_way[3].u_writes/place8849/Y (BUFx5, fanout 32)                698.9
   gen_way[3].u_writes/gen_entry[3].entry_code[46]$_DFF_P_/D          855.0   slack -1.9
   SLVT cells 13426 of 106066 (12.7%)

Clock tree
----------

The clock tree has 1,395 leaf buffers below 439 gated local trees, and its
worst register clock pin slew with placement parasitics is 47.5 ps:

::

   Clock core_clk at 19107 register clock pins: arrival 256.4 to 333.7 ps, mean 306.9 ps, worst slew 47.5 ps

Setup repair after the tree reached +0.015 ps, and legalization of the 3,156
hold buffers left -0.42 ps on three walk candidate clock gates (TNS
-0.87 ps) and -1.27 ps of hold at FF on bank 0's macro data pins, where run
`pass-9` left -40.4 ps on 20 endpoints:

::

   worst slack max -0.42
   worst slack min -1.27
   tns max -0.87
   gen_walk[0].u_walk/gen_candidate[6].u_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1026.17 1026.58   -0.42 (VIOLATED)
   gen_bank[0].u_bank/u_sram/macro/wd_in[43] (fakeram7_256x256)  237.14  235.87   -1.27 (VIOLATED)

Chain reordering and global route
---------------------------------

After chain reordering setup read -32.0 ps (TNS -3.28 ns) with placement
parasitics. Global routing had no overflow on any layer, and M7 used 0.53% of
its remaining tracks. With global-route parasitics setup read -78.9 ps
(TNS -38.2 ns), and the repair took it to -29.1 ps (TNS -0.37 ns) with hold at
+9.7 ps, where run `pass-8` reached -45.6 ps (TNS -1.43 ns):

::

   After repair at global route
   worst slack max -29.06
   worst slack min 9.68
   tns max -366.78
   gen_bank[3].u_bank/c_parity$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1137.11 1166.18  -29.06 (VIOLATED)
   gen_bank[1].u_bank/u_queue/gen_entry[1].gen_slot[0].u_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1008.43 1031.43  -23.00 (VIOLATED)
   gen_way[0].u_writes/gen_entry[4].u_gate/u_cell_channel01_s/ENA (ICGx8DC_ASAP7_75t_SL) 1036.32 1052.51  -16.19 (VIOLATED)

The misses left are bank 3's parity, the image queues' slot clock gates
(whose clocks arrive early) and a way buffer entry's clock gate. In run
`pass-8` the same stage's -45.6 ps became -25.3 ps with extracted parasitics.

Detailed routing
----------------

Detailed routing converged to no violation in nine iterations (53,224,
12,651, 10,665, 839, 97, 28, 20, 20 and 0) in 60 minutes at a peak of
23.5 GB, with no antenna violation, and the route stage took 2 hours
10 minutes:

::

   Detailed route left 0 violations
   Design area 39196 um^2 54% utilization.

ECO stage, before its repair
----------------------------

The ECO stage extracted the routed database in 288 s and read, before its
repair:

::

   ECO before: setup -32.2 ps (TNS -266.7 ps, 39 endpoints) at SS, hold -13.6 ps (TNS -37.7 ps, 10 endpoints) at FF, 86 and 108 slew misses at SS and FF
   gen_bank[3].u_bank/c_parity$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1135.89 1168.08  -32.19 (VIOLATED)
   gen_bank[0].u_bank/u_queue/gen_entry[0].gen_slot[0].u_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1020.67 1051.64  -30.97 (VIOLATED)
   gen_way[0].u_writes/gen_entry[4].u_gate/u_cell_channel01_s/ENA (ICGx8DC_ASAP7_75t_SL) 1028.57 1046.49  -17.92 (VIOLATED)
   gen_bank[1].u_bank/c_syndrome[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.56 1133.13  -15.57 (VIOLATED)

Run `pass-8` read -25.3 ps on 63 endpoints at the same point. The relief
moved the misses rather than removing them: the front end's pass paths are
gone, and what is left is a bank's parity and syndrome, the image queues'
slot clock gates (the allocation of a draining entry, with the gate's clock
about 100 ps ahead of the flops') and way 0's write buffer entry gates. The
slew misses grew from 7 and 3 to 86 and 108, which was not examined.

ECO, Vt swap and patch stages
-----------------------------

The ECO stage's repair and full route (0 violations after the route) gave,
by its own extraction:

::

   ECO after: setup -19.3 ps (TNS -267.8 ps, 48 endpoints) at SS, hold 4.3 ps (TNS 0.0 ps, 0 endpoints) at FF, 13 and 14 slew misses at SS and FF

The Vt swap stage left -19.4 ps (TNS -139.2 ps). The slew misses were one
net of bank 2's image queue, 352.6 ps at its far loads. A `repair_design`
call added to the patch stage crashed the timer in the following
`find_timing_paths` and saw only one miss, so the patch stage now splits the
far loads of every net over the slew limit the way it splits the slowest
wire of a failing path (commit `321941c`). Its route converged to no
violation, and 20 Vt swaps followed:

::

   Patch routed: setup -25.1 ps (TNS -199.7 ps, 22 endpoints) at SS, hold 1.7 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF
   Patch after: setup -10.7 ps (TNS -31.3 ps, 6 endpoints) at SS, hold 1.7 ps (0 endpoints) at FF, 0 and 0 slew misses at SS and FF

The six misses are clock-gate enables: slot gates of the image queues of
banks 0 and 1 and way 0's write-buffer entry gates. Their gate clocks come
from the trunk taps about 130 ps ahead of the launching flops' clocks, and
the gate's enable setup is about 75 ps at SS.

Sign-off timing on the final database
-------------------------------------

Fill, the final database, the GDS and `make views` followed. The
sign-off's slack, clocks, electrical, sdc and constrained groups ran on the
final database in 63 minutes:

::

   FAIL  slack        31 of 36 items passed, 2518 s
         fail setup/func/SS: -0.010676 ns (at least 0), gen_bank[0].u_bank/last_valid$_SDFF_PP0_/QN to gen_bank[0].u_bank/u_queue/gen_entry[0].gen_slot[0].u_gate/u_cell/ENA; 6 of 40953 endpoints miss, by 0.03126 ns in all
         fail hold/func/FF: -0.005473 ns (at least 0), scan_in[3] to u_move/u_alloc/entry_data[777]$_DFF_P_/SI; 2 of 40898 endpoints miss, by 0.01027 ns in all
   FAIL  clocks       13 of 16 items passed, 3778 s
         fail port_skew/func/SS/core_clk: 0.048461 ns (at most 0.04545), gen_bank[4].u_bank/last_code[6]$_DFF_P_/CLK at 0.2278, mean 0.2762; 2 of 422 port registers over
   PASS  electrical   13 of 13 items passed, 2516 s
   PASS  sdc          23 of 23 items passed, 3778 s
   PASS  constrained  19 of 19 items passed, 3778 s

The hold miss from `scan_in[3]` also reads -2.2 ps at TT, and in the shift
mode as in the functional one. The three misses stand in `signoff/pending`.

What was not run
----------------

The whole `make signoff` of this layout, with its DRC, LVS, IR, power,
crossing, equivalence and gate-level checks, the project's clock-slew,
insertion-delay, scan-shift, floorplan, stack and view checks, and a CI
rehearsal of the commits after `d03329f` were not run.
