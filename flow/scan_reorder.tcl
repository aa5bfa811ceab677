# Scan chain reordering along the clock tree

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
set ::clock_tree_built 1
load_stage $build_dir/cts/cts.odb
set_dont_use [config_value DONT_USE_CELLS]
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set core [$block getCoreArea]
set start_cells [llength [$block getInsts]]

# Output pin on a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Index of a point along a Hilbert curve over an n by n grid, n a power of two
proc hilbert_index {n x y} {
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Position of a point of the core on a 1024 by 1024 Hilbert curve
proc curve_index {x y} {
  global core
  set grid 1024
  set column [expr {max(0, min($grid - 1, int(($grid - 1) * double($x - [$core xMin]) / [$core dx])))}]
  set row [expr {max(0, min($grid - 1, int(($grid - 1) * double($y - [$core yMin]) / [$core dy])))}]
  return [hilbert_index $grid $column $row]
}

# Trace each stitched chain back from its scan output
# Keep the net that feeds the first flop's SI and the input of the scan output's port buffer, since those stay.
# Only the port buffer is sure to serve the chain alone: a buffer between it and the last flop can also drive
# functional loads of that flop, and moving its input would change the logic.
set domains {0 core 1 core 2 core 3 core 4 core 5 core 6 core 7 core 8 apb}
dict for {index domain} $domains {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer [net_driver $net]
  if {$port_buffer eq "" || ![string match BUF* [[[$port_buffer getInst] getMaster] getName]]} {
    utl::error FLW 232 "scan_out\[$index\] is not driven by a port buffer"
  }
  set output [[$port_buffer getInst] findITerm A]
  set flops {}
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 230 "chain $index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 231 "chain $index passes through [$inst getName] ($master)"
    }
  }
  if {![llength $flops]} {
    utl::error FLW 233 "chain $index has no flop"
  }
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  dict set chains $index [dict create domain $domain flops $flops input $first_net output $output]
  puts "Traced chain $index ($domain): [llength $flops] flops"
}

# Cut the flops of each domain into units, a synchronizer's first stage with the stage after it
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set unit [list $flop]
    if {[string match *first_stage* [$flop getName]]} {
      incr i
      lappend unit [lindex $flops $i]
    }
    dict lappend units [dict get $chain domain] $unit
  }
}

# Order the units by the clock net of their first flop, then along the curve
# Flops on one leaf net of the tree take their clock within a few picoseconds of each other, so a chain that
# visits each leaf net in one run has shift paths without skew, but for one step between leaf nets.
dict for {domain members} $units {
  foreach unit $members {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    lassign [[lindex $unit 0] getLocation] x y
    dict lappend groups($domain) [$net getName] [list $unit [curve_index $x $y] $x $y]
  }
  set keyed {}
  dict for {name entries} $groups($domain) {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 2]}]
      set y [expr {$y + [lindex $entry 3]}]
    }
    set group_key [curve_index [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
    foreach entry $entries {
      lappend keyed [list $group_key [lindex $entry 1] [lindex $entry 0]]
    }
  }
  dict set ordered $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  puts "Domain $domain: [llength $members] units on [dict size $groups($domain)] clock nets"
}

# Split each domain's order into its chains, balanced by flop count
dict for {domain order} $ordered {
  set indices [lsort -integer [lmap {index chain} $chains {expr {[dict get $chain domain] eq $domain ? $index : [continue]}}]]
  set total [llength [concat {*}$order]]
  set position 0
  set placed 0
  foreach index $indices {
    set members {}
    set last [expr {$index == [lindex $indices end]}]
    while {$position < [llength $order] && ($last || $placed < round(($index - [lindex $indices 0] + 1) * double($total) / [llength $indices]))} {
      lappend members {*}[lindex $order $position]
      incr placed [llength [lindex $order $position]]
      incr position
    }
    dict set chains $index members $members
  }
}

# Flops behind the data ports, through the port buffers
proc data_port_flops {} {
  global block
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(lkp|evt|rsp|binv)_} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] || [$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal]} {
          if {[string match SDFH* $master]} {
            lappend flops $inst
          } elseif {[string match BUF* $master]} {
            lappend nets [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Put a flop that takes its clock with the data port registers at each end of every core chain
# The first and last flops of a chain are port registers of scan_in and scan_out, held to the same skew from the
# mean arrival as the data ports'. In run pass-10 the first flop of chain 7 took its clock 48.5 ps ahead of that
# mean at SS, against 45.45 ps. Each end takes the flop of its chain nearest the end among those within 10 ps of
# the data port registers' mean arrival at SS, or else the flop nearest that arrival. A synchronizer's two stages
# stay together.
estimate_parasitics -placement
set port_arrivals [lmap flop [data_port_flops] {get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise}]
if {![llength $port_arrivals]} {
  utl::error FLW 239 "found no data port register"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "Data port registers: %d, mean clock arrival %.1f ps at SS" [llength $port_arrivals] $port_mean]
dict for {index chain} $chains {
  if {[dict get $chain domain] ne "core"} {
    continue
  }
  foreach end {first last} {
    set members [dict get $chain members]
    set position [expr {$end eq "first" ? 0 : [llength $members] - 1}]
    lassign [[lindex $members $position] getLocation] end_x end_y
    set best ""
    for {set i 0} {$i < [llength $members]} {incr i} {
      set flop [lindex $members $i]
      if {[string match *first_stage* [$flop getName]] || ($i > 0 && [string match *first_stage* [[lindex $members [expr {$i - 1}]] getName]])} {
        continue
      }
      set offset [expr {abs([get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise] - $port_mean)}]
      lassign [$flop getLocation] x y
      set key [list [expr {$offset > 10.0}] [expr {$offset > 10.0 ? $offset : abs($x - $end_x) + abs($y - $end_y)}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [list {*}$key $i $offset]
      }
    }
    if {$best eq ""} {
      utl::error FLW 240 "chain $index has no flop for its $end end"
    }
    lassign $best - - chosen offset
    set flop [lindex $members $chosen]
    set members [lreplace $members $chosen $chosen]
    set members [expr {$end eq "first" ? [linsert $members 0 $flop] : [concat $members [list $flop]]}]
    dict set chains $index members $members
    puts [format "Chain %d %s flop %s, %.1f ps from the mean" $index $end [$flop getName] $offset]
  }
}

# Restitch: each SI from the flop before it, the scan output from the last flop
dict for {index chain} $chains {
  set previous [dict get $chain input]
  foreach flop [dict get $chain members] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output [dict get $chain output]
  $output disconnect
  $output connect $previous
}

# Remove the buffers of the old shift paths, which now drive nothing
set removed 0
for {set more 1} {$more} {} {
  set more 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set more 1
  }
}
puts "Removed $removed buffers of the old shift paths"

# Give each long shift step a buffer of its own at the launching flop
# SDFHx1's QN slews 23 ps plus 11.4 ps a fF at SS, so the 320 ps limit lets it drive about 27 fF. A step longer than
# 40 um puts more than 7 fF of wire (0.173 fF/um, the platform's estimate) on the flop's functional net, a quarter of
# that budget, and a routed wire comes out longer than its estimate. Such a step is driven from a BUFx2 beside the
# flop, which loads the functional net with one pin and carries the long wire itself.
# A synchronizer's first stage keeps its direct step, so that its output still reaches its second stage alone.
set step_limit 40.0
set dbu [$block getDbUnitsPerMicron]
set step_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set step_count 0
set synchronizer_steps 0
dict for {index chain} $chains {
  set members [dict get $chain members]
  set loads [lmap flop [lrange $members 1 end] {$flop findITerm SI}]
  lappend loads [dict get $chain output]
  foreach flop $members load $loads {
    set qn [$flop findITerm QN]
    lassign [$qn getAvgXY] - launch_x launch_y
    lassign [$load getAvgXY] - load_x load_y
    if {abs($launch_x - $load_x) + abs($launch_y - $load_y) <= $step_limit * $dbu} {
      continue
    }
    if {[string match *first_stage* [$flop getName]]} {
      incr synchronizer_steps
      continue
    }
    set buffer [odb::dbInst_create $block $step_buffer scan_step_$step_count]
    set net [odb::dbNet_create $block scan_step_${step_count}_out]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      utl::error FLW 237 "scan_step_$step_count is already taken"
    }
    $buffer setOrient [$flop getOrient]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$qn getNet]
    [$buffer findITerm Y] connect $net
    $load disconnect
    $load connect $net
    incr step_count
  }
}
puts "Buffered $step_count shift steps longer than $step_limit um"
puts "Left $synchronizer_steps long steps from synchronizer first stages direct"

# Slew and capacitance violators at the slow corner
proc report_electrical {step} {
  foreach {check name} {-max_slew slew -max_capacitance capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -corner slow
    set violators [sta::redirect_string_end]
    puts -nonewline $violators
    puts "$step: [regexp -all {\(VIOLATED\)} $violators] $name violators at the slow corner"
  }
  report_check_types -max_slew -max_capacitance -corner slow
}

# Repair the new shift paths with scan enable free
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_electrical "Before repair"
repair_design
estimate_parasitics -placement
set before [llength [$block getInsts]]

# Let hold repair use the LVT hold buffers
# The platform bars every *xp* cell, the HB delay cells among them. Most shift paths miss hold by one or two
# buffer delays, and one HB cell does the work of several plain buffers. The margin is 10 ps, because a 5 ps
# margin on placement estimates left a step between leaf nets 5.9 ps short at sign-off in run pass-2.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use $hold_cells
puts "Hold repair of the shift paths added [expr {[llength [$block getInsts]] - $before}] cells"

# Legalize and report
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_electrical "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Report hold of the shift paths at the fast corner
set si_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
report_checks -path_delay min -corner fast -to $si_pins -group_path_count 5 -endpoint_path_count 1 -format end

# Trace the chains through the step, repair and hold buffers, and write them out with the netlist's names
set report [open $build_dir/scan/reordered_chains.txt w]
puts $report [format "%-6s %-6s %-12s %-12s %7s  %-40s %s" chain domain input output length "first flop" "last flop"]
set total 0
dict for {index chain} $chains {
  set traced {}
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $traced] > [llength [dict get $chain members]]} {
      utl::error FLW 236 "reordered chain $index does not reach scan_in\[$index\]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set traced [linsert $traced 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 238 "reordered chain $index passes through [$inst getName] ($master)"
    }
  }
  if {$traced ne [dict get $chain members]} {
    utl::error FLW 234 "reordered chain $index traces [llength $traced] flops, not the [llength [dict get $chain members]] stitched"
  }
  if {[string match *first_stage* [[lindex $traced end] getName]]} {
    utl::error FLW 235 "reordered chain $index ends on synchronizer stage [[lindex $traced end] getName]"
  }
  puts $report [format "%-6d %-6s %-12s %-12s %7d  %-40s %s" $index [dict get $chain domain] "scan_in\[$index\]" \
    "scan_out\[$index\]" [llength $traced] [string map {\\[ [ \\] ]} [[lindex $traced 0] getName]] \
    [string map {\\[ [ \\] ]} [[lindex $traced end] getName]]]
  incr total [llength $traced]
}
close $report
puts "Reordered $total scan flops"
puts [exec cat $build_dir/scan/reordered_chains.txt]

puts "The stage added [expr {[llength [$block getInsts]] - $start_cells}] cells"

save_stage $build_dir/scan/reordered.odb
