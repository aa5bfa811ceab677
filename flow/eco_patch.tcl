# Patch ECO on the swapped database

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
set ::clock_tree_built 1
load_stage $build_dir/swap/swapped.odb
set block [ord::get_db_block]
set db [ord::get_db]
set patch_dir $build_dir/patch
file mkdir $patch_dir
file delete -force $patch_dir/drc.rpt

# Time as the ECO stage does
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the ECO stage's parasitics, which the Vt swaps left valid
read_spef -corner slow $build_dir/eco/eco.spef
read_spef -corner fast $build_dir/eco/eco.spef

# Count the lines of a check report that miss their limit
proc count_violations {scene args} {
  utl::teeStringBegin
  report_check_types {*}$args -violators -scenes $scene
  return [regexp -all -line {\(VIOLATED\)\s*$} [utl::teeStringEnd]]
}

# Record setup at the slow corner, hold at the fast one and the slew misses at both
proc record_figures {stage} {
  global figures
  puts "Timing $stage the patch, extracted"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set entry [dict create]
  foreach {name scene check} {setup slow max hold fast min} {
    dict set entry ${name}_wns [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    dict set entry ${name}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    dict set entry ${name}_endpoints [count_violations $scene -${check}_delay -format end]
    if {[dict get $entry ${name}_wns] < 0 && [dict get $entry ${name}_endpoints] == 0} {
      utl::error FLW 801 "$name misses by [dict get $entry ${name}_wns] ps, but its report lists no endpoint"
    }
  }
  foreach scene {slow fast} {
    dict set entry slew_$scene [count_violations $scene -max_slew]
  }
  dict set figures $stage $entry
  puts [format "Patch %s: setup %.1f ps (TNS %.1f ps, %d endpoints) at SS, hold %.1f ps (%d endpoints) at FF,\
    %d and %d slew misses at SS and FF" $stage [dict get $entry setup_wns] [dict get $entry setup_tns] \
    [dict get $entry setup_endpoints] [dict get $entry hold_wns] [dict get $entry hold_endpoints] \
    [dict get $entry slew_slow] [dict get $entry slew_fast]]
}
record_figures before
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {input_pins slew cap fanout}

# Note the nets whose wires the patch must route again
# The global router tracks the nets that the edits below touch from here on.
global_route -start_incremental
set changed {}

# Split the far loads off the slowest wire of each path that misses setup
# Placement can buffer a net from one end and reach its far loads through one long wire whose slew no Vt swap
# mends (run pass-4: 208 ps at a far pin of bank 5's queue override; run pass-7: 159 ps in way 0's write buffer).
# On each endpoint that misses setup at SS, the input pin with the largest wire delay names the net, and a new
# buffer at the centroid of the loads nearer that pin than the net's driver takes them from the same net.
set split_wire_ps 20
set split_loads 8
set split_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set pins [[$path_end path] pins]
  set worst_wire 0
  set worst_load ""
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set load [lindex $pins $index]
    set driver [lindex $pins [expr {$index + 1}]]
    if {[get_property $load clocks] ne "" || [get_property $load direction] ne "input"
        || [get_property $driver direction] ne "output"} {
      continue
    }
    set wire [expr {max([get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise],
      [get_property $load arrival_max_fall] - [get_property $driver arrival_max_fall])}]
    if {$wire > $worst_wire} {
      set worst_wire $wire
      set worst_load $load
    }
  }
  if {$worst_load eq "" || $worst_wire < $split_wire_ps} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $worst_load]]
  if {[dict exists $split_nets $net]} {
    continue
  }
  dict set split_nets $net [list [get_full_name [get_cells -of_objects $worst_load]] $worst_wire wire]
}

# Split the far loads off each net that misses the slew limit at SS in the same way
# In run pass-10 one net of bank 2's image queue kept 352 ps at its far loads after the ECO stage's route, since that
# stage repairs the design rules before the route, on the old wires. The pin with the worst slew names the net.
utl::teeStringBegin
report_check_types -max_slew -violators -scenes slow
set slew_report [utl::teeStringEnd]
foreach {line pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)\s*$} $slew_report] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 813 "the slew report names $pin_name, which the timer does not find"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $split_nets $net]} {
    continue
  }
  regsub {/[^/]+$} $pin_name {} load_name
  dict set split_nets $net [list $load_name $slew slew]
}

set split_buffers {}
foreach {name entry} $split_nets {
  lassign $entry load_name wire kind
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  set critical [$block findInst [string map {[ \\[ ] \\]} $load_name]]
  if {[$net getFirstOutput] eq "NULL"} {
    puts "Kept [$net getName]: a port drives it"
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $split_loads} {
    puts "Kept [$net getName]: [llength $loads] loads, fewer than $split_loads"
    continue
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set to_critical [expr {abs([$box xMin] - [[$critical getBBox] xMin]) + abs([$box yMin] - [[$critical getBBox] yMin])}]
    set to_driver [expr {abs([$box xMin] - [[$driver getBBox] xMin]) + abs([$box yMin] - [[$driver getBBox] yMin])}]
    if {$to_critical < $to_driver} {
      lappend far $iterm
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
  }
  if {[llength $far] < 2} {
    puts "Kept [$net getName]: [llength $far] load nearer [$critical getName] than the driver"
    continue
  }
  set buffer_name patch_split_buffer_[llength $split_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] $buffer_name]
  set far_net [odb::dbNet_create $block patch_split_net_[llength $split_buffers]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  lappend split_buffers $buffer
  lappend changed [$net getName] [$far_net getName]
  puts [format "Moved %d of %d loads of %s (%.1f ps of %s at %s) to %s behind %s" [llength $far] [llength $loads] \
    [$net getName] $wire $kind $load_name [$far_net getName] $buffer_name]
}
puts "Added [llength $split_buffers] buffers on the slowest wires of the failing paths"

# Keep router vias 23 nm from the V1 cuts inside the clock gates
# The kit's LEF gives V1 a spacing of 18 nm, but its rule deck wants 23 nm corner to corner between two V1 cuts
# with M2 end caps (V1.S.2). In run pass-4 the router dropped a V1 on the M1 of an ICG's CLK pin 10 nm across and
# 18 nm up from the pin's own cut. An obstruction 5 nm larger on every side of each cut in the gate makes the
# router's 18 nm mean 23 nm from the cut.
set v1 [[$db getTech] findLayer V1]
set keepouts 0
set gate_masters {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_masters [$inst getMaster]
  }
}
foreach master [lsort -unique $gate_masters] {
  set cuts {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $v1} {
      lappend cuts $box
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $v1} {
          lappend cuts $box
        }
      }
    }
  }
  foreach box $cuts {
    odb::dbBox_create $master $v1 [expr {[$box xMin] - 5}] [expr {[$box yMin] - 5}] [expr {[$box xMax] + 5}] \
      [expr {[$box yMax] + 5}]
    incr keepouts
  }
}
puts "Added $keepouts V1 keep-outs to [llength [lsort -unique $gate_masters]] clock gate masters"

# Legalize the new buffers, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $split_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets globally
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $patch_dir/congestion.rpt
set antennas [check_antennas -report_file $patch_dir/antenna_global.rpt]
if {$antennas} {
  utl::error FLW 804 "$antennas antenna violations after global route, and the kit has no diode cell"
}

# Widen the trunk rule to three times the minimum width
# At 64 nm, twice the minimum, a trunk segment shorter than 641 nm ends in an edge that M6.W.3 and M7.W.3 forbid
# (an even multiple of the minimum width across a narrow shape). The final DEF of run pass-5 held five such segments.
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M6 M7} {
  set layer_rule [$trunk_rule getLayerRule [[$db getTech] findLayer $name]]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 811 "the trunk rule has no width on $name"
  }
  $layer_rule setWidth 96
}

# Route every net again from its guide
# In run pass-5 a route among the kept wires stalled at 37 markers, 11 of them vias at the new keep-outs that the
# router did not move. With every wire destroyed the router starts as the routing stage did, and the ECO stage's
# route of this kind converged.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Destroyed the wires of $destroyed nets"
detailed_route -output_drc $patch_dir/drc.rpt -output_maze $patch_dir/maze.log -verbose 1
report_elapsed "Detailed route"
set antennas [check_antennas -report_file $patch_dir/antenna.rpt]

# Stop on a net with pins and no wire
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 805 "net [$net getName] has no wire after the patch"
  }
}

# Count what the router left
set drc 0
if {[file exists $patch_dir/drc.rpt]} {
  set report [open $patch_dir/drc.rpt]
  set drc [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Detailed route left $drc violations and $antennas antenna violations"
if {$drc || $antennas} {
  save_stage $patch_dir/patch_failed.odb
  utl::error FLW 806 "the patch route left $drc violations and $antennas antenna violations, listed in $patch_dir"
}

# Write the database before extraction rewrites the wires
report_design_area
save_stage $patch_dir/patched.odb

# Copy every wire aside, with each net's ordering flags
proc copy_wires {} {
  set copies {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create [ord::get_db_block]]
      $copy append $wire
      lappend copies $net $copy [$net isWireOrdered] [$net isDisconnected]
    }
  }
  return $copies
}

# Put the copied wires back in place of what extraction or the global router left
proc restore_wires {copies} {
  foreach {net copy ordered disconnected} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
    $net setWireOrdered $ordered
    $net setDisconnected $disconnected
    $net destroyParasitics
  }
}

# Extract and report after the route
set copies [copy_wires]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $patch_dir/patched.spef
read_spef -corner slow $patch_dir/patched.spef
read_spef -corner fast $patch_dir/patched.spef
restore_wires $copies
unset copies
record_figures routed

# Swap cells on setup paths under the margin to a faster Vt, as the swap stage does
# A full route moves every wire, so endpoints that the swap stage had closed can come within a picosecond of the
# limit or miss it again. A swap keeps the cell's layout and pins, so the wires and the extraction stay valid.
set swaps 0
set setup_margin 5
if {[dict get $figures routed setup_wns] < $setup_margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set copies [copy_wires]
  set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*"]
  set_dont_touch $hold_buffers
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  global_route -end_incremental
  unset_dont_touch $hold_buffers
  restore_wires $copies
  unset copies
  if {[llength [$block getInsts]] != [dict size $masters]} {
    utl::error FLW 810 "the Vt swaps added or removed cells"
  }
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      regsub {_ASAP7_75t_[A-Z]+$} $old {} old_cell
      regsub {_ASAP7_75t_[A-Z]+$} $new {} new_cell
      if {$old_cell ne $new_cell} {
        utl::error FLW 809 "[$inst getName] went from $old to $new, which is not a Vt swap"
      }
      incr swaps
    }
  }
  save_stage $patch_dir/patched.odb
}
puts "Swapped $swaps cells to a faster Vt"
record_figures after
if {[dict get $figures after hold_wns] < 0 && [dict get $figures routed hold_wns] >= 0} {
  utl::error FLW 812 "the Vt swaps made hold miss at FF ([dict get $figures after hold_wns] ps)"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
foreach buffer $split_buffers {
  report_checks -path_delay max -through [get_pins [$buffer getName]/Y] -fields {input_pins slew cap fanout}
}

# Summarize the patch
set summary [open $patch_dir/patch_changes.txt w]
puts $summary "# Written by flow/eco_patch.tcl from [file tail $build_dir]/swap/swapped.odb"
puts $summary "\nBuffers added on the slowest wire of a failing path or a net over the slew limit: [llength $split_buffers]"
foreach {name entry} $split_nets {
  puts $summary [format "  %s, %.1f ps of %s at %s" $name [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts $summary "V1 keep-outs added to the clock gates: $keepouts"
puts $summary "Nets routed again: every net"
puts $summary "Cells swapped to a faster Vt after the route: $swaps"
puts $summary "\n[format {%-28s %10s %10s %10s} Figure Before Routed After]"
foreach {key title} {setup_wns "Setup WNS at SS (ps)" setup_tns "Setup TNS at SS (ps)"
    setup_endpoints "Setup endpoints missed at SS" hold_wns "Hold WNS at FF (ps)"
    hold_endpoints "Hold endpoints missed at FF" slew_slow "Slew misses at SS" slew_fast "Slew misses at FF"} {
  set values {}
  foreach stage {before routed after} {
    set value [dict get $figures $stage $key]
    lappend values [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  }
  puts $summary [format {%-28s %10s %10s %10s} $title {*}$values]
}
puts $summary "\nDetailed route violations: $drc, antenna violations: $antennas"
close $summary
report_elapsed "Wrote $patch_dir/patch_changes.txt:"
