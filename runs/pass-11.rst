Pass 11: clock gates at their leaves
====================================

Run `pass-11` takes the release 1.5 RTL of run `pass-10` (commit `d694f5f`,
unchanged) through the flow again with three changes for the misses that the
sign-off's timing groups found on that run's final database:

* Each clock gate is copied to the centre of each of its leaf clusters and
  drives the flops there itself, in place of a leaf buffer, and buffers at the
  centres of the copies feed them (`flow/cts.tcl`). In run `pass-10` a gate
  sat above its leaf buffers, so its clock led its flops by about 130 ps, and
  six gate enables missed setup by up to 10.7 ps.
* Chain reordering puts at each end of every core chain a flop whose clock
  arrives within 10 ps of the data port registers' mean
  (`flow/scan_reorder.tcl`). The chain ends are port registers of the scan
  ports, and the first flop of chain 7 was 48.5 ps early in run `pass-10`.
* The ECO stage repairs hold on the input paths from the ports with the
  outside delay lowered by 10 ps (`flow/eco.tcl`), since the sign-off read
  `scan_in[3]` at -5.5 ps at FF where the flow's own extraction had read at
  least +1.7 ps.

Synthesis, floorplan and placement repeat run `pass-10` exactly (108,656
cells, 52.49% starting utilization).

Clock tree
----------

The first build of the tree fed all copies of a gate from one BUFx12f in the
gate's place. Its latest flop was 341.8 ps at SS with placement parasitics,
against 333.7 ps in run `pass-10`. The latest flops were bank 2's row
register, whose gate had 16 copies on one feed buffer:

::

   16  116.0  122.6   56.0  290.2 ^ clock_gate_62/Y (BUFx12f_ASAP7_75t_SL)
   19   14.1   26.4   49.7  339.9 ^ gen_bank[2].u_bank/u_row_gate/u_cell_leaf14/GCLK (ICGx8DC_ASAP7_75t_SL)
                26.5    1.2  341.1 ^ gen_bank[2].u_bank/row_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

That build was stopped in the route stage, and the copies are now fed in
bands of at most eight by height, each band from its own buffer (commit
`84fa569`). The second build placed 797 gate copies and 455 feed buffers:

::

   Added 797 copies of clock gates at their leaves, fed through 455 buffers
   Clock core_clk at 19107 register clock pins: arrival 256.3 to 323.4 ps, mean 298.4 ps, worst slew 44.0 ps

Before the stage's repair, setup read -168.9 ps on the gate enables, which
now each drive up to 16 copies without buffering. The repair buffered them:

.. list-table::
   :header-rows: 1

   * - After the clock tree stage, placement parasitics
     - Run `pass-10`
     - Run `pass-11`
   * - Latest core flop clock arrival at SS
     - 333.7 ps
     - 323.4 ps
   * - Worst setup slack after repair
     - -0.42 ps
     - +0.42 ps
   * - Worst hold slack after repair
     - -1.27 ps
     - +8.59 ps
   * - Hold buffers
     - 3,156
     - 3,477

Chain reordering
----------------

The data port registers (162) took their clock at 296.5 ps on average at SS.
Every core chain end lies within 9.6 ps of that mean:

::

   Data port registers: 162, mean clock arrival 296.5 ps at SS
   Chain 7 first flop gen_bank\[4\].u_bank/last_valid$_SDFF_PP0_, 8.0 ps from the mean
   Chain 4 first flop gen_bank\[1\].u_bank/u_queue/gen_entry\[0\].gen_slot\[1\].slot_data\[53\]$_DFF_P_, 9.6 ps from the mean

After reordering, setup read -26.8 ps and hold +9.0 ps with placement
parasitics (run `pass-10`: -32.0 ps).

Global route
------------

Global routing had no overflow on any layer, and M7 used 0.80% of its
remaining tracks. With global-route parasitics setup read -63.6 ps, and the
repair took it to -24.1 ps (TNS -91 ps) with hold at +10.0 ps, where run
`pass-10` reached -29.1 ps (TNS -367 ps):

::

   After repair at global route
   worst slack max -24.13
   worst slack min 10.00
   tns max -91.01
   gen_bank[3].u_bank/c_parity$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1131.77 1155.90  -24.13 (VIOLATED)
   gen_bank[1].u_bank/u_queue/gen_entry[1].gen_slot[1].u_gate/u_cell_leaf2/ENA (ICGx8DC_ASAP7_75t_SL) 1031.67 1038.34   -6.66 (VIOLATED)

The image-queue slot gates still miss, by 6.7 ps where they missed by
23.0 ps in run `pass-10`, because each enable now reaches up to four copies
over more wire. Bank 3's parity is the worst path again, as in run `pass-10`,
where the ECO stage repaired it.

Detailed routing
----------------

Detailed routing converged to no violation in nine iterations (55,323,
12,958, 11,371, 879, 113, 26, 19, 19 and 0) in 66 minutes at a peak of
23.4 GB, and the route stage took 2 hours 9 minutes:

::

   Detailed route left 0 violations
   Design area 39654 um^2 55% utilization.

ECO stage, before its repair
----------------------------

The ECO stage extracted the routed database in 251 s and read, before its
repair:

::

   ECO before: setup -28.0 ps (TNS -3275.7 ps, 199 endpoints) at SS, hold -2.8 ps (TNS -3.6 ps, 3 endpoints) at FF, 72 and 76 slew misses at SS and FF
   gen_way[0].u_writes/gen_entry[1].entry_code[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1124.98 1153.01  -28.04 (VIOLATED)
   gen_bank[1].u_bank/c_syndrome[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1113.52 1133.09  -19.57 (VIOLATED)
   gen_bank[0].u_bank/u_queue/gen_entry[0].gen_slot[2].u_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1052.84 1069.56  -16.72 (VIOLATED)
   gen_bank[3].u_bank/c_parity$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1135.30 1151.36  -16.05 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - ECO stage, before its repair
     - Run `pass-10`
     - Run `pass-11`
   * - Worst setup at SS
     - -32.2 ps (bank 3's parity)
     - -28.0 ps (way 0's write buffer entries)
   * - Setup TNS at SS, endpoints
     - -266.7 ps, 39
     - -3275.7 ps, 199
   * - Worst image-queue slot gate enable
     - -31.0 ps
     - -16.7 ps
   * - Hold at FF
     - -13.6 ps
     - -2.8 ps
   * - Slew misses at SS and FF
     - 86 and 108
     - 72 and 76

The slot gate enables gained about 14 ps, but way 0's write-buffer entry
codes, reached from the stage-C hit logic through `hit_push` and the entry
select, now miss on 170 of the 199 endpoints, which run `pass-10` did not show
at this point. They were not examined.

What was not run
----------------

The run was stopped in its ECO stage on the routed database, and nothing
after that stage ran: the Vt swaps, the patch stage, fill, the
final database, the GDS, the views and `make signoff`. Whether the three misses
of run `pass-10` are mended is therefore not known, and the clock-pin slew and
insertion delay of this tree were read only with placement parasitics in the
clock tree stage.
