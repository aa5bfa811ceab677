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

This guide describes release 1.5 of the block, whose layout is run `pass-10`
of the RTL at commit `d694f5f`. Release 1.5 changes the RTL (the bank and
insert rules, the bounded wait of background requests, the PSTRB lanes of the
error registers and the request ports in reset, as the interface description
and the specification give them). At its boundary it keeps the outline and
every signal pin of release 1.4, but it feeds the power grid at the ends of
151 `VDD` and 152 `VSS` straps on M7, every 2.16 um, and you must reach each
of them (see Power). It also hands off the constraints of both modes as SDC
files that read on their own (see Hand-off views). The views in `views/` are
those of run `pass-10`, and their timing models differ from those of release
1.4. Run `pass-10` is not signed off. Of the sign-off, only the timing checks
(slack, clocks, electrical, SDC and constraint coverage) were run on its final
database, and they show three misses that concern you, which are listed under
Open items.

Run `pass-10` made every stage of the flow: synthesis (108,656 cells, of
which 19,193 are flops), the floorplan with the core and die of release 1.4,
the power grid, placement, the project's own clock tree, chain stitching and
reordering, routing, the ECO stage, the Vt swaps and the patch stage. The
ECO stages time the design on the flow's own extracted parasitics, setup and
slew at SS and hold at FF. The table gives what each stage read.

.. list-table:: Timing through the ECO stages, run pass-10, the flow's own extraction
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Slew misses at SS and FF
   * - ECO stage, before its repair
     - -32.2 ps (39 endpoints)
     - -13.6 ps (10 endpoints)
     - 86 and 108
   * - ECO stage, after its repair and route
     - -19.3 ps (48 endpoints)
     - +4.3 ps
     - 13 and 14
   * - Vt swaps
     - -19.4 ps (TNS -139 ps, 15 endpoints)
     - +4.3 ps
     - 13 and 14
   * - Patch stage, after its route
     - -25.1 ps (22 endpoints)
     - +1.7 ps
     - 0 and 0
   * - Patch stage, after its Vt swaps (final)
     - -10.7 ps (6 endpoints)
     - +1.7 ps
     - 0 and 0

The patch stage runs after the Vt swaps and ahead of fill. It looks for nets
of two kinds. On every endpoint that still misses setup at SS, it takes the
input pin with the largest wire delay, if that delay is at least 20 ps. On
every net over the slew limit at SS, it takes the pin with the worst slew.
If such a net has at least eight loads, the loads that lie nearer that pin
than the driver are moved behind a new BUFx6f_ASAP7_75t_SL at their centroid.
In run `pass-10` the stage found two nets. The slot enable of bank 0's image
queue (`gen_bank[0].u_bank/u_queue/gen_entry[1].gen_slot[0].slot_enable`,
22.8 ps of wire) was kept, because it has only two loads. A net of bank 2's
image queue (`gen_bank[2].u_bank/u_queue/net11680`, 352.6 ps of slew at SS)
was split, and the new buffer `patch_split_buffer_0` took 21 of its
41 loads.

The stage then adds V1 keep-outs 5 nm larger than each V1 cut of the clock
gate cell ICGx8DC_ASAP7_75t_SL (19 keep-outs), which hold the router's vias to
the rule deck's 23 nm corner spacing (V1.S.2), and sets the clock trunk's rule
`clock_trunk` to 96 nm on M6 and M7, three times the minimum width. It routes
every signal and clock net again from its global route, extracts, and swaps
cells to a faster Vt while the setup slack at SS is under 5 ps, and it stops
if the swaps make hold miss. In run `pass-10` the route left no violation,
and 20 swaps took setup from -25.1 ps to -10.7 ps. The six endpoints that
still miss are clock gate enables: the image-queue slot gates of banks 0
and 1 and the entry gates of way 0's write buffer. Every wire and every clock
arrival in this guide comes from the route of the patch stage of run
`pass-10`, and every figure that depends on the layout stands in a table or
sentence that names that run.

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

The abstract, both timing models and both SDC files are also kept in the
repository under `views/`. They were written by `make views` from the final
database of run `pass-10` and are byte for byte the files of that run's build
folder. The abstract carries the outline, pin map and supply straps given
under Outline and pins. Its outline and signal pins are those of release 1.4,
but its straps are not, so you must read the new abstract into your
floorplan.

The timing models differ from those of release 1.4, because the RTL changed
and the block was laid out again. The table compares the models of run
`pass-10` with those of release 1.4 arc by arc, at the smallest load of each
table. A positive change means a later output or a larger setup or hold
requirement in release 1.5. You must time your interface paths again with the
new models.

.. list-table:: Change of the timing models from release 1.4 to release 1.5 (run pass-10), at the smallest load index
   :header-rows: 1

   * - Figure
     - Values compared
     - SS, range
     - SS, median
     - FF, range
     - FF, median
   * - Clock-to-output delay
     - 296 at each corner
     - -66.9 to +99.0 ps
     - +31.4 ps
     - -36.2 to +66.5 ps
     - +33.8 ps
   * - Setup
     - 294 at each corner
     - -97.7 to +49.6 ps
     - -2.4 ps
     - -82.6 to +17.2 ps
     - -8.0 ps
   * - Hold
     - 290 at each corner
     - -29.0 to +31.2 ps
     - +2.0 ps
     - -6.3 to +33.7 ps
     - +9.5 ps

The largest changes lie on the back-invalidation port. Its `binv_addr[11]`
output is 99.0 ps later at SS, and the setup of `binv_ready` is 97.7 ps lower.
Every arc of release 1.4 is still present in release 1.5, and no arc was
added.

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
other than zero. Your own driver of `clk` is part of your clock tree, and you
time it there. The SDC files of the views keep the driving cells, so a timer
that reads them with the netlist sees the drivers that the sign-off sees.

`write_timing_model` also leaves out the SDC's port delays, loads and derates,
so the models hold no on-chip variation derate, and you must apply your own at
the top level. The setup, hold and insertion-delay figures are scalars,
characterised with ideal transitions on the inputs and clocks. The models
have two further limits that you should allow for.

* A model has no minimum clock-to-output delay, so a hold check at the top
  level on a path from a slice output uses the latest output. The view check
  prints how far the earliest output at the SDC's loads lies ahead of the
  model's figure. The view check was not run on the views of run `pass-10`, so
  this distance was not measured.
* An output table follows the delay of the last driver with load but not the
  delay of its wire to the pin. The view check prints how much later the flat
  block's clock-to-output at the SDC's loads is than the model's. It was not
  measured on the views of run `pass-10`.

.. list-table:: Timing models, run pass-10, release 1.5
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - `clk` insertion delay, rising edge
     - 207.81 to 315.32 ps
     - 141.76 to 242.41 ps
   * - `pclk` insertion delay, rising edge
     - 74.11 to 83.26 ps
     - 50.03 to 55.66 ps
   * - `clk` pin capacitance
     - 2.40 fF
     - 2.89 fF
   * - `pclk` pin capacitance
     - 2.52 fF
     - 3.01 fF
   * - Figures compared with the flat block by the view check
     - not run
     - not run
   * - Largest difference from the flat block
     - not run
     - not run

The insertion delays and pin capacitances are read from the two Liberty files
of run `pass-10` in `views/`. The insertion delays of a model carry no derate
and no driving cell, so they are lower than those of the clock figures under
Balancing. `pclk` has a tree of its own, so the pin drives one root buffer
like `clk` does, and its pin capacitance is not that of the APB registers'
clock pins.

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

The view check is one of the project's own checks in `make signoff`. On run
`pass-10` it compares an abstract with the 329.454 x 220.05 um outline,
303 signal pins (193 on M4 on the west edge and 110 on M5 on the south edge)
and 151 `VDD` and 152 `VSS` straps on M7, and its `sdc` part reads the SDC
files of the final database. It was not run on the views of run
`pass-10`. `make check-views-faults` checks that the view check fails
on an abstract with one signal pin moved by 0.1 um, on a slow model with one
setup figure raised by 10 ps, on the project's functional SDC in place of the
views' file and on the views' functional file without the input delays of
`lkp_valid`. It was not run on the views of run `pass-10`.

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

.. list-table:: Outline, run pass-10, release 1.5
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 329.454 x 220.05 um (72,496 um2)
   * - Core
     - 329.24 x 219.51 um (72,271 um2), inset 0.108 um from the west and
       east die edges and 0.27 um from the south and north edges
   * - Starting utilization
     - 52.49% (15,588 um2 of synthesized cells with their scan flops and
       22,344 um2 of macros)
   * - Front-end band
     - 116.15 um wide, with channels of 40.03 um between the way columns
   * - Macro halo
     - 2.16 um on every side of each macro

The die is the core with a margin of two placement sites (0.108 um) at the
west and east edges and one row (0.27 um) at the south and north edges, so it
is 329.238 + 2 x 0.108 = 329.454 um wide and 219.51 + 2 x 0.27 = 220.05 um
high, under the 72,500 um2 goal of the specification.

On the west edge the pins are on M4. `clk` and `rst_n` are at mid-height, the
responses and back-invalidations are below them and the lookup and eviction
requests above them. On the south edge the pins are on M5. The APB pins start
near the south-west corner and the scan pins follow them. Every pin is placed
on a routing track of its layer. The pins are placed at the floorplan and do
not move in later stages. The tables below were written from the final DEF of
run `pass-10`. Its signal pins are those of release 1.4 in position, layer,
shape and order. Its supply pins are the 151 `VDD` and 152 `VSS` straps of
the grid on M7, the same count as the abstract in `views/` holds and as the
table under Power gives.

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
every flop shifts and every clock gate is open (439 gates in the final
database of run `pass-10`), because `scan_en` is their test enable.

Clock trees
~~~~~~~~~~~

Both clock trees are the project's own (Clock tree section of the
specification). In run `pass-10`, whose views `views/` holds, the core tree
starts with a root buffer at the `clk` pin,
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
nearest 30 ps ahead of the mean flop arrival. The flow's clock tree stage
now puts a copy of each clock gate at each of its leaves in place of a leaf
buffer, so the tree of the next layout differs below the tap cluster buffers.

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
arrival midway between the early and the late path. The late arrivals below
carry the 5% late derate.

The figures below are those of run `pass-10`, on the final database with
extracted parasitics, and they are the arrivals to balance against. The rows
of the mean register arrivals, the port registers and the slew at TT come
from the sign-off's clocks check, which gives the same arrivals in both
modes. The late flop and macro arrivals come from an OpenSTA session on the
final database at SS and at FF (see What was run). The insertion delay and
the clock pin slew at SS and FF are judged by the clock check of
`make check-clock`.

.. list-table:: Clock arrival from the clock pin, run pass-10, release 1.5, extracted
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register arrival of `core_clk`, the reference of the port budgets
     - 276.2 ps
     - 224.7 ps
     - 198.6 ps
   * - Port registers farthest from that mean (limit 45.45 ps)
     - 48.5 ps, 2 of 422 over
     - 47.2 ps, 2 of 422 over
     - 47.0 ps, 2 of 422 over
   * - Mean register arrival of `apb_clk`
     - 89.7 ps
     - 69.5 ps
     - 58.8 ps
   * - APB port registers farthest from that mean (limit 500 ps)
     - 2.3 ps, 0 of 88 over
     - 1.7 ps, 0 of 88 over
     - 1.5 ps, 0 of 88 over
   * - Core flop arrival, late, earliest to latest
     - 243.4 to 343.1 ps
     - not measured on run `pass-10`
     - 162.8 to 260.8 ps
   * - Mean core flop arrival, late
     - 299.4 ps
     - not measured on run `pass-10`
     - 214.8 ps
   * - Skew among the core flops, late
     - 99.7 ps
     - not measured on run `pass-10`
     - 98.0 ps
   * - Insertion delay, latest core clock pin (limit 350 ps)
     - not run
     - not run
     - not run
   * - Macro clock pins, late (estimates)
     - 243.0 to 259.4 ps, 40.0 to 56.5 ps ahead of the mean flop
     - not measured on run `pass-10`
     - 169.8 to 180.3 ps, 34.5 to 45.0 ps ahead of the mean flop
   * - Worst register or macro clock pin slew (limit 60 ps)
     - not run
     - 43.7 ps, 0 of 19,193 pins over
     - not run

Two port registers of `core_clk` lie farther from the mean than the 45.45 ps
that the port budgets allow, at every corner. The farthest is
`gen_bank[4].u_bank/last_code[6]`, whose clock arrives 48.5 ps early at SS.
It is the first flop of scan chain 7, so `scan_in[7]` reaches it in
functional mode. This miss is listed under Open items. The macro arrivals are
estimates, because the macro's clock pin load comes from its typical-only
Liberty at every corner. For the spread of arrivals that a timing model gives
at its `clk` and `pclk` pins, see the table under Timing models.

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

.. list-table:: Port slack, run pass-10, release 1.5, extracted
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - Input setup, functional, SS
     - 107.4 ps
     - from `lkp_valid` into the front end's lookup sequence register
       (`u_front/lookup_sequence[7]`)
   * - Output setup, functional, SS
     - 180.6 ps
     - `scan_out[5]`, from the last flop of chain 5, a row data register
       of bank 5
   * - Output hold, functional, FF
     - 44.3 ps
     - `prdata[26]`
   * - Setup, functional, TT, worst path of the block
     - 179.1 ps
     - from the front end's `init_active` register into an entry register
       of way 3's write buffer (`gen_way[3].u_writes`)
   * - Input hold, functional and shift, FF
     - -5.5 ps, 2 endpoints missed (-2.2 ps at TT)
     - from `scan_in[3]` into the first flop of chain 3, an entry register
       of the move unit's allocator (`u_move/u_alloc`)
   * - Hold of the resets, shift, FF
     - 4.7 ps on `presetn`, 18.9 ps on `rst_n`
     - into the first stage of each reset synchronizer

The output setup and hold, the worst path at TT and the input hold come from
the sign-off's slack check, and the input setup and the resets from an
OpenSTA session on the final database (see What was run). That session gave
the same output figures as the sign-off.

The hold miss on `scan_in[3]` in run `pass-10` assumes an outside path of no
delay, as the SDC's minimum input delay of 0 states. The sign-off reads the
SDC in a session for each corner, while the views' SDC files were written
with SS and FF read together. Timed that way, the same input misses by
6.5 ps at FF, and `scan_in[0]` misses by 5.9 ps into the first flop of
chain 0 (`u_regs/u_core/access_address[2]`). Drive both ports from a register
clocked no earlier than the mean arrival of `core_clk`, or add at least 6.5 ps
of delay on your side of each pin. The ECO stage repairs hold on both resets
as the shift mode times them, and run `pass-10` leaves 4.7 ps on `presetn`.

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
The abstract in `views/` and the final DEF of run `pass-10` hold these
straps.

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
block's few M7 signal wires (2,892 um in run `pass-10`).

The power grid stage leaves out the via stacks from M2 to M5 at 14 points of
the southmost `VSS` rail (y = 0.275 um), between x = 3.1 and 62.5 um, which
is the stretch of the south edge that holds the APB and scan pins on M5
(warning PDN-0195 in run `pass-10`). The rail is still joined to M5 at its
other via stacks, and `check_power_grid` in that stage finds every shape of
both nets connected.

The specification limits static IR drop to 2.5% on each rail, which is
17.5 mV at the 0.7 V of the power and IR analysis. In the chip, the drop of
your grid from its supply to the strap ends and the drop inside the block
add. The block keeps 2.0% (14.0 mV) and leaves 0.5% (3.5 mV) to your grid,
and the sign-off configuration holds the block to its 2.0% as a goal on the
static drop. The split follows the resistance that each level cannot avoid.
Inside the block the current of each net runs up to half the core height,
about 110 um, along M7 at 0.40 ohm a square, while your grid can bring its
supply to the block's south and north edges. The grid is sized for 115 mA a
net (Power grid section of the specification). At that current, 3.5 mV allows
about 30 mohm from your supply to the strap ends of both edges together. For
scale, continuing every strap of the block 10 um beyond its end on M7 at the
same width costs 2.8 mV.

A hand estimate shows why the M7 pitch is so fine. M7 has 0.40 ohm a square
(12.5 ohm/um at its 32 nm minimum width, in the platform's RC settings and
the kit's extraction rules), so a 0.544 um strap has 0.737 ohm/um and
162 ohm over the core's 219.5 um. A strap that carries an even share of a
net's 115 mA, fed at both ends and loaded evenly along its length, drops
I R / 8 at its middle, which is 15 mV (2.2%) with the 151 straps of `VDD`.
At five times the pitch (10.8 um) the same estimate gives 75 mV (10.7%). The
M5 straps in parallel lower both figures, and so do the macros, which sit
against the south and north edges near the feed.

.. list-table:: Power and IR drop inside the block, sign-off power and IR checks
   :header-rows: 1

   * - Figure
     - Value
   * - Workload power, functional mode, TT, 0.7 V
     - 79.6 mW on run `pass-8`'s routed database, not measured on run `pass-10`
   * - Static drop inside the block, fed at the strap ends, `VDD`
     - 1.56% on run `pass-8`'s routed database, not measured on run `pass-10`
   * - Static drop inside the block, fed at the strap ends, `VSS`
     - 1.55% on run `pass-8`'s routed database, not measured on run `pass-10`
   * - Left for your grid, each net
     - 0.5% (3.5 mV)

The power and IR checks of the sign-off were not run on run `pass-10`. The
figures above are those of the sign-off's IR check on the routed database of
run `pass-8` (an earlier RTL of release 1.5, with the supply at the strap
ends), read before its ECO stages. The macros' share rests on their typical-only Liberty and on an
assumed 4 mW a macro, and the activity comes from a simulation without cell
delays, so glitch power is left out. Plan your grid for the 0.5% left to it,
with a margin for the macros, whose real power is not known.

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
block. In the abstract of run `pass-10` the obstruction runs from (0, 0) to
(329.346, 219.803) um, so a strip 0.108 um wide along the east edge and
0.247 um wide along the north edge lies outside it and holds no shape of the
block. The obstruction also covers the signal pins on M4 and M5, so your
router must give a pin priority over an obstruction of the same macro, or it
may find the pins blocked. Reach the west pins on M4 and the south pins on M5
from outside the die edge.

The macro halos lie inside the block and hold no rows and no cells. The block
sets no halo around its own outline, and the margin between core and die
edge is inside the outline. That margin is only 0.108 um at the west and east
edges and 0.27 um at the south and north edges, so the spacing between the
block's rows and a neighbouring block must come from your floorplan.

.. list-table:: Routed wire length by layer, run pass-10, release 1.5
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
     - 228,400
     - 406,481
     - 255,297
     - 122,021
     - 74,924
     - 2,892

The wires are those of the patch stage, which destroyed every signal and
clock wire and routed each net again from its global route, and the lengths
are those that its detailed router reported (1,090,018 um in all). The Vt
swaps after that route keep every wire, and fill adds none. The detailed
router left no violation and no antenna violation. The sign-off's
routing check was not run on run `pass-10`. That check holds
the trunk nets to the default spacing and not to their own rule, so their
double spacing rests on the detailed router. In the final DEF of run
`pass-10` the 13 trunk nets carry the rule `clock_trunk`, whose width there
is 96 nm on M6 and M7. Their wire segments on those two layers are 85 on M6
and 2 on M7.

Scan
----

Every one of the 19,193 flops is a scan flop (SDFH), stitched into eight
chains in the core domain and one in the APB domain, so no chain crosses a
clock. SDFH has only an inverted output, and each flop's scan input takes the
QN of the flop before it, so every step of a chain inverts. A chain of odd
length therefore returns each bit inverted at its `scan_out`, and a chain of
even length returns it unchanged. The chain lengths come from the layout,
because the chains are cut again along the leaf nets of the clock tree, so
you must take the inversion of each chain from the table of the run that you
integrate. The buffers that the reorder stage puts on long shift steps do not
invert. The table gives the chains of run `pass-10` from the chain report of
its reorder stage, and the inversion follows from each length. The scan shift
simulation of the final netlist, which checks each chain's inversion, is one
of the project's own checks in `make signoff`, and it was not run on run
`pass-10`.

.. list-table:: Chains, run pass-10
   :header-rows: 1

   * - Chain
     - Ports
     - Shift clock
     - Flops
     - `scan_out` against `scan_in`
   * - 0
     - `scan_in[0]`, `scan_out[0]`
     - `clk`
     - 2,387
     - inverted
   * - 1
     - `scan_in[1]`, `scan_out[1]`
     - `clk`
     - 2,388
     - unchanged
   * - 2
     - `scan_in[2]`, `scan_out[2]`
     - `clk`
     - 2,387
     - inverted
   * - 3
     - `scan_in[3]`, `scan_out[3]`
     - `clk`
     - 2,388
     - unchanged
   * - 4
     - `scan_in[4]`, `scan_out[4]`
     - `clk`
     - 2,387
     - inverted
   * - 5
     - `scan_in[5]`, `scan_out[5]`
     - `clk`
     - 2,387
     - inverted
   * - 6
     - `scan_in[6]`, `scan_out[6]`
     - `clk`
     - 2,388
     - unchanged
   * - 7
     - `scan_in[7]`, `scan_out[7]`
     - `clk`
     - 2,387
     - inverted
   * - 8
     - `scan_in[8]`, `scan_out[8]`
     - `pclk`
     - 94
     - unchanged

Note that the inversions differ from those of release 1.4, whose chains had
other lengths. To shift, you hold `scan_en` and `test_mode` high and run both
clocks at 10 ns. A load of the longest chain takes 2,388 shift cycles. Each
`scan_in` enters through its own port buffer and each `scan_out` leaves
through one, so you can connect every chain straight to a tester channel or
to your chip's scan network. If you join chains in series, the inversions of
the joined chains add up. Keep chain 8 on a path clocked by `pclk`, because
it shifts on that clock.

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
on the routed and final databases and on the GDS, as one of the project's own
checks in `make signoff`, and it was not run on run `pass-10`.
`make check-faults` checks that the stack check fails on a GDS with an M8
shape and on a database with M8 wires and V7 vias. It was not run on run
`pass-10`.

Open items
----------

Run `pass-10` is not signed off. The timing checks of its sign-off (slack,
clocks, electrical, SDC and constraint coverage) were run on its final
database, and the rest of the sign-off was not. They fail on setup at SS, on the hold of one
scan input at TT and FF, and on the spread of the core port registers'
clock arrivals. The items below concern you, and the project's list of open
items holds each of them. The electrical check passed, so no signal slew
of run `pass-10` exceeds 0.32 ns at SS or FF, and its worst figures were not
kept.

.. list-table:: Open items, run pass-10, release 1.5
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Setup at SS, functional mode
     - -10.7 ps on 6 of 40,953 endpoints (31.3 ps in all), every one a clock
       gate enable: the image-queue slot gates of banks 0 and 1 and the entry
       gates of way 0's write buffer
     - none at the ports, but the block does not yet meet 1.1 GHz at SS
   * - Hold of `scan_in[3]` at TT and FF, both modes
     - -2.2 ps at TT and -5.5 ps at FF, into the first flop of chain 3
       (`u_move/u_alloc/entry_data[777]`)
     - with the SDC's outside path of no delay the port misses hold, so you
       must add delay on your side of the pin (see Port budgets)
   * - Port registers of `core_clk` away from the mean arrival
     - 48.5 ps at SS, 47.2 ps at TT and 47.0 ps at FF against 45.45 ps,
       2 of 422 port registers
     - the split under Port budgets is off by up to 3.0 ps on the ports
       that reach such a register
   * - Walk time
     - a mean walk of 32.1 cycles in the testbench workload on the RTL of
       release 1.5 against 24 cycles (finding R12 of the plan review)
     - none at the ports, and the sustained allocation rate of 0.98 of rated
       still meets its goal of 0.97

The walk time is not judged by a sign-off check. DRC and LVS were not run
on run `pass-10`. The DRC
deck also reports markers in rules that the kit's stock blocks break as well.
The sign-off does not judge them, but your chip DRC will report them unless
it waives the same rules. The deck judges 152 of the die's 759 windows, so a
marker outside those windows would not be found (see What was run).

The patch stage routes the trunk at 96 nm on M6 and M7, three times the
minimum width. The rules M6.W.3 and M7.W.3 forbid an edge across a shape
narrower than 641 nm whose length is an even multiple of the 32 nm minimum
width, so at twice the minimum a short trunk segment would end in such an
edge at both ends. At three times the minimum the edge across a trunk wire
is an odd multiple whatever the segment's length. The final DEF of run
`pass-10` holds 11 trunk segments on M6 shorter than 641 nm (96 to 624 nm
long) and 2 on M7 (320 and 448 nm long), and all of them carry the 96 nm
rule.

Note that 96 nm is not one of the widths that the technology LEF lists for M6
and M7 in its LEF58_WIDTHTABLE property (32, 160, 288, 416 and 544 nm). The
kit's rule deck and the detailed router accept the 96 nm trunk, but a chip DRC
that enforces that table would report the 13 trunk nets.

What was run
------------

Each layout figure in this guide was read from the tool's own output as
listed here, in the run that its table or sentence names. Every figure of run
`pass-10` comes from its build of the RTL at commit `d694f5f`, and the views
in `views/` are byte for byte those of that build. The sign-off's timing
checks (slack, clocks, electrical, SDC and constraint coverage) were run on
its final database ahead of the whole sign-off. The budgets, modes and reset
times are those of the SDC files and the specification.

.. list-table::
   :header-rows: 1

   * - Figures
     - Made by
   * - Cells and flops, outline, utilization, front-end band, macro halo
     - the logs of the floorplan and chain stitching stages, and
       `flow/floorplan.tcl`
   * - Timing through the ECO stages
     - the logs and change summaries of the ECO, Vt swap and patch stages
       (`flow/eco.tcl`, `flow/eco_swap.tcl`, `flow/eco_patch.tcl`)
   * - Pin map and supply pins
     - `scripts/pin_map.py` on the final DEF, with the strap count of each
       net also counted in the abstract in `views/`
   * - Power grid
     - the settings of the power grid stage (`flow/pdn.tcl`), and that
       stage's log for the via stacks left out on the southmost `VSS` rail
   * - Clock tree structure, clock routing layers and clock gates
     - the settings of `flow/cts.tcl` and `flow/route.tcl`, the log of the
       clock tree stage, and a count of the clock gate instances in the
       final database
   * - Trunk rule and trunk segments
     - the settings of `flow/eco_patch.tcl`, and the non-default rule and
       the wires of the 13 trunk nets in the final DEF
   * - Committed views against the build's views
     - a byte comparison of the files (`cmp`)
   * - Timing model figures
     - the Liberty files of `make views` (`flow/views.tcl`)
   * - Change of the timing models since release 1.4
     - an arc-by-arc comparison of the Liberty files of release 1.4 and of
       run `pass-10` at the first index of each table
   * - Mean register arrivals, port register spread, clock pin slew at TT,
       setup and hold of the sign-off
     - the sign-off's clocks and slack checks in both modes at SS, TT and FF
   * - Late flop and macro arrivals at SS and FF
     - an OpenSTA session of each corner on the final database with its
       extracted parasitics and the functional SDC, as `make check-clock`
       loads them
   * - Port slack not given by the sign-off
     - an OpenSTA session on the final database with its extracted
       parasitics at SS and FF and the SDC of each mode
   * - Wire length by layer, router violations
     - the detailed router's report in the patch stage's log
   * - Chain lengths
     - the chain report of the reorder stage
   * - Walk time and allocation rate
     - the project's list of open items (`signoff/pending`)
   * - Seven-metal platform
     - the output lines of `flow/make_platform.py`

The following were not run, or were run in part, on run `pass-10`:

* The whole sign-off, with its DRC, LVS, routing, power and IR checks, and
  the project's own checks (scan shift, four-state, insertion delay,
  floorplan, stack and view).
* `make check-faults` and `make check-views-faults`.
* A timing model at TT and a timing model of the shift mode.
* The late flop and macro arrivals at TT.
* A dynamic IR drop analysis. The IR figures of the sign-off are static, with
  ideal supplies at the block's pins.
* A top-level timing run that reads a model through a wrapper netlist.
* The DRC deck runs on 152 of the die's 759 windows, with the macros as black
  boxes. The kit has no LVS deck, so LVS traces the GDS metal to the cells'
  pins without extracting devices. The kit has no antenna rules.
* The sign-off's routing check holds the trunk nets to the default spacing
  and not to their own rule.
* The equivalence and RTL checks compare the design with `scan_en` and
  `test_mode` at 0 only, and do not compare the scan outputs.
