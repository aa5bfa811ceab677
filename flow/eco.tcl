# Timing ECO on the routed database

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
set ::clock_tree_built 1
load_stage $build_dir/route/routed.odb
set_dont_use [config_value DONT_USE_CELLS]
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir
file delete -force $eco_dir/drc.rpt

# Free scan enable, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Time both resets for hold, as the shift mode does
# In shift mode the tester drives rst_n and presetn against the clocks, with 0 ns of hold budget, and in run
# pass-3 rst_n missed hold into the core reset synchronizer by 34 ps at FF there. The functional constraints drop
# these checks, so the repair below would not see them.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_wire_rc -clock -layer M6

# Use the routing stage's layers, capacity and clock rule
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  utl::error FLW 500 "the routed database has no clock_trunk rule"
}

# Extract the wires and read the parasitics into both corners
proc read_extracted {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Count the lines of a check report that miss their limit
proc count_violations {scene args} {
  utl::teeStringBegin
  report_check_types {*}$args -violators -scenes $scene
  return [regexp -all -line {\(VIOLATED\)\s*$} [utl::teeStringEnd]]
}

# Record setup at the slow corner, hold at the fast one and the electrical misses at both
proc record_figures {stage} {
  global figures
  puts "Timing $stage the ECO, extracted"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  set entry [dict create]
  foreach {name scene check} {setup slow max hold fast min} {
    dict set entry ${name}_wns [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    dict set entry ${name}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    dict set entry ${name}_endpoints [count_violations $scene -${check}_delay -format end]
    if {[dict get $entry ${name}_wns] < 0 && [dict get $entry ${name}_endpoints] == 0} {
      utl::error FLW 501 "$name misses by [dict get $entry ${name}_wns] ps, but its report lists no endpoint"
    }
  }
  foreach scene {slow fast} {
    dict set entry slew_$scene [count_violations $scene -max_slew]
    dict set entry capacitance_$scene [count_violations $scene -max_capacitance]
  }
  if {[sta::max_slew_violation_count] > 0 && [dict get $entry slew_slow] + [dict get $entry slew_fast] == 0} {
    utl::error FLW 502 "[sta::max_slew_violation_count] slew misses, but the reports list none"
  }
  dict set figures $stage $entry
  puts [format "ECO %s: setup %.1f ps (TNS %.1f ps, %d endpoints) at SS, hold %.1f ps (TNS %.1f ps, %d endpoints) at FF,\
    %d and %d slew misses at SS and FF" $stage \
    [dict get $entry setup_wns] [dict get $entry setup_tns] [dict get $entry setup_endpoints] \
    [dict get $entry hold_wns] [dict get $entry hold_tns] [dict get $entry hold_endpoints] \
    [dict get $entry slew_slow] [dict get $entry slew_fast]]
}

# List the pins of every signal net, with the master and place of each cell
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Copy the routed wires aside around the first extraction
# Extraction rewrites every wire in its own order and drops the router's patches, so the copies, with each net's
# ordering flags, go back in place before anything else reads the wires.
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy [$net isWireOrdered] [$net isDisconnected]
  }
}
read_extracted $eco_dir/routed.spef
foreach {net copy ordered disconnected} $copies {
  $copy attach $net
  $net setWireOrdered $ordered
  $net setDisconnected $disconnected
  $net destroyParasitics
}
unset copies
report_elapsed "Extraction of the routed database"
record_figures before

# Note every cell and net before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# Resize each macro clock buffer whose output slew at SS is over 55 ps, one size at a time
# The clock tree stage sizes these buffers for the macro's arrival, and BUFx4 on the macro's 25 fF clock pin gave
# about 65 ps at SS, over the 60 ps clock pin limit. The repairs below leave clock nets alone.
set macro_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach inst [$block getInsts] {
  if {![string match bank_clock_buffer_* [$inst getName]]} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/Y]
  while {1} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set size [lsearch -exact $macro_sizes [[$inst getMaster] getName]]
    if {$slew <= 55.0 || $size < 0 || $size == [llength $macro_sizes] - 1} {
      break
    }
    set bigger [lindex $macro_sizes [expr {$size + 1}]]
    puts [format "Resized %s from %s to %s for %.1f ps of slew at SS" [$inst getName] [[$inst getMaster] getName] $bigger $slew]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  }
}

# Repair slew, capacitance and fanout, then setup at SS and hold at FF, then the design rules again
# A net that the repair changes loses its extracted parasitics, and the repair then sees it without wire load
# (EST-0027) until the second extraction. The 5 ps and 5% margins allow for that. In run pass-3 setup read +5.1 ps
# on that view and -35.5 ps after the full detailed route below and extraction, so setup is repaired to 25 ps. Sizing
# up the loads of a wide net pushed its slew over the limit in that run, so the design rules are repaired once more
# at the end.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 25 -repair_tns 100

# Repair the input paths from the ports to 10 ps more hold slack than the rest
# In run pass-10 the sign-off's extraction read the path from scan_in[3] at -5.5 ps at FF, at least 7.2 ps less than
# the patch stage's own extraction, which left every hold path at +1.7 ps or more. The outside delay is lowered for
# the repair only.
set core_inputs [get_ports {lkp_valid lkp_addr* lkp_op* lkp_module* evt_valid evt_addr* evt_module* rsp_ready binv_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot* scan_in[8]}]
set_input_delay {*}$::core_outside -min -10 $core_inputs
set_input_delay {*}$::apb_outside -min -10 $apb_inputs
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_input_delay {*}$::core_outside -min 0 $core_inputs
set_input_delay {*}$::apb_outside -min 0 $apb_inputs
repair_design -slew_margin 5
global_connect
report_elapsed "Repair"

# Lock every cell that the repair kept, so that legalization moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "Destroyed the wires of [llength $rerouted] changed nets"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
report_elapsed "Global route of the changed nets"

# Check antennas after global route
set antennas [check_antennas -report_file $eco_dir/antenna_global.rpt]
if {$antennas} {
  utl::error FLW 503 "$antennas antenna violations after global route, and the kit has no diode cell"
}

# Route every net again from its guide, if any net changed
# Routing the changed nets among the kept wires stalled at 1,211 violations, three quarters of them between nets
# that the repair had not touched (run pass-3). Every multi-pin net keeps its guide, so every signal wire is destroyed
# and the router starts as the route stage did.
if {[llength $rerouted]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Destroyed the wires of $destroyed more nets"
  detailed_route -output_drc $eco_dir/drc.rpt -output_maze $eco_dir/maze.log -verbose 1
}
report_elapsed "Detailed route"
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]

# Count what the router left
set drc 0
if {[file exists $eco_dir/drc.rpt]} {
  set report [open $eco_dir/drc.rpt]
  set drc [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Detailed route left $drc violations and $antennas antenna violations"
if {$drc || $antennas} {
  save_stage $eco_dir/eco_failed.odb
  utl::error FLW 505 "the ECO route left $drc violations and $antennas antenna violations, listed in $eco_dir"
}

# Write the database before extraction rewrites the wires
report_design_area
save_stage $eco_dir/eco.odb

# Extract and report after
read_extracted $eco_dir/eco.spef
record_figures after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Summarize the changes
set added [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict incr added $master
  } elseif {[dict get $masters $name] ne $master} {
    dict incr resized "[dict get $masters $name] -> $master"
  }
  dict unset masters $name
}
set removed [dict create]
dict for {name master} $masters {
  dict incr removed $master
}
set summary [open $eco_dir/eco_changes.txt w]
puts $summary "# Written by flow/eco.tcl from [file tail $build_dir]/route/routed.odb"
foreach {title counts} [list "Cells added" $added "Cells resized" $resized "Cells removed" $removed] {
  puts $summary "\n$title: [tcl::mathop::+ 0 {*}[dict values $counts]]"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $summary [format "  %-48s %6d" $master $count]
  }
}
puts $summary "\nNets changed: [llength $rerouted][expr {[llength $rerouted] ? {, and every net routed again} : {}}]"
puts $summary "\n[format {%-36s %10s %10s} Figure Before After]"
foreach {key title} {setup_wns "Setup WNS at SS (ps)" setup_tns "Setup TNS at SS (ps)"
    setup_endpoints "Setup endpoints missed at SS" hold_wns "Hold WNS at FF (ps)" hold_tns "Hold TNS at FF (ps)"
    hold_endpoints "Hold endpoints missed at FF" slew_slow "Slew misses at SS" slew_fast "Slew misses at FF"
    capacitance_slow "Capacitance misses at SS" capacitance_fast "Capacitance misses at FF"} {
  set values {}
  foreach stage {before after} {
    set value [dict get $figures $stage $key]
    lappend values [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  }
  puts $summary [format {%-36s %10s %10s} $title {*}$values]
}
puts $summary "\nDetailed route violations: $drc, antenna violations: $antennas"
close $summary
report_elapsed "Wrote $eco_dir/eco_changes.txt:"
