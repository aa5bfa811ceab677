# Setup ECO by Vt swaps

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
set ::clock_tree_built 1
load_stage $build_dir/eco/eco.odb
set_dont_use [config_value DONT_USE_CELLS]
set block [ord::get_db_block]
set swap_dir $build_dir/swap
file mkdir $swap_dir

# Free scan enable, as in the ECO stage
unset_case_analysis [get_ports scan_en]

# Read the ECO stage's parasitics
# A cell of another Vt has the same layout, so no wire changes and the extraction stays valid.
read_spef -corner slow $build_dir/eco/eco.spef
read_spef -corner fast $build_dir/eco/eco.spef

# Record the slack at both corners
proc slack_figures {} {
  return [list [sta::worst_slack_scene slow max] [sta::total_negative_slack_scene_cmd slow max] \
    [sta::worst_slack_scene fast min]]
}
puts "Timing before the swaps, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
set before [slack_figures]

# Note every cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Copy every wire aside
# The global router's incremental update below destroys the wires of every net that it routes again, so the copies
# go back after it.
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy [$net isWireOrdered] [$net isDisconnected]
  }
}

# Swap cells on failing setup paths to a faster Vt, and nothing else
# The last gasp of the repair sizes cells up and swaps pins, which would need new wires. The resizer marks the nets
# of a swapped cell for the global router, which crashes without its state, so the repair runs inside an incremental
# global route. The repair also counts a hold buffer (HB4xp67) and a plain buffer of another Vt as one footprint, so
# hold buffers stay as they are.
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*"]
puts "Kept [llength $hold_buffers] hold buffers"
set_dont_touch $hold_buffers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
global_route -end_incremental
unset_dont_touch $hold_buffers

# Put every wire back
set restored 0
foreach {net copy ordered disconnected} $copies {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  } else {
    incr restored
  }
  $copy attach $net
  $net setWireOrdered $ordered
  $net setDisconnected $disconnected
}
unset copies
puts "Put back the wires of $restored nets that the global router had destroyed"

# Stop on a net with pins and no wire
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 704 "net [$net getName] has no wire after the swaps"
  }
}

# Stop on any change other than a swap between Vt flavours of one cell
proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 700 "the repair added $name"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  dict unset masters $name
  if {[$old getName] eq [$new getName]} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_[A-Z]+$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 701 "$name went from [$old getName] to [$new getName], which is not a Vt swap"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [box [$mterm getBBox]] ne [box [$other getBBox]]} {
      utl::error FLW 702 "pin [$mterm getName] of [$new getName] differs from [$old getName]"
    }
  }
  dict incr swapped "[$old getName] -> [$new getName]"
}
if {[dict size $masters]} {
  utl::error FLW 703 "the repair removed [dict size $masters] cells"
}

# Report after
puts "Timing after the swaps, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
set after [slack_figures]
save_stage $swap_dir/swapped.odb

# Summarize the swaps
set summary [open $swap_dir/swap_changes.txt w]
puts $summary "# Written by flow/eco_swap.tcl from [file tail $build_dir]/eco/eco.odb"
puts $summary "\nCells swapped: [tcl::mathop::+ 0 {*}[dict values $swapped]]"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $swapped] {
  puts $summary [format "  %-56s %6d" $pair $count]
}
puts $summary "\n[format {%-28s %10s %10s} Figure Before After]"
foreach index {0 1 2} title {"Setup WNS at SS (ps)" "Setup TNS at SS (ps)" "Hold WNS at FF (ps)"} {
  puts $summary [format {%-28s %10.1f %10.1f} $title [expr {[lindex $before $index] * 1e12}] \
    [expr {[lindex $after $index] * 1e12}]]
}
close $summary
report_elapsed "Wrote $swap_dir/swap_changes.txt:"
