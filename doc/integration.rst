Langholm-SF slice integration
=============================

The snoop-filter slice `sf_slice` is one flat ASAP7 block, and the chip has
one beside each of its 32 home agents. It contains eight `fakeram7_256x256`
macros and the logic around them, runs its core clock at 1.1 GHz at the slow
corner and its register block on a 100 MHz APB clock, and uses the metal
layers M1 to M7 only. The data pins face the home agent on the west edge, and
the APB and scan pins are on the south edge. This guide tells you how to
place the block, connect it, and close timing and power around it. What the
ports and registers do is described in the interface description
(Langholm-SF slice interface), and how the slice works is described in the
specification (Langholm-SF slice specification).

Release 1.5 changes the RTL (the bank and insert rules, the bounded wait of
background requests, the PSTRB lanes of the error registers and the request
ports in reset, as the interface description and the specification give
them), feeds the power grid at the ends of its M7 straps (see Power), and
writes hand-off constraints that read on their own (see Hand-off views). Its
layout, run `pass-8`, had not been signed off when these notes were written,
so every layout figure below is still that of release 1.4 and names its run.

The layout described here is that of run `pass-7`, which is release 1.4 of
the block and replaces release 1.3 (run `pass-6`). The synthesis and the core
are those of earlier releases, but the floorplan leaves a narrower margin
between core and die: 2 sites (0.108 um) at the west and east edges and one
row (0.27 um) at the south and north edges, where runs `pass-3` to `pass-6`
left 2.16 um on every side. The die shrinks to 329.454 x 220.05 um
(72,496 um2), under the 72,500 um2 goal of the specification, and the pins
and supply straps move with the core (see Outline and pins). Every stage from
the floorplan on was run again on the new floorplan: the power grid,
placement, the project's own clock tree, chain stitching and reordering,
routing, the ECO stage, the Vt swaps and the patch stage.

The patch stage runs after the Vt swaps and ahead of fill. On every endpoint
that still misses setup at SS, it takes the input pin with the largest wire
delay, and it moves the loads of that net that lie nearer that pin than the
driver behind a new BUFx6f_ASAP7_75t_SL at their centroid. In run `pass-7`
one endpoint missed, `c_parity` of bank 1 at -9.0 ps, behind a 25-load net of
the way 0 write buffer (`gen_way[0].u_writes/net10713`), and the new buffer
`patch_split_buffer_0` took 16 of its loads. The bank-5 buffer of earlier
releases (`patch_override_buffer`) is no longer added. The stage then adds
V1 keep-outs 5 nm larger than each V1 cut of the clock gate cell
ICGx8DC_ASAP7_75t_SL, which hold the router's vias to the rule deck's 23 nm
corner spacing (V1.S.2), and sets the clock trunk's rule `clock_trunk` to
96 nm on M6 and M7, three times the minimum width. It routes every signal and
clock net again from its global route, extracts, and swaps cells to a faster
Vt while the setup slack at SS is under 5 ps, and it stops if the swaps make
hold miss. In run `pass-7` the stage's own extraction read +3.6 ps of setup
slack at SS after the route and +6.5 ps after four swaps, with +3.8 ps of
hold at FF. Every wire and every clock arrival therefore comes from the route
of run `pass-7`. The sign-off of this run ended in SIGNOFF PASS with the
die-area goal met, and the items that still concern you are listed under Open
items. Every figure that depends on the layout stands in a table or sentence
that names the run that made it.

Hand-off views
--------------

`make views` writes the views into `build/sf_slice/views/` from the final
routed database of the build (`build/sf_slice/final/final.odb`). Each timing
model is written in an OpenROAD session that has only its own corner's
Liberty loaded, and the slow session also writes the views that are the same
at every corner. The constraints of each mode are written in a session of
their own. `make check-views` then compares the abstract with the layout, each
timing model with the flat block, and the constraints of each mode with the
project's SDC.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - `sf_slice.gds`
     - The block on the seven-metal stack, a copy of the finish stage's GDS.
       The bank macros are empty cells, because the kit has no layout for
       `fakeram7_256x256`, so your chip stream must supply them or keep them
       as black boxes.
   * - Netlist
     - `sf_slice.v`
     - The routed netlist without the physical-only cells (fillers, tap
       cells, end caps and antenna cells). It has no supply ports.
   * - Physical netlist
     - `sf_slice_physical.v`
     - The routed netlist with every cell and with the `VDD` and `VSS`
       connections.
   * - Abstract
     - `sf_slice.lef`
     - Outline, signal pins, `VDD` and `VSS` as M7 pins, and an obstruction
       on every layer from M1 to M7, described under Blockages and routing
       layers.
   * - Timing models
     - `sf_slice_slow.lib`, `sf_slice_fast.lib`
     - Functional mode at SS and at FF, on the extracted parasitics. `VDD` and
       `VSS` are `pg_pin` groups with a `voltage_map`.
   * - Parasitics
     - `sf_slice.spef`
     - Extracted with the kit's single set of RC rules, which serves both
       corners. `make views` stops if the rules ever hold more than one
       corner.
   * - Constraints
     - `sf_slice_func.sdc`, `sf_slice_shift.sdc`
     - The functional and scan shift constraints as plain SDC, with every
       number and reference pin resolved. Neither file sources another.

The abstract and both timing models are also kept in the repository under
`views/`. They were written by `make views` from the final database of run
`pass-7` and are byte for byte the files of that run's build folder. The
abstract carries the outline, pin map and supply straps given under Outline
and pins. It replaces the abstract of releases 1.0 to 1.3, whose outline,
pins, straps and obstruction all lie elsewhere, so you must read the new
abstract into your floorplan. The timing models differ from those of
release 1.3, because the block was placed and routed again. Taken arc by arc
at the smallest load of each table, a clock-to-output delay of run `pass-7`
lies between 55 ps earlier and 69 ps later than in release 1.3 at SS (6.5 ps
earlier at the median), and a setup figure between 70 ps lower and 63 ps
higher. Time your interface paths again with the new models.

The synthesis netlist (`build/sf_slice/synth/1_synth.v`) is not copied into
the views folder. It is the reference of the sign-off's equivalence check.

Each SDC file of the views is written by `write_sdc` after the project's SDC
of that mode has been read on the final database with the extracted
parasitics at SS and FF. It holds the clocks, the case analysis, the clock
uncertainty, the derates, the drivers and loads, the port delays and the
bounds on the crossings and resets as plain commands with numbers, in ps and
fF, the units of the ASAP7 Liberty. The clocks are propagated, and every port
delay names as its `-reference_pin` the register clock pin whose arrival lies
nearest the mean at SS and FF together (see Balancing). You read a file with
the netlist and the SPEF of the views, and not with a timing model, which has
no such pin. After the Liberty of one corner (the kit's cell libraries and
`fakeram7_256x256.lib`), an OpenSTA session reads:

::

   read_verilog sf_slice.v
   link_design sf_slice
   read_sdc sf_slice_func.sdc
   read_spef sf_slice.spef

Read the SPEF after the SDC, because OpenSTA times a load that is set after
the parasitics wrongly until the SPEF is read again. The sign-off reads the
project's SDC in a session for each corner, so at one corner it can take
another register near the mean as the reference.

Timing models
~~~~~~~~~~~~~

Each model is written with `write_timing_model` from the functional SDC at one
corner, on the extracted parasitics. Every data port goes straight into a flop
or comes straight from one, so no arc of a model passes through a macro. The
models cover the functional mode only. There is no model of the shift mode and
none at the typical corner.

The SDC drives every input, `clk` and `pclk` included, through a
`BUFx2_ASAP7_75t_L` cell. On a clock port that cell would count into the
insertion delay and into every arc of the model, and `set_drive 0` does not
clear a driving cell in OpenSTA. The model session therefore reads the SDC
without its `set_driving_cell` commands and stops if any input has a slew
other than zero. In run `pass-2`, models written with the driving cell in
place had a `clk` insertion delay 11.59 ps higher at SS. Your own driver of
`clk` is part of your clock tree, and you time it there. The SDC files of the
views keep the driving cells, so a timer that reads them with the netlist
sees the drivers that the sign-off sees.

`write_timing_model` also leaves out the SDC's port delays, loads and derates,
so the models hold no on-chip variation derate, and you must apply your own at
the top level. The setup, hold and insertion-delay figures are scalars,
characterised with ideal transitions on the inputs and clocks. The models
have two further limits that you should allow for.

* A model has no minimum clock-to-output delay, so a hold check at the top
  level on a path from a slice output uses the latest output. In run `pass-7`
  the earliest output at the SDC's loads is up to 34.4 ps (SS) and 18.9 ps
  (FF) ahead of the model's figure, both on `binv_valid`.
* An output table follows the delay of the last driver with load but not the
  delay of its wire to the pin. At the SDC's loads the flat block's
  clock-to-output in run `pass-7` is up to 5.7 ps later than the model's at
  SS and 8.3 ps at FF, both on `binv_addr[1]`, with a median of 0.5 ps at
  both corners.

.. list-table:: Timing models, run pass-7, release 1.4
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - `clk` insertion delay, rising edge
     - 210.47 to 297.07 ps
     - 145.37 to 221.06 ps
   * - `pclk` insertion delay, rising edge
     - 73.39 to 84.82 ps
     - 49.37 to 56.36 ps
   * - `clk` pin capacitance
     - 2.40 fF
     - 2.89 fF
   * - `pclk` pin capacitance
     - 2.52 fF
     - 3.01 fF
   * - Figures compared with the flat block
     - 888
     - 888
   * - Largest difference from the flat block
     - below 0.001 ps
     - below 0.001 ps

The insertion delays of a model carry no derate and no driving cell, so they
are lower than those of the clock check under Clocks and modes. Since
release 1.1 `pclk` has a tree of its own, so the pin drives one root buffer
like `clk` does, and its pin capacitance is no longer that of the APB
registers' clock pins.

View check
~~~~~~~~~~

`scripts/check_views.py` runs in `openroad -python`. Its `lef` part compares
the abstract's outline, every signal pin and the `VDD` and `VSS` straps with
the database to the database unit (1 nm), and checks that the obstruction on
each of M1 to M7 covers the layout's extent on that layer in the GDS and the
bank macros. Its `lib` part loads the flat block at the model's corner with
the same Liberty, the final database, the functional SDC and the views' SPEF,
with the settings that `write_timing_model` uses, and compares every insertion
delay, setup, hold and clock-to-output figure within 2 ps. An arc that only
one side has is a failure. The clock-to-output figures at the SDC's loads and
the earliest outputs are printed as notes and not judged.

Its `sdc` part fails on a mode's SDC file that holds anything but plain SDC
commands, such as a `source`, a Tcl variable or a call of `at_mean_arrival`.
It then reads the file alone in a fresh OpenSTA (`sta`) with the Liberty of
both corners and the netlist and SPEF of the views. It fails on a warning
while the file is read, on a data port without a minimum and a maximum input
or output delay, on a clock without setup and hold uncertainty, on a missing
early or late derate of cells or nets, and on a missing `set_max_delay`
between the two clocks. Last it reads the project's SDC of the mode on the
final database as `make views` does, writes both back with `write_sdc`, and
fails on any command that only one side has. It also compares the setup and
hold slack at every port and at the 20 worst endpoints of every path group of
either side, within 0.01 ps.

In the sign-off of run `pass-7` the abstract matched the layout in its
329.454 x 220.05 um outline, in all 303 signal pins (193 on M4 on the west
edge, 110 on M5 on the south edge) and in the 31 M7 straps of each supply
net, its obstruction covered the layout on every layer, and both models
matched the flat block as listed above. After that sign-off,
`make check-views-faults` on the views of run `pass-7` showed that the check
fails on an abstract with one signal pin moved by 0.1 um and on a slow model
with one setup figure raised by 10 ps. The same target also runs the
`sdc` part on the project's functional SDC in place of the views' file and on
the views' functional file without the input delays of `lkp_valid`, and
expects it to fail on both. The SDC files were written in no release run, so
the `sdc` part has not yet run on a final database. On the placed database of
the current design, with parasitics estimated from placement, it passed in
both modes and failed on both bad inputs.

The check does not compare the netlists with the database or read a model
into a top-level timing run through a wrapper netlist. The GDS layer stack is
judged by `make check-stack` on the finish stage's GDS, of which
`sf_slice.gds` is a copy.

Outline and pins
----------------

The eight macros stand in four way columns in the east. The front end, the
walk contexts and the move unit fill a band along the west edge, next to the
data pins, and the register block sits in its south-west corner next to the
APB pins. The core is sized from the synthesized cells with their scan flops
and the eight macros, at a starting utilization of 52% (Floorplan section of
the specification).

.. list-table:: Outline, run pass-7, release 1.4
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 329.454 x 220.05 um (72,496 um2)
   * - Core
     - 329.24 x 219.51 um (72,271 um2), inset 0.108 um from the west and
       east die edges and 0.27 um from the south and north edges
   * - Starting utilization
     - 52.03% (15,261 um2 of synthesized cells with their scan flops and
       22,344 um2 of macros)
   * - Front-end band
     - 116.15 um wide, with channels of 40.03 um between the way columns
   * - Macro halo
     - 2.16 um on every side of each macro

The die is the core with a margin of two placement sites (0.108 um) at the
west and east edges and one row (0.27 um) at the south and north edges, so it
is 329.238 + 2 x 0.108 = 329.454 um wide and 219.51 + 2 x 0.27 = 220.05 um
high. Releases 1.0 to 1.3 kept 2.16 um on every side, which made a die of
333.56 x 223.83 um (74,660 um2) around the same core and missed the 72,500 um2
goal.

On the west edge the pins are on M4. `clk` and `rst_n` are at mid-height, the
responses and back-invalidations are below them and the lookup and eviction
requests above them. On the south edge the pins are on M5. The APB pins start
near the south-west corner and the scan pins follow them. Every pin is placed
on a routing track of its layer. The pins are placed at the floorplan and do
not move in later stages. Against run `pass-6` (release 1.3), every
west-edge pin of run `pass-7` is 1.872 um lower and every south-edge pin is
2.016 um further west, and the order and pitch of the pins are unchanged. The
core moved 1.89 um down and 2.052 um west against the die's south-west
corner, and the pins stay on the tracks of their layers, so against the core
they now sit 18 nm higher on the west edge and 36 nm further east on the
south edge. The supply straps moved 2.052 um west with the core, and their
span is 1.89 um lower. The tables below were written from the final DEF of
run `pass-7`.

The two tables that follow are written by `scripts/pin_map.py` from a DEF of
the block, between the comment lines `pin-map-begin` and `pin-map-end` of
this page's source. The script needs the supply pins, which the power grid
stage makes, so it fails on a DEF of the floorplan. To update the tables from
a new run, you run this command from the project root:

::

   python3 scripts/pin_map.py build/sf_slice/final/final.def --run NAME --update doc/integration.rst

.. pin-map-begin
.. Generated by scripts/pin_map.py from final.def of run pass-10; do not edit by hand

Positions are pin centres along the edge, measured from the die's south-west corner (y on the west edge, x on the south edge). Signal pin shapes, width by height: M4 0.200 x 0.024 um, M5 0.024 x 0.200 um.

.. list-table:: Signal pins, run pass-10
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Side
     - Layer
     - Bit 0 at (um)
     - Top bit at (um)
     - Pitch (um)
   * - `binv_valid`
     - output
     - 1
     - west
     - M4
     - 14.988
     -
     -
   * - `binv_ready`
     - input
     - 1
     - west
     - M4
     - 15.852
     -
     -
   * - `binv_addr[34:0]`
     - output
     - 35
     - west
     - M4
     - 16.716
     - 46.092
     - 0.864
   * - `binv_presence[31:0]`
     - output
     - 32
     - west
     - M4
     - 46.956
     - 73.740
     - 0.864
   * - `rsp_valid`
     - output
     - 1
     - west
     - M4
     - 76.332
     -
     -
   * - `rsp_ready`
     - input
     - 1
     - west
     - M4
     - 77.196
     -
     -
   * - `rsp_hit`
     - output
     - 1
     - west
     - M4
     - 78.060
     -
     -
   * - `rsp_error`
     - output
     - 1
     - west
     - M4
     - 78.924
     -
     -
   * - `rsp_presence[31:0]`
     - output
     - 32
     - west
     - M4
     - 79.788
     - 106.572
     - 0.864
   * - `clk`
     - input
     - 1
     - west
     - M4
     - 109.596
     -
     -
   * - `rst_n`
     - input
     - 1
     - west
     - M4
     - 110.460
     -
     -
   * - `lkp_valid`
     - input
     - 1
     - west
     - M4
     - 112.620
     -
     -
   * - `lkp_ready`
     - output
     - 1
     - west
     - M4
     - 113.484
     -
     -
   * - `lkp_op[1:0]`
     - input
     - 2
     - west
     - M4
     - 114.348
     - 115.212
     - 0.864
   * - `lkp_module[4:0]`
     - input
     - 5
     - west
     - M4
     - 116.076
     - 119.532
     - 0.864
   * - `lkp_addr[34:0]`
     - input
     - 35
     - west
     - M4
     - 120.396
     - 149.772
     - 0.864
   * - `evt_valid`
     - input
     - 1
     - west
     - M4
     - 152.364
     -
     -
   * - `evt_ready`
     - output
     - 1
     - west
     - M4
     - 153.228
     -
     -
   * - `evt_module[4:0]`
     - input
     - 5
     - west
     - M4
     - 154.092
     - 157.548
     - 0.864
   * - `evt_addr[34:0]`
     - input
     - 35
     - west
     - M4
     - 158.412
     - 187.788
     - 0.864
   * - `pclk`
     - input
     - 1
     - south
     - M5
     - 2.124
     -
     -
   * - `presetn`
     - input
     - 1
     - south
     - M5
     - 2.700
     -
     -
   * - `psel`
     - input
     - 1
     - south
     - M5
     - 3.276
     -
     -
   * - `penable`
     - input
     - 1
     - south
     - M5
     - 3.852
     -
     -
   * - `pwrite`
     - input
     - 1
     - south
     - M5
     - 4.428
     -
     -
   * - `pprot[2:0]`
     - input
     - 3
     - south
     - M5
     - 5.004
     - 6.156
     - 0.576
   * - `pstrb[3:0]`
     - input
     - 4
     - south
     - M5
     - 6.732
     - 8.460
     - 0.576
   * - `paddr[11:0]`
     - input
     - 12
     - south
     - M5
     - 9.036
     - 15.372
     - 0.576
   * - `pwdata[31:0]`
     - input
     - 32
     - south
     - M5
     - 15.948
     - 33.804
     - 0.576
   * - `prdata[31:0]`
     - output
     - 32
     - south
     - M5
     - 34.380
     - 52.236
     - 0.576
   * - `pready`
     - output
     - 1
     - south
     - M5
     - 52.812
     -
     -
   * - `pslverr`
     - output
     - 1
     - south
     - M5
     - 53.388
     -
     -
   * - `scan_en`
     - input
     - 1
     - south
     - M5
     - 55.116
     -
     -
   * - `test_mode`
     - input
     - 1
     - south
     - M5
     - 55.692
     -
     -
   * - `scan_in[8:0]`
     - input
     - 9
     - south
     - M5
     - 56.268
     - 60.876
     - 0.576
   * - `scan_out[8:0]`
     - output
     - 9
     - south
     - M5
     - 61.452
     - 66.060
     - 0.576

.. list-table:: Supply pins, run pass-10
   :header-rows: 1

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First left edge x (um)
     - Last left edge x (um)
     - y span (um)
   * - `VDD`
     - power
     - M7
     - 151
     - 0.544
     - 2.160
     - 2.916
     - 326.916
     - 0.261 to 219.789
   * - `VSS`
     - ground
     - M7
     - 152
     - 0.544
     - 2.160
     - 1.836
     - 327.996
     - 0.261 to 219.789

.. pin-map-end

The home agent's obligations at these ports are given in the interface
description. The section Ports gives the handshake, and the section
Back-invalidations gives the two acceptance rules that the slice depends on
to avoid deadlock and the rule for a lookup that follows an eviction notice
of the same line. The back-invalidation port is also routed on to the mesh
stop, which is why it has its own budget and load under Port budgets.

Clocks and modes
----------------

The block has two clocks and two modes. The clocks are asynchronous to each
other. Every crossing between them lies inside the block, behind the
register block's synchronizers, and is bounded to 0.9 ns with no hold check,
so you need not balance `pclk` against `clk`.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - `scan_en`
     - `test_mode`
     - `clk` period
     - `pclk` period
   * - Functional
     - `sf_slice_func.sdc`
     - 0
     - 0
     - 0.909 ns
     - 10 ns
   * - Scan shift
     - `sf_slice_shift.sdc`
     - 1
     - 1
     - 10 ns
     - 10 ns

Both modes use 27 ps of clock uncertainty for setup and 10 ps for hold, 5%
early and late derates on cells and nets, and 10% on the macros, whose
Liberty has only a typical view. The SDC fixes `scan_en` and `test_mode` by
case analysis, so no path from either pin is timed in any mode. You must
hold both low in functional operation and let them settle before the clocks
of a mode start. With `test_mode` high, both reset synchronizers are
bypassed and the tester drives the resets directly. With `scan_en` high,
every flop shifts and every clock gate is open (432 gates in run `pass-7`),
because `scan_en` is their test enable.

Clock trees
~~~~~~~~~~~

Both clock trees are the project's own (Clock tree section of the
specification). The core tree starts with a root buffer at the `clk` pin,
which drives a branch point. The branch point drives a front node, which
feeds the four taps of the front-end band, and an east node in the gap
between the banks of ways 1 and 2, which feeds the two taps of each bank
channel and the tap of the gap. Below each of the nine taps a flop is reached
through a tap cluster buffer, a clock gate or group buffer, and a leaf
buffer, so every core flop is seven buffer stages below the port. A clock
gate whose flops lie in more than one tap region is cloned, with the same
enable, for every further region that holds any of them, so that each local
tree hangs on one tap. Each macro has its own clock buffer (BUFx8 or larger)
beside its clock pin, joined to the tree at the point that brings the macro
nearest 30 ps ahead of the mean flop arrival.

The APB tree starts with a root buffer at the `pclk` pin on the south edge,
which serves as the one tap of the APB domain. Below it the APB flops are
reached through the same cluster, clock gate or group buffer, and leaf
stages as below a core tap. Neither tree depends on `scan_en`, so the shift
mode gives the same arrivals as the functional mode.

Balancing
~~~~~~~~~

The port budgets count from the mean arrival of the core clock at the
block's registers, and the SDC takes as its reference the register whose
arrival is nearest that mean. You must therefore clock the home agent's and
the mesh stop's interface registers at that mean arrival, corner by corner.
The same holds for the APB clock. The sign-off's clocks check takes each
arrival midway between the early and the late path. The clock check of
`make check-clock` reports late arrivals, with the 5% late derate, at SS and
FF only.

The figures below are those of the release run `pass-7`, on the final
database with extracted parasitics, and they are the arrivals to balance
against. Run `pass-7` built its clock tree again on its own floorplan, by the
same queries as run `pass-4`, and the patch ECO routed every clock net again,
so every arrival was measured anew. The first four rows come from the
sign-off's clocks check and the rest from the clock check. The shift mode
gives the same arrivals as the functional mode in both checks.

.. list-table:: Clock arrival from the clock pin, run pass-7, release 1.4, extracted
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register arrival of `core_clk`, the reference of the port budgets
     - 263.5 ps
     - 212.3 ps
     - 186.0 ps
   * - Port registers farthest from that mean (limit 45.45 ps)
     - 28.9 ps, 0 of 442 over
     - 29.1 ps, 0 of 442 over
     - 29.9 ps, 0 of 442 over
   * - Mean register arrival of `apb_clk`
     - 89.1 ps
     - 68.8 ps
     - 58.1 ps
   * - APB port registers farthest from that mean (limit 500 ps)
     - 3.8 ps, 0 of 88 over
     - 2.9 ps, 0 of 88 over
     - 2.4 ps, 0 of 88 over
   * - Core flop arrival, late, earliest to latest
     - 250.0 to 323.9 ps
     - not run
     - 167.0 to 238.4 ps
   * - Mean core flop arrival, late
     - 285.7 ps
     - not run
     - 201.2 ps
   * - Skew among the core flops, late
     - 73.9 ps
     - not run
     - 71.4 ps
   * - Insertion delay, latest core clock pin (limit 350 ps)
     - 323.9 ps
     - not run
     - 238.4 ps
   * - Macro clock pins, late (estimates)
     - 239.6 to 269.8 ps, 15.8 to 46.1 ps ahead of the mean flop
     - not run
     - 166.1 to 179.3 ps, 21.9 to 35.1 ps ahead of the mean flop
   * - Worst register or macro clock pin slew (limit 60 ps)
     - 48.8 ps
     - 42.5 ps, 0 of 19,105 pins over
     - 40.4 ps

The macro arrivals are estimates, because the macro's clock pin load comes
from its typical-only Liberty at every corner. The clock check was not run
at TT, and the TT slew is that of the sign-off's clocks check. For the spread
of arrivals that a timing model gives at its `clk` and `pclk` pins, see the
table under Timing models.

Port budgets
------------

The SDC of each mode gives every port an input or output delay against its
clock. A delay counts from the mean clock arrival at the registers described
under Clocks and modes, and it is the share of the period that lies outside
the block. Your register at the other end of a port path must be clocked at
that mean arrival for the split to hold, and any difference between the two
arrivals moves into your share.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Output load
   * - Lookup, eviction and response
     - `lkp_*`, `evt_*`, `rsp_*`
     - `core_clk`
     - 364 ps, 0
     - 364 ps, 0
     - 4 fF
   * - Back-invalidation
     - `binv_*`
     - `core_clk`
     - 455 ps, 0
     - 455 ps, 0
     - 10 fF
   * - APB
     - `psel`, `penable`, `pwrite`, `paddr`, `pwdata`, `pstrb`, `pprot`,
       `prdata`, `pready`, `pslverr`
     - `apb_clk`
     - 4 ns, 0
     - 4 ns, 0
     - 10 fF
   * - Scan ports in functional mode
     - `scan_in[7:0]`, `scan_out[7:0]` on `core_clk`, `scan_in[8]`,
       `scan_out[8]` on `apb_clk`
     - as listed
     - 364 ps, 0
     - 364 ps, 0
     - 4 fF
   * - Resets
     - `rst_n`, `presetn`
     - `core_clk`, `apb_clk`
     - at most 900 ps from the pin, with no hold check
     -
     -
   * - Every port in shift mode
     - core-domain ports and chains 0 to 7 on `core_clk`, APB ports, `presetn`
       and chain 8 on `apb_clk`
     - 10 ns each
     - 4 ns, 0
     - 4 ns, 0
     - as above

The block's own share of a functional core-clock path is the rest of the
0.909 ns period, so 545 ps on the lookup, eviction and response ports and
454 ps on the back-invalidation port. The block's timing takes the 27 ps
uncertainty and its derates out of that share. The larger budget and load of
the back-invalidation port allow for its route on to the mesh stop. A minimum
delay of 0 means that the block meets hold on its inputs with an outside path
of no delay, and holds its outputs against a hold requirement of 0 at your
register.

Every input is driven in the SDC by a `BUFx2_ASAP7_75t_L` cell. Your driver
must be at least that strong, and your wire and input load on an output must
stay within the load in the table, or the block's port timing no longer
holds. The scan ports carry no functional data, but in functional mode each
`scan_in` still reaches the first flop of its chain and the last flop of each
chain still drives its `scan_out`. These ports are therefore budgeted at
364 ps like the lookup ports, so that those paths stay timed against a real
driver and load.

.. list-table:: Port slack, run pass-7, release 1.4, extracted
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - Input setup, functional, SS
     - 43.9 ps
     - from `binv_ready` into the move unit's back-invalidation output
       register (`u_move/u_binv`)
   * - Output setup, functional, SS
     - 146.4 ps
     - `scan_out[5]`, from the last flop of chain 5, a queue slot register
       of bank 5
   * - Output hold, functional, FF
     - 35.4 ps
     - `rsp_error`
   * - Setup, functional, TT, worst path of the block
     - 142.0 ps
     - from `binv_ready` into the move unit's back-invalidation output
       register (`u_move/u_binv`)
   * - Input hold, functional and shift, FF
     - 0.4 ps
     - from `scan_in[2]` into the first flop of chain 2, a tag register of
       walk context 1 (`gen_walk[1].u_walk`)
   * - Hold of the resets, shift, FF
     - 12.9 ps on `presetn`, 3.1 ps on `rst_n`
     - into the first stage of each reset synchronizer

The 0.4 ps of hold slack on `scan_in[2]` in run `pass-7` assumes an outside
path of no delay, as the SDC's minimum input delay of 0 states. Drive that
port from a register clocked no earlier than the mean arrival of `core_clk`,
or add delay on your side of the pin. The hold miss of release 1.0 on
`rst_n` in the shift mode stays closed, because the ECO stage repairs hold on
both resets as the shift mode times them, but run `pass-7` leaves only 3.1 ps
on it.

Power
-----

The block's supply pins are the M7 straps of its grid, listed in the supply
table of the pin map. `VDD` and `VSS` alternate across the block, each `VSS`
strap 1.08 um west of its `VDD` strap, and each strap runs the height of the
core. The product has no metal above M7, and the abstract obstructs M7 over
the block, so your grid can reach the straps only at their ends on the south
and north core edges. Land on every strap end on M7, at the strap's centre
line.

.. list-table:: Supply strap ends
   :header-rows: 1

   * - Net
     - Straps
     - Centre lines
     - Ends
   * - `VSS`
     - 152
     - x = 2.108 + 2.16 k um, k = 0 to 151
     - y = 0.27 and 219.78 um
   * - `VDD`
     - 151
     - x = 3.188 + 2.16 k um, k = 0 to 150
     - y = 0.27 and 219.78 um

Each strap is 0.544 um wide and ends on the core edge, 0.27 um inside the
block's south and north edges, so your M7 must cross that margin to reach it.
The margin lies inside the abstract's obstruction, so your router must give
the pin priority over the obstruction (see Blockages and routing layers). The
sign-off configuration lists the same points as the supply sources of the
block, generated from the power grid database by `scripts/power_sources.py`.
The abstract of release 1.4 in `views/` still holds the grid of run `pass-7`,
with 31 straps of each net every 10.8 um. The straps above are those of the
power grid stage now, and the abstract of the next layout run will carry them.

.. list-table:: Power grid inside the block
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the logic
     - 0.12 um
     - 2.7 um
   * - M5
     - straps over each macro, joined to its M4 rails
     - 0.12 um
     - 5.4 um
   * - M6
     - straps across the whole core, macros included
     - 0.288 um
     - 5.4 um
   * - M7
     - straps that are the supply pins
     - 0.544 um
     - 2.16 um

Over the logic the M5 straps keep every rail within 1.35 um of a via stack to
M5 (Power grid section of the specification). The M7 straps carry nearly all
of the current from their ends along the core's height, which sets their
pitch. They cover half of M7, and the tracks between them leave room for the
block's few M7 signal wires (3,255 um in run `pass-7`).

The power grid stage leaves out the via stacks from M2 to M5 at 14 points of
the southmost `VSS` rail (y = 0.275 um), between x = 3.1 and 62.5 um, which
is the stretch of the south edge that holds the APB and scan pins on M5
(warning PDN-0195). The rail is still joined to M5 at its other via stacks,
and `check_power_grid` in that stage finds every shape of both nets
connected.

The specification limits static IR drop to 2.5% on each rail, which is
17.5 mV at the 0.7 V of the power and IR analysis. In the chip, the drop of
your grid from its supply to the strap ends and the drop inside the block
add. The block keeps 2.0% (14.0 mV) and leaves 0.5% (3.5 mV) to your grid,
and the sign-off configuration holds the block to its 2.0% as a goal on the
static drop. The split follows the resistance that each level cannot avoid.
Inside the block the current of each net runs up to half the core height,
about 110 um, along M7 at 0.40 ohm a square, while your grid can bring its
supply to the block's south and north edges. At 113 mA a net, 3.5 mV allows
about 31 mohm from your supply to the strap ends of both edges together. For
scale, continuing every strap of the block 10 um beyond its end on M7 at the
same width costs 2.8 mV.

A hand estimate shows why the M7 pitch is so fine. M7 has 0.40 ohm a square
(12.5 ohm/um at its 32 nm minimum width, in the platform's RC settings and
the kit's extraction rules), so a 0.544 um strap has 0.737 ohm/um and
162 ohm over the core's 219.5 um. A strap that carries an even share of a
net's 113 mA, fed at both ends and loaded evenly along its length, drops
I R / 8 at its middle, which is 74 mV (10.5%) with 31 straps a net and
15 mV (2.2%) with 151. The M5 straps in parallel lower both figures, and so
do the macros, which sit against the south and north edges and draw 72% of
the power near the feed.

.. list-table:: Power and IR drop inside the block, sign-off checks on the routed database of run pass-8
   :header-rows: 1

   * - Figure
     - Value
   * - Workload power, functional mode, TT, 0.7 V
     - 79.6 mW, of which 57.3 mW in the eight macros with the sign-off
       limits' assumption of 4 mW a macro
   * - Supply current on each of `VDD` and `VSS`
     - 114 mA (79.6 mW at 0.7 V)
   * - Static drop inside the block, fed at the strap ends, `VDD`
     - 1.56% (10.9 mV)
   * - Static drop inside the block, fed at the strap ends, `VSS`
     - 1.55% (10.9 mV)
   * - Left for your grid, each net
     - 0.5% (3.5 mV)

These figures come from the sign-off's power and IR checks (`signoff run
--only power,ir,parasitics,slack`) on the routed database of run `pass-8`,
before its ECO stages, with the strap ends as the sources. The ECO stages
change only a few hundred cells, and the figures of the final database were
not measured. The macros' share rests on their typical-only Liberty and on the
assumed 4 mW a macro, and the activity comes from a simulation without cell
delays, so glitch power is left out. An OpenROAD estimate on a trial database
of this grid (`scripts/ir_estimate.tcl`) had read 1.37% and 1.35%.

With the grid of release 1.4 (M7 every 10.8 um) on that trial database, the
analysis read 0.27% on both nets fed along the whole straps, where the
sign-off of run `pass-7` read 0.31% and 0.27%, and 3.52% and 3.48% fed at the
strap ends. Before the clock tree is built, each clock gate drives its flops
directly and draws their clock power at one point, and the analysis of the
placed database of `make place` read up to 2.33% at such a gate. The macros'
share rests on their typical-only Liberty and on the assumed 4 mW a macro.
Plan your grid for the 0.5% left to it, with a margin for the macros, whose
real power is not known.

Blockages and routing layers
----------------------------

The block routes signals on M2 to M7, and the specification places the
east-west buses across the macros on M6. Every clock net above the leaf
buffers is routed on M5 to M7, with its horizontal runs on M6, and the leaf
nets are routed like signals on M2 to M7. The 13 nets of the core trunk
(`clock_trunk_*`, the outputs of the root, branch, front, east and tap
buffers) carry the routing rule `clock_trunk`, which sets the width on M6
and M7 to 96 nm, three times the minimum, and doubles the spacing to 64 nm,
to lower the resistance of the trunk's long runs. On M5 the trunk nets keep
the default width and spacing, as every other clock net does on every layer.
Nothing lies above M7 in the routed database or the GDS.

The abstract obstructs M1 to M7 and the Vt layers over the block. These are
every metal layer of the product, so no signal wire of the chip can cross the
block. In the abstract of run `pass-7` the obstruction runs from (0, 0) to
(329.346, 219.803) um, so a strip 0.108 um wide along the east edge and
0.247 um wide along the north edge lies outside it and holds no shape of the
block. The obstruction also covers the signal pins on M4 and M5, so your
router must give a pin priority over an obstruction of the same macro, or it
may find the pins blocked. Reach the west pins on M4 and the south pins on M5
from outside the die edge.

The macro halos lie inside the block and hold no rows and no cells. The block
sets no halo around its own outline, and the margin between core and die
edge is inside the outline. Since release 1.4 that margin is only 0.108 um at
the west and east edges and 0.27 um at the south and north edges, so the
spacing between the block's rows and a neighbouring block must come from
your floorplan.

.. list-table:: Routed wire length by layer, run pass-7, release 1.4
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire (um)
     - 0
     - 225,549
     - 400,138
     - 259,000
     - 130,298
     - 74,117
     - 3,255

The wires are those of the patch ECO, which destroyed every signal and clock
wire and routed each net again from its global route. Fill adds no wire. The
sign-off's routing check found no open in 111,787 signal nets and no short or
rule violation. It holds the trunk nets to the default spacing and not to
their own rule, so their double spacing rests on the detailed router, which
reported no violation. In the final DEF of run `pass-7` the 13 trunk nets
carry the rule `clock_trunk`, whose width there is 96 nm on M6 and M7, and
all 67 of their wire segments on those two layers lie on M6.

Scan
----

Every one of the 19,105 flops is a scan flop (SDFH), stitched into eight
chains in the core domain and one in the APB domain, so no chain crosses a
clock. SDFH has only an inverted output, and each flop's scan input takes the
QN of the flop before it, so every step of a chain inverts. A chain of odd
length therefore returns each bit inverted at its `scan_out`, and a chain of
even length returns it unchanged. The chain lengths come from the layout,
because the chains are cut again along the leaf nets of the clock tree, so
you must take the inversion of each chain from the table of the run that you
integrate. The buffers that the reorder stage puts on long shift steps do not
invert. Runs `pass-2` to `pass-7` gave the same chain lengths, though run
`pass-7` stitched and reordered its chains anew on its own placement. In run
`pass-7` the scan shift simulation of the final netlist passed on all nine
chains, which checks each chain's inversion.

.. list-table:: Chains, runs pass-2 to pass-7
   :header-rows: 1

   * - Chain
     - Ports
     - Shift clock
     - Flops
     - `scan_out` against `scan_in`
   * - 0
     - `scan_in[0]`, `scan_out[0]`
     - `clk`
     - 2,376
     - unchanged
   * - 1
     - `scan_in[1]`, `scan_out[1]`
     - `clk`
     - 2,377
     - inverted
   * - 2
     - `scan_in[2]`, `scan_out[2]`
     - `clk`
     - 2,376
     - unchanged
   * - 3
     - `scan_in[3]`, `scan_out[3]`
     - `clk`
     - 2,377
     - inverted
   * - 4
     - `scan_in[4]`, `scan_out[4]`
     - `clk`
     - 2,376
     - unchanged
   * - 5
     - `scan_in[5]`, `scan_out[5]`
     - `clk`
     - 2,376
     - unchanged
   * - 6
     - `scan_in[6]`, `scan_out[6]`
     - `clk`
     - 2,377
     - inverted
   * - 7
     - `scan_in[7]`, `scan_out[7]`
     - `clk`
     - 2,376
     - unchanged
   * - 8
     - `scan_in[8]`, `scan_out[8]`
     - `pclk`
     - 94
     - unchanged

To shift, you hold `scan_en` and `test_mode` high and run both clocks at
10 ns. A load of the longest chain takes 2,377 shift cycles. Each `scan_in`
enters through its own port buffer and each `scan_out` leaves through one, so
you can connect every chain straight to a tester channel or to your chip's
scan network. If you join chains in series, the inversions of the joined
chains add up. Keep chain 8 on a path clocked by `pclk`, because it shifts on
that clock.

Resets
------

Both resets are active low and may be asserted and released at any time,
asynchronously to either clock. Each clock must run while its reset is low.
Each reset enters its domain through a two-stage synchronizer, which is
bypassed while `test_mode` is high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - `rst_n`
     - core (`clk`)
     - 48 cycles of `clk` and 4 cycles of `pclk`
   * - `presetn`
     - APB (`pclk`)
     - 4 cycles of `pclk`

A reset of the core domain alone clears every lookup, eviction, walk and
queue, and returns the core registers to their reset values. A request that
was accepted before the reset gets no response or back-invalidation, so the
home agent must not wait for one. The slice then initializes every entry,
which takes 256 cycles of `clk` after the synchronizer releases the core
domain.

The synchronizer's output closes both request ports, and the core reset
follows one `clk` edge later. Take c1 as the first rising edge of `clk` after
`rst_n` falls, at which the synchronizer's first stage takes the low level.
Both request ports are ready at c1 to c3, so a request that either port
accepts on the first three edges is dropped with no response. The core reset
is asserted on c3 and takes effect at c4. From c4 until initialization ends,
both request ports are not ready, and from c5 every output valid is low. If
the first stage takes the low level only at c2, each of these edges comes one
later.

An APB transfer still waiting for the core when the core's reset takes effect
ends with `pslverr`. One that the core answered at least two `pclk` cycles
before then completes normally, and the reset then returns what it wrote to its
reset value. One answered later may end either way, because the answer and the
reset cross on separate synchronizers. Any new transfer ends with `pslverr`
until initialization has finished.

A reset of the APB domain alone returns the APB completer to idle and leaves
the core and its traffic untouched. A core register access that had already
begun completes, and its answer is dropped. The specification gives the
reasons for the minimum times under Resets and initialization, and the
interface description gives the behaviour at the ports under Resets.

Technology set-up
-----------------

The block is built on a seven-metal platform that `flow/make_platform.py`
(`make platform`) derives from the installed ASAP7 platform of
OpenROAD-flow-scripts into `build/platform/asap7_7m/`. The layers M1 to M7
keep the kit's own rules and GDS numbers, and they make up the whole metal
stack of the product.

.. list-table::
   :header-rows: 1

   * - Kit file
     - In the seven-metal platform
   * - Technology LEF `asap7_tech_1x_201209.lef`
     - `asap7_tech_7m.lef`, without the layers V7, M8, V8, M9, V9 and Pad,
       the vias VIA78, VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and
       Pad_M9
   * - `config.mk`
     - `TECH_LEF` set to the trimmed LEF and `MAX_ROUTING_LAYER` set to M7
   * - `setRC.tcl`, `fastroute.tcl`, `openRoad/make_tracks.tcl`
     - every line that names a removed layer is dropped
   * - KLayout technology and layer properties
     - the removed layers are dropped from the layer map, the connectivity
       and the display, and the LEF files are named by absolute path
   * - DRC deck `drc/asap7.lydrc` and extraction rules `rcx_patterns.rules`
     - unchanged
   * - Every other kit file
     - linked unchanged (185 files)

Each written file begins with a line that names the script and its source.
The script fails if a written file still names a removed layer, if the top
routing layer is not M7, or if one of the kit's tap cell and power grid
scripts, which it links unchanged, names a removed layer.

`scripts/check_stack.py` is the stack check, and it fails on any shape or via
above M7. On a database, run in `openroad -python`, it reads the layers of
the technology, every special and signal wire and via, the block's pins,
obstructions and fill, and the pins and obstructions of every master in use.
On a GDS, run in Python with the KLayout module, it counts the shapes on the
kit's GDS layers of V7, M8, V8, M9 and V9 (75, 80, 85, 90 and 95), which it
reads from the kit's nine-metal KLayout technology. `make check-stack` runs it
on the routed and final databases and on the GDS, and in run `pass-7` it
passed on all three. `make check-faults` shows that it fails on a GDS with an
M8 shape and on a database with M8 wires and V7 vias. It did so on the final
database of run `pass-7`, after that run's sign-off.

Open items
----------

The sign-off of run `pass-7` ended in SIGNOFF PASS. 28 checks passed, the
goals check among them, and the lock, frozen, antenna, levels, faults and
record checks did not apply. The die of 72,496 um2 now meets the 72,500 um2
goal, which releases 1.0 to 1.3 missed at 74,660 um2. The project's own
checks (scan shift, four-state, insertion delay, floorplan, stack and view)
each ended in its pass line. Setup at SS has 6.5 ps of slack, on `c_parity`
of bank 1, the endpoint that the patch stage's new buffer mended. Hold at FF
has 0.4 ps, on the input path from `scan_in[2]` described under Port budgets,
and 3.8 ps inside the block, on a scan path between the walk contexts. The DRC deck found no judged marker. The worst
signal slew is 0.3103 ns at SS and 0.3027 ns at FF, against 0.32 ns.

.. list-table:: Open items, run pass-7, release 1.4
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Walk time
     - a mean walk of 32.12 cycles in the testbench workload against
       24 cycles (finding R12 of the plan review)
     - none at the ports, and the sustained allocation rate of 0.98 of rated
       still meets its goal of 0.97

The walk time is not judged by a sign-off check, so it does not stop the
SIGNOFF PASS. It stands on the project's list of open items with the
testbench figure above. The DRC deck also found 98,686 markers in 16 rules
that the kit's stock blocks break as well. The sign-off does not judge them,
but your chip DRC will report them unless it waives the same rules. The deck
judged 152 of the die's 759 windows, so a marker outside those windows would
not have been found (see What was run).

Up to release 1.2 the trunk was routed at 64 nm on M6 and M7, twice the
minimum width, and a trunk segment shorter than 641 nm then ended at both
ends in an edge that the rules M6.W.3 and M7.W.3 forbid (an edge across a
shape narrower than 641 nm whose length is an even multiple of the 32 nm
minimum width). A second draw of DRC windows on the release 1.2 layout
(`signoff run --only drc --seed 7`) found two such markers. Since release 1.3
the patch stage routes the trunk at 96 nm, three times the minimum width, so
the edge across a trunk wire is an odd multiple of the minimum whatever the
segment's length. The final DEF of run `pass-7` holds four trunk segments on
M6 shorter than 641 nm (144 to 240 nm long), and all four carry the 96 nm
rule. The default draw of windows in the sign-off of run `pass-7` found no
judged marker. After that sign-off, a second draw (`signoff run --only drc
--seed 7`) judged another 152 windows of the GDS of run `pass-7` and found no
judged marker either.

Note that neither 64 nor 96 nm is one of the widths that the technology LEF
lists for M6 and M7 in its LEF58_WIDTHTABLE property (32, 160, 288, 416 and
544 nm). The kit's rule deck and the detailed router accept the 96 nm trunk,
but a chip DRC that enforces that table would report the 13 trunk nets.

What was run
------------

Each layout figure in this guide was read from the tool's own output as
listed here, in the run that its table names. Every figure of run `pass-7`
comes from its release build, whose sign-off was run with
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `acf6396`
and the committed views. The stages from the floorplan to routing were run
as run `trial-5`, and each stage's input stamp was found to match the
committed files before the ECO stages ran. Run `pass-7` made every stage from
the floorplan on anew, so no layout figure of an earlier run remains except
where a sentence compares with one. The budgets, modes and reset times are those of the SDC
files and the specification.

.. list-table::
   :header-rows: 1

   * - Figures
     - Made by
   * - Outline, utilization, front-end band, macro halo (`pass-7`)
     - the floorplan stage's log and `flow/floorplan.tcl`, the floorplan
       check, and the sign-off's die area
   * - Die of releases 1.0 to 1.3 (`pass-3` to `pass-6`)
     - the sign-off's die area in run `pass-6`
   * - Pin map and supply pins (`pass-7`)
     - `scripts/pin_map.py` on the final DEF of run `pass-7`, and the same
       script's tables of run `pass-6` for the distances that the pins and
       straps moved. The view check compared the 303 signal pins and the
       supply straps of the abstract of run `pass-7` with its final database.
       Whether the pins of the final database equal those of the floorplan
       database of run `pass-7` pin for pin was not checked.
   * - Power grid (`pass-7`)
     - the settings of the power grid stage (`flow/pdn.tcl`), and that
       stage's log for the via stacks left out on the southmost `VSS` rail
   * - Clock tree structure and clock routing layers (`pass-7`)
     - the settings of `flow/cts.tcl` and `flow/route.tcl`, the logs of the
       clock tree and route stages, and the floorplan check's count of clock
       gates (432)
   * - Trunk rule and trunk segments (`pass-7`)
     - the settings of `flow/eco_patch.tcl`, and the non-default rules and
       the 13 trunk nets in the final DEF of run `pass-7`
   * - Patch ECO (`pass-7`)
     - the log and the change summary of the patch stage
       (`flow/eco_patch.tcl`)
   * - Committed views against the build's views (`pass-7`)
     - a byte comparison of the files (`cmp`), and the sign-off's rebuilt
       check of the committed views against the build
   * - Timing model figures and their comparison with the block (`pass-7`)
     - the Liberty of `make views` and `make check-views`
       (`flow/views.tcl`, `scripts/check_views.py`) on the final database
   * - Change of the timing models since release 1.3
     - an arc-by-arc comparison of the Liberty files of runs `pass-6` and
       `pass-7` at the first index of each table
   * - Mean register arrivals, port register skew, clock pin slew at TT
       (`pass-7`)
     - the sign-off's clocks check, at SS, TT and FF
   * - Flop and macro arrivals, insertion delay, clock pin slew at SS and FF
       (`pass-7`)
     - `make check-clock` (`scripts/check_clock.tcl`) in both modes at SS
       and FF, on the extracted parasitics
   * - Port slack, setup and hold (`pass-7`)
     - the sign-off's slack check in both modes at SS, TT and FF, and its
       table of endpoint slacks for the input paths
   * - Signal slew (`pass-7`)
     - the sign-off's electrical check
   * - Power, current, IR drop (`pass-7`)
     - the sign-off's power and IR checks on the activity of the testbench
       run `test=workload`, with the current as the power divided by 0.7 V
   * - Wire length by layer, routing (`pass-7`)
     - the sign-off's routing check
   * - DRC (`pass-7`)
     - the sign-off's DRC check, on its default draw of windows
   * - M6.W.3 markers of releases 1.2 to 1.4
     - `signoff run --only drc --seed 7` on the GDS of release 1.2, after
       the release 1.2 run, on the GDS of release 1.3 after its release
       run, and on the GDS of run `pass-7` after its sign-off
   * - Walk time and allocation rate (`pass-7`)
     - the sign-off's testbench figures and goals check, and the project's
       list of open items (`signoff/pending`)
   * - Chain lengths (`pass-2` to `pass-7`)
     - the chain report of the reorder stage and the scan shift simulation
       (`scripts/scan_sim.sh`) of the final netlist, which passed on all
       nine chains and checks each chain's inversion
   * - Stack (`pass-7`)
     - `scripts/check_stack.py` through `make check-stack`
   * - Seven-metal platform
     - the output lines of `flow/make_platform.py`

After the sign-off, `signoff run signoff/sf_slice.toml --release` on a clean
checkout of commit `efeae1f`, which adds the recorded figures and the
pictures and changes no input of the flow, ended in SIGNOFF PASS with
29 checks passed.

The following were not run or were run in part:

* A timing model at TT and a timing model of the shift mode.
* The SDC files of the views and their check, on a final database.
* The clock check at TT. The sign-off's clocks check gives the mean arrivals
  and the clock pin slew at TT.
* A dynamic IR drop analysis. The IR figures are static, with ideal supplies
  at the block's pins.
* A top-level timing run that reads a model through a wrapper netlist.
* The DRC deck ran on 152 of the die's 759 windows, with the macros as black
  boxes. The kit has no LVS deck, so LVS traced the GDS metal to the cells'
  pins without extracting devices. The kit has no antenna rules.
* The sign-off's routing check held the trunk nets to the default spacing
  and not to their own rule.
* The equivalence and RTL checks compared the design with `scan_en` and
  `test_mode` at 0 only, and did not compare the scan outputs. In the RTL
  check, 224 of 59,167 compare points rest on 20,000 random cycles and not
  on a proof.
* The sign-off's lock check did not apply in the checkout of run `pass-7`,
  which had no locked limits beside it to compare with. `signoff run --only
  lock` on the project's own checkout, with the same limits file, passed.
