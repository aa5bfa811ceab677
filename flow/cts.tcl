# Clock tree

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
load_stage $build_dir/scan/stitched.odb
set_dont_use [config_value DONT_USE_CELLS]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires and routing layers
# Every clock net above the leaf buffers is routed on M5 to M7, its horizontal runs on M6, so the estimate takes M6
# at 12 ohm/um in place of the platform's 51 ohm/um. The trunk's double width halves that again on M6 and M7.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M5-M7

# Driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Input port of a clock net, through buffers and clock gates
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Take the bank macros off their clock net
# Each macro gets its own buffer on the register tree once that is built, at the point that puts it the chosen
# lead ahead of the flops.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [clock_port $net] ne "clk"} {
      utl::error FLW 300 "macro [$inst getName] is not clocked from clk"
    }
    $pin disconnect
    dict set macro_pins $pin [$net getName]
  }
}
puts "Took [dict size $macro_pins] macro clock pins off their clock nets"

# Swap every clock gate for the SLVT gate of eight times the drive
# Each gate and each of its copies below drives a leaf cluster of flops, as a leaf buffer does.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Swapped $gates clock gates to [$gate_master getName]"

# Regions of the clock tree, from the bank macros
# Flops lie in the front-end band west of way 0, in the two bank channels, and in the gap between the south and
# north banks of ways 1 and 2. The band and the channels get a tap at the middle of each quarter or half of the
# core's height, and the gap one tap at its centre.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set south_top 0.0
set north_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  set way [expr {$bank / 2}]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set column_left($way) [expr {[info exists column_left($way)] ? min($column_left($way), $left) : $left}]
  set column_right($way) [expr {[info exists column_right($way)] ? max($column_right($way), $right) : $right}]
  if {$bank % 2} {
    set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
  } else {
    set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
  }
}
if {[lsort [array names column_left]] ne {0 1 2 3}} {
  utl::error FLW 302 "expected bank macros in ways 0 to 3, found [lsort [array names column_left]]"
}
set y_middle [expr {($south_top + $north_bottom) / 2}]
set y_south [expr {$core_bottom + ($core_top - $core_bottom) / 4}]
set y_north [expr {$core_bottom + 3 * ($core_top - $core_bottom) / 4}]
set x_front_west [expr {$core_left + ($column_left(0) - $core_left) / 4}]
set x_front_east [expr {$core_left + 3 * ($column_left(0) - $core_left) / 4}]
set x_front [expr {($x_front_west + $x_front_east) / 2}]
set x_channel01 [expr {($column_right(0) + $column_left(1)) / 2}]
set x_channel23 [expr {($column_right(2) + $column_left(3)) / 2}]
set x_gap [expr {($column_left(1) + $column_right(2)) / 2}]

# Trunk topology, level by level: node, parent, position
# Every tap is three buffers below the port. The branch point sits where the wire to the front-end taps and the
# wire to the way 3 channel taps are equally long, about 180 um each. The front node drives the four front-end taps
# and the east node, in the ways 1 and 2 gap, the channel taps and the gap tap.
set x_branch [expr {($x_channel23 + $x_front_west) / 2}]
set trunk_levels [list \
  [list branch root $x_branch $y_middle] \
  [list front branch $x_front $y_middle east branch $x_gap $y_middle] \
  [list tap_front_sw front $x_front_west $y_south tap_front_nw front $x_front_west $y_north \
    tap_front_se front $x_front_east $y_south tap_front_ne front $x_front_east $y_north \
    tap_channel01_s east $x_channel01 $y_south tap_channel01_n east $x_channel01 $y_north \
    tap_gap east $x_gap $y_middle \
    tap_channel23_s east $x_channel23 $y_south tap_channel23_n east $x_channel23 $y_north]]
set taps {}
foreach {node parent x y} [lindex $trunk_levels end] {
  dict set taps $node [list $x $y]
}

# Place a clock buffer, with a new net on its output
proc add_clock_buffer {name master x y input} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Points along a run from one node to the next, horizontal first, at equal steps
proc run_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
  }
  return $points
}

# Root buffer at the clock port, then every trunk level with its repeaters
# Each level's runs get the repeater count of its longest run, so that every path from the root to a tap passes
# the same number of buffers. On double-width M6 and M7 a BUFx16f stage is fastest at about 200 um of wire, so no
# run of this floorplan needs a repeater; the pitch is kept for a longer outline.
set trunk_master BUFx16f_ASAP7_75t_SL
set cluster_master BUFx16f_ASAP7_75t_SL
set repeater_pitch 200.0
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set node_net(root) [add_clock_buffer clock_trunk_root $trunk_master [expr {$core_left + 1.0}] $port_y $port_net]
set node_at(root) [list [expr {$core_left + 1.0}] $port_y]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $node_net(root)
}
set trunk_buffers 1
foreach level $trunk_levels {
  set longest 0.0
  foreach {node parent x y} $level {
    lassign $node_at($parent) px py
    set longest [expr {max($longest, abs($x - $px) + abs($y - $py))}]
  }
  set repeaters [expr {max(0, int(ceil($longest / $repeater_pitch)) - 1)}]
  foreach {node parent x y} $level {
    set net $node_net($parent)
    set index 0
    foreach point [run_points $node_at($parent) [list $x $y] $repeaters] {
      set net [add_clock_buffer clock_trunk_${node}_[incr index] $trunk_master {*}$point $net]
      incr trunk_buffers
    }
    set node_net($node) [add_clock_buffer clock_trunk_$node $trunk_master $x $y $net]
    set node_at($node) [list $x $y]
    incr trunk_buffers
  }
  puts [format "Trunk level to %s: longest run %.1f um, %d repeaters a run" [lindex $level 0] $longest $repeaters]
}

puts "Placed $trunk_buffers trunk buffers"

# Root buffer at the APB clock port
# The register block's clock gates and free-running flops then hang on one tap of their own, below which the APB
# tree gets the same cluster, gate and leaf stages as a core tap.
set apb_port [$block findBTerm pclk]
set apb_net [$apb_port getNet]
set apb_box [$apb_port getBBox]
set apb_loads {}
foreach iterm [$apb_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend apb_loads $iterm
  }
}
set node_net(tap_apb) [add_clock_buffer clock_apb_root $trunk_master \
  [expr {([$apb_box xMin] + [$apb_box xMax]) / 2.0 / $dbu}] [expr {$core_bottom + 1.0}] $apb_net]
foreach iterm $apb_loads {
  $iterm disconnect
  $iterm connect $node_net(tap_apb)
}
puts "Placed the APB clock root buffer for [llength $apb_loads] loads"

# Nearest tap to a point
proc nearest_tap {x y} {
  global taps
  set best ""
  foreach {name at} $taps {
    lassign $at tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $nearest} {
      set best $name
      set nearest $distance
    }
  }
  return $best
}
proc pin_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the sinks of both root nets by tap, and collect the clock gates
set free_sinks {}
set gates {}
foreach root {root tap_apb} {
  foreach iterm [$node_net($root) getITerms] {
    if {![$iterm isInputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list $inst $root]
    } elseif {$root eq "root"} {
      dict lappend free_sinks [nearest_tap {*}[pin_location $iterm]] $iterm
    } else {
      dict lappend free_sinks tap_apb $iterm
    }
  }
}
puts "Root nets: [llength $gates] clock gates, [tcl::mathop::+ 0 {*}[lmap {tap sinks} $free_sinks {llength $sinks}]] free-running sinks"

# Split each clock gate by tap, and put each gate or clone at the centre of its sinks
# A gate whose sinks span taps gets a clone, with the same enable, for each further tap that holds any of them, so
# that every local tree starts at one tap. In run pass-3 a gate kept eight flops of another tap's region, 130 um
# away, and their leaf buffer set the insertion delay at 400 ps. The clone keeps the gate's module.
set local_nets {}
set clones 0
foreach gate_entry $gates {
  lassign $gate_entry gate root
  set gated [[$gate findITerm GCLK] getNet]
  set by_tap {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$root eq "root"} {
      dict lappend by_tap [nearest_tap {*}[pin_location $iterm]] $iterm
    } else {
      dict lappend by_tap tap_apb $iterm
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tap sinks} $by_tap {list $tap [llength $sinks]}]]
  set first 1
  foreach entry $order {
    set tap [lindex $entry 0]
    set sinks [dict get $by_tap $tap]
    if {$first} {
      set inst $gate
      set net $gated
      set first 0
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[string range $tap 4 end] 0 [$gate getModule]]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_[string range $tap 4 end]]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $sinks] * $dbu)}] [expr {round($sum_y / [llength $sinks] * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $node_net($tap)
    lappend local_nets [$net getName]
  }
}
puts "Cloned $clones clock gates whose sinks span taps, [llength $local_nets] gated local trees"

# Drive each tap's free-running flops through buffers of their own, in groups of at most a large gate's size
# A group buffer stands where a clock gate would, so that free-running and gated flops are the same number of
# stages below their tap. Groups are cut from the sinks sorted by height, which gives bands across the region.
set group_size 64
set group_master BUFx12f_ASAP7_75t_SL
set groups 0
foreach {tap sinks} $free_sinks {
  set sorted [lsort -real -index 0 [lmap iterm $sinks {list [lindex [pin_location $iterm] 1] $iterm}]]
  set count [expr {int(ceil(double([llength $sorted]) / $group_size))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * [llength $sorted] / $count}] [expr {($group + 1) * [llength $sorted] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [pin_location [lindex $member 1]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set net [add_clock_buffer clock_free_[string range $tap 4 end]_$group $group_master \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $node_net($tap)]
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
    }
    lappend local_nets [$net getName]
    incr groups
  }
}
puts "Drove the free-running flops through $groups group buffers"

# Drive each tap's clock gates and group buffers through a last stage of buffers, at most 8 loads each
# In a trial the tree builder's tree below a tap, a root buffer and two levels, took about 85 ps; this stage takes 40.
set cluster_size 8
set clusters 0
foreach tap [concat [dict keys $taps] tap_apb] {
  set loads {}
  foreach iterm [$node_net($tap) getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [pin_location $iterm] 1] $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set count [expr {int(ceil(double([llength $loads]) / $cluster_size))}]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set members [lrange $loads [expr {$cluster * [llength $loads] / $count}] [expr {($cluster + 1) * [llength $loads] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [pin_location [lindex $member 1]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set net [add_clock_buffer clock_[string range $tap 4 end]_$cluster $cluster_master \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $node_net($tap)]
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr clusters
  }
}
puts "Drove the clock gates and group buffers from $clusters tap buffers"
estimate_parasitics -placement

# Local trees: one level of leaf buffers below every group buffer, and one clock gate for every leaf of a gate
# The sinks of each local net are cut into clusters of about 16 around k-means centres. Below a group buffer each
# cluster gets a leaf buffer at its centre, also where the buffer drives fewer flops, so that every flop is the
# same number of stages below the port. The tree builder would add a root buffer and up to two levels below each
# gate, which took up to 110 ps below the gate in a trial.
# A sparse net gets a leaf for every 40 um of its sinks' half-perimeter as well. In run pass-8 two gate clones with
# 15 and 16 flops spread over about 110 um each had one leaf, which gave 94 ps and 81 ps of slew at SS.
# A clock gate is copied to the centre of each of its clusters and drives the flops there itself, and buffers at
# the centres of the copies drive them. A gate above its leaf buffers took its clock about 130 ps ahead of its flops in run
# pass-10, and its enable, launched from flops of that late clock, missed setup by up to 10.7 ps at SS. A gate at the
# leaf is only its own delay ahead of its flops.
set leaf_size 16
set leaf_span 40.0
set leaves 0
set gate_feeds 0
set gate_leaves 0
set feed_size 8
foreach name $local_nets {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_location $iterm] $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set sinks [lsort -real -index 1 $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(int(ceil(double([llength $sinks]) / $leaf_size)), int(ceil($span / $leaf_span)))}]
  set count [expr {min($count, [llength $sinks])}]
  set centres {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set members [lrange $sinks [expr {$cluster * [llength $sinks] / $count}] [expr {($cluster + 1) * [llength $sinks] / $count - 1}]]
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set assigned {}
    foreach sink $sinks {
      lassign $sink x y
      set best 0
      set nearest ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      dict lappend assigned $best $sink
    }
    set centres {}
    dict for {index members} $assigned {
      lappend centres [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set clock_input [[$driver findITerm CLK] getNet]
    [$driver findITerm CLK] disconnect
    set copies {}
    set index 0
    dict for {cluster members} $assigned {
      lassign [lindex $centres $index] x y
      if {$index == 0} {
        set gate $driver
      } else {
        set gate [odb::dbInst_create $block [$driver getMaster] [$driver getName]_leaf$index 0 [$driver getModule]]
        foreach pin {ENA SE} {
          [$gate findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block ${name}_leaf$index]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $gated
        }
        incr gate_leaves
      }
      $gate setLocation [expr {round($x * $dbu) - [[$gate getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
      lappend copies [list $y $x $gate]
      incr index
    }

    # Feed the copies in bands of at most 8 by height, each band from a buffer at its centre
    # In the first build of run pass-11 one BUFx12f fed the 16 copies of a bank's row register gate, 116 fF, with
    # 123 ps of slew at their clock pins, and those flops were the latest of the tree.
    set copies [lsort -real -index 0 $copies]
    set bands [expr {int(ceil([llength $copies] / double($feed_size)))}]
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $copies [expr {$band * [llength $copies] / $bands}] [expr {($band + 1) * [llength $copies] / $bands - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
      set feed [add_clock_buffer clock_gate_$gate_feeds BUFx12f_ASAP7_75t_SL $x $y $clock_input]
      foreach member $members {
        [[lindex $member 2] findITerm CLK] connect $feed
      }
      incr gate_feeds
    }
    continue
  }
  set index 0
  dict for {cluster members} $assigned {
    lassign [lindex $centres $index] x y
    set master [expr {[llength $members] > 20 ? "BUFx12f_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
    set leaf [add_clock_buffer clock_leaf_$leaves $master $x $y $net]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaves
    incr index
  }
}
puts "Drove the free-running flops through $leaves leaf buffers"
puts "Added $gate_leaves copies of clock gates at their leaves, fed through $gate_feeds buffers"

# Time the built tree
set ::clock_tree_built 1
read_constraints $project_root/constraints/sf_slice_func.sdc
set_dont_use [config_value DONT_USE_CELLS]
estimate_parasitics -placement

# Leave the shift paths out of this stage's repairs
# SDFH times SI against the clock whatever scan_en holds. The chains are reordered along the built tree after this
# stage, so the present shift paths go away, and the new ones get their own hold repair then.
set_false_path -hold -to [get_pins -hierarchical */SI]

# Mean arrival of the core clock at its flops, at the slow corner
proc mean_flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match SDFH* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set flop_arrival [mean_flop_arrival]
puts [format "Mean flop clock arrival %.1f ps" $flop_arrival]

# Nets from a tree net up through buffers to a given net, or nothing if a gate or another net is on the way
# Inverters of the trunk are passed, and only nets of the same polarity as the start are kept.
proc tree_path {net root} {
  set path {}
  set inverted 0
  while {1} {
    if {!$inverted} {
      lappend path $net
    }
    if {$net eq $root} {
      return $path
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return {}
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each macro on the register tree through its own buffer
# The buffer sits at the macro's clock pin. Its input goes to a tree net on the way up from the nearest leaf buffer
# to the root, and that net and the buffer's size are chosen to bring the macro closest to 30 ps ahead of the mean
# flop arrival. The lead gives the macros' 50 ps input hold time room at the fast corner, and stages G and X have
# the setup time to spare. The net is chosen with BUFx8, then the size; each trial is timed on fresh parasitics,
# because a moved or resized buffer leaves its nets without them. BUFx2 and BUFx4 are left out: on the macro's 25 fF
# clock pin they gave 160 ps and 65 ps of slew at the slow corner, against 60 ps.
set lead 30.0
set target [expr {$flop_arrival - $lead}]
set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_buffers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaf_buffers [$driver getName] $driver
  }
}
puts "Found [dict size $leaf_buffers] leaf clock buffers"

set macros {}
set index 0
dict for {pin root_name} $macro_pins {
  set macro [$pin getInst]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 301 "clock net $root_name of macro [$macro getName] is gone after the tree"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest leaf buffer below the macro's own clock net
  set candidates {}
  set nearest 0
  dict for {name buffer} $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[llength $candidates] && $distance >= $nearest} {
      continue
    }
    set path [tree_path [[$buffer findITerm A] getNet] $root]
    if {[llength $path]} {
      set candidates $path
      set nearest $distance
    }
  }
  if {![llength $candidates]} {
    set candidates [list $root]
  }

  # Macro buffer just outside the macro's halo, on the side of its clock pin
  set macro_box [$macro getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] bank_clock_buffer_$index]
  $buffer setLocation [expr {$pin_x + $side * round(3.0 * $dbu) - ($side < 0 ? [[$buffer getMaster] getWidth] : 0)}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block bank_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  dict set macros $macro [dict create buffer $buffer candidates $candidates best {} level 0]
  incr index
}
global_connect

# Step every macro buffer up the tree together, with parasitics estimated at each step
for {set level 0} {1} {incr level} {
  dict for {macro entry} $macros {
    set candidates [dict get $entry candidates]
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    $input connect [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
  }
  estimate_parasitics -placement
  set higher 0
  dict for {macro entry} $macros {
    set net [[[dict get $entry buffer] findITerm A] getNet]
    set arrival [get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise]
    puts [format "  step %d: %s on %s at %.1f ps" $level [$macro getName] [$net getName] $arrival]
    set best [dict get $entry best]
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      dict set entry best [list $net $arrival]
      dict set entry level [expr {min($level, [llength [dict get $entry candidates]] - 1)}]
    }
    if {$arrival > $target && $level < [llength [dict get $entry candidates]] - 1} {
      incr higher
    }
    dict set macros $macro $entry
  }
  if {!$higher} {
    break
  }
}

# Keep each macro's best net, then try each buffer size there
dict for {macro entry} $macros {
  set input [[dict get $entry buffer] findITerm A]
  $input disconnect
  $input connect [lindex [dict get $entry best] 0]
  dict set macros $macro best [list BUFx8_ASAP7_75t_L [lindex [dict get $entry best] 1]]
}
foreach size $sizes {
  dict for {macro entry} $macros {
    [dict get $entry buffer] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  dict for {macro entry} $macros {
    set arrival [get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise]
    puts [format "  %s: %s through %s at %.1f ps" $size [$macro getName] $size $arrival]
    if {abs($arrival - $target) < abs([lindex [dict get $entry best] 1] - $target)} {
      dict set macros $macro best [list $size $arrival]
    }
  }
}

# Keep each macro's best size, then move any macro still more than 15 ps off the target one step at a time
# Macros share the upper tree nets, so their arrivals shift once all of them are in place. Each macro ends on the
# step that came nearest the target.
dict for {macro entry} $macros {
  [dict get $entry buffer] swapMaster [[ord::get_db] findMaster [lindex [dict get $entry best] 0]]
  dict set macros $macro seen {}
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {macro entry} $macros {
    set error [expr {[get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise] - $target}]
    set level [dict get $entry level]
    dict set macros $macro seen $level $error
    if {$round == 3} {
      continue
    }
    if {$error > 15 && $level < [llength [dict get $entry candidates]] - 1} {
      incr level
    } elseif {$error < -15 && $level > 0} {
      incr level -1
    } else {
      continue
    }
    if {[dict exists $entry seen $level]} {
      continue
    }
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $entry candidates] $level]
    dict set macros $macro level $level
    incr moved
  }
  if {!$moved} {
    break
  }
  puts "Moved $moved macro buffers one step"
  estimate_parasitics -placement
}
set moved 0
dict for {macro entry} $macros {
  set nearest [lindex [lsort -real -index 1 [lmap {level error} [dict get $entry seen] {list $level [expr {abs($error)}]}]] 0 0]
  if {$nearest != [dict get $entry level]} {
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $entry candidates] $nearest]
    incr moved
  }
}
if {$moved} {
  puts "Moved $moved macro buffers back to their nearest step"
  estimate_parasitics -placement
}
dict for {macro entry} $macros {
  set buffer [dict get $entry buffer]
  set arrival [get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise]
  puts [format "Macro %s on %s through %s at %.1f ps, %.1f ps ahead of the mean flop" [$macro getName] \
    [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] $arrival [expr {$flop_arrival - $arrival}]]
}

# Legalize the tree
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
puts "After the clock tree"
report_clock_skew

# Report each clock's arrival and slew at its register clock pins
foreach clock {core_clk apb_clk} {
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts [format "Clock %s at %d register clock pins: arrival %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" \
    $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $slew]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at both corners, and count the buffers that hold repair adds
repair_timing -setup -setup_margin 0 -repair_tns 100
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set hold_buffers [tcl::mathop::+ 0 {*}[dict values $added]]
puts "Hold repair added $hold_buffers cells: [lsort -stride 2 -index 1 -integer -decreasing $added]"

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "After timing repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area

save_stage $build_dir/cts/cts.odb
