Pass 9: the reset port stage and the first timing relief of release 1.5
=======================================================================

Run `pass-9` took the release 1.5 RTL at commit `f33fde0` from synthesis
through the clock tree and chain reordering, and was stopped at global
routing. It carried three changes over run `pass-8`. The core reset
synchronizer got a third flop, so its second stage closes the request ports
and the third resets the core a cycle later (review finding R20). The front
end, the FIFOs, the way write buffers and the image queues were changed on
the paths that missed after run `pass-8`'s ECO stage: stage 1 of the front
end loads from any waiting lookup, the credits are counted both ways and the
pass selects, the skid head loads through a data enable, ring slots are
clocked on every push, the way buffer marks superseded writes instead of
ranking its matches by age, and the image queue allocates from the offered
write. The clock tree stage also gives a sparse local net one leaf buffer for
every 40 um of its sinks' half-perimeter.

Synthesis and placement
-----------------------

Synthesis gave 103,897 cells and 19,189 flops (run `pass-8`: 105,505 and
19,164). The floorplan stage read:

::

   Cells with scan flops 15452.6 um2, macros 22344.0 um2, core 329.24 x 219.51 um, utilization 52.30%

Timing-driven placement took 44 minutes and left -19.3 ps (TNS -0.033 ns)
with ideal clocks, where run `pass-8` had -10.5 ps. All seven failing
endpoints were bank 0's syndrome and parity and two superseded marks of way
3's write buffer. The worst path ran from `x_slot` through its fanout
buffers, the image queue's dirty-slot select and row compare, its override
select and two merge muxes, then six XOR levels:

::

   gen_bank[0].u_bank/wb_lookup_slot[1]$_DFF_P_/QN       73.6
   gen_bank[0].u_bank/u_queue/_1677_/Y (AND5x2)          291.7
   gen_bank[0].u_bank/u_queue/place11352/Y (BUFx12f)     482.5
   gen_bank[0].u_bank/_4107_/Y (AO21x2)                  665.8
   gen_bank[0].u_bank/c_syndrome[0]$_DFF_P_/D             872.6   slack -19.3

Clock tree
----------

With the sparse nets split, the tree has 1,379 leaf buffers and its worst
register clock pin slew fell from 87.5 ps to 46.3 ps with placement
parasitics:

::

   Clock core_clk at 19103 register clock pins: arrival 257.1 to 334.9 ps, mean 304.6 ps, worst slew 46.3 ps

On run `pass-8`'s final layout the check of `make check-clock` had read
93.9 ps at the worst register clock pin and 32 pins over 60 ps at SS, 31 of
them below two gate clones whose 15 and 16 flops spread over about 110 um
with one BUFx8 leaf each. A trial of the new clock tree stage on run
`pass-8`'s stitched database gave 1,411 leaves and 43.7 ps.

Setup repair after the tree left -40.4 ps on 20 endpoints (TNS -0.19 ns),
where run `pass-8` left -36.8 ps at the skid buffer's head clock gate. The
front end's stage-H paths and the image queues' slot clock gates were no
longer among the misses:

::

   gen_bank[0].u_bank/c_syndrome[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1130.74 1171.14  -40.40 (VIOLATED)
   gen_bank[0].u_bank/c_parity$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1128.96 1164.56  -35.60 (VIOLATED)
   u_front/u_responses/entry_flag[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1107.18 1120.50  -13.32 (VIOLATED)
   u_front/hit_push_seen[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1123.82 1130.23   -6.41 (VIOLATED)

Hold repair added 3,131 buffers (run `pass-8`: 3,287) and left -0.4 ps at FF on
bank 0's macro data pin `wd_in[63]`.

Crossing check
--------------

The sign-off's crossing check ran on the stitched scan database of this run,
from a copy of `signoff/sf_slice.toml` that names that database, and passed
where run `pass-8`'s had failed on `reset/rst_n`:

::

   PASS  crossings    6 of 6 items passed, 137 s

Why the run was stopped
-----------------------

Bank 0's syndrome path had missed in every run of release 1.5, and the flags
of the response queue were flops that nothing reads. The run was stopped
during global routing, and the next RTL change registers the slot one-hot for
the image queue, selects each entry's slot beside the row compare, tests the
image queue first in the merge, selects the way buffer's mark by `hit_push`
last and keeps FIFO flags only in the eviction queue. Run `pass-10` lays it
out. Routing, the ECO stages, the final database and the sign-off were not
run on this pass.
