# Core clock insertion, skew and slew check

source [file join [file dirname [info script]] .. flow stage.tcl]
cd $project_root

# Settings from the environment
foreach {name fallback} {CLOCK_DB "" CLOCK_MODE func CLOCK_CORNER slow CLOCK_LIMIT_PS 350 CLOCK_SLEW_LIMIT_PS 60 CLOCK_SPEF "" CLOCK_SDC ""} {
  set setting($name) [expr {[info exists ::env($name)] ? $::env($name) : $fallback}]
}
if {$setting(CLOCK_DB) eq "" || ![file exists $setting(CLOCK_DB)]} {
  utl::error FLW 900 "CLOCK_DB names no database: '$setting(CLOCK_DB)'"
}
if {![dict exists {slow SS fast FF} $setting(CLOCK_CORNER)]} {
  utl::error FLW 901 "CLOCK_CORNER is '$setting(CLOCK_CORNER)', not slow or fast"
}
set sdc [expr {$setting(CLOCK_SDC) ne "" ? $setting(CLOCK_SDC) : "$project_root/constraints/sf_slice_$setting(CLOCK_MODE).sdc"}]
if {![file exists $sdc]} {
  utl::error FLW 902 "mode '$setting(CLOCK_MODE)' has no SDC $sdc"
}
set limit $setting(CLOCK_LIMIT_PS)
set sink_limit $setting(CLOCK_SLEW_LIMIT_PS)
puts "check_clock: $setting(CLOCK_DB), mode $setting(CLOCK_MODE) from $sdc, corner $setting(CLOCK_CORNER), limit $limit ps, clock pin slew limit $sink_limit ps"

# Read one corner's Liberty, so that no figure mixes corners
source $platform_dir/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $setting(CLOCK_CORNER)]
foreach flavour [config_value ASAP7_USE_VT] {
  foreach file [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_db $setting(CLOCK_DB)

# Record the clock-path slew limits that the SDC sets
set slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limit
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_constraints $sdc

# Free scan enable in shift mode
# OpenSTA passes no edge through an ICG whose SE is held at 1, which would leave the gated flops without a clock.
# The tree's delays do not depend on SE.
if {$setting(CLOCK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "check_clock: scan_en left free, so that the gated flops are clocked in OpenSTA"
}

# Parasitics: extracted on a routed database, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$setting(CLOCK_SPEF) ne ""} {
  read_spef $setting(CLOCK_SPEF)
  puts "check_clock: parasitics from $setting(CLOCK_SPEF)"
} elseif {$routed} {
  set spef [file rootname $setting(CLOCK_DB)].clock_check.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "check_clock: parasitics extracted into $spef"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  puts "check_clock: parasitics estimated from placement, clock wires as M6"
}
report_worst_slack -max

# Arrival of the rising core clock at every flop and macro clock pin
set flops {}
set macros {}
set missing {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing [get_full_name $pin]
    continue
  }
  set cell [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
  if {[string match fakeram* $cell]} {
    lappend macros [list [get_full_name $pin] $arrival]
  } else {
    lappend flops [list [get_full_name $pin] $arrival]
  }
}
if {[llength $missing]} {
  utl::error FLW 903 "[llength $missing] clock pins have no core_clk arrival, first [lindex $missing 0]"
}
if {[llength $macros] != 8} {
  utl::error FLW 904 "found [llength $macros] macro clock pins on core_clk, not 8"
}
if {![llength $flops]} {
  utl::error FLW 905 "found no flop on core_clk"
}

# Insertion delay and skew
# Skew compares late arrivals, so that the derates do not count into it.
set late [lmap entry $flops {lindex $entry 1}]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set latest [lindex [lsort -real -index 1 [concat $flops $macros]] end]
set flop_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
puts [format "check_clock: %d flops, clock arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [llength $flops] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean $flop_skew]
foreach entry [lsort -index 0 $macros] {
  lassign $entry name arrival
  puts [format "check_clock: macro %-40s %6.1f ps, %5.1f ps ahead of the mean flop" $name $arrival [expr {$mean - $arrival}]]
}
set all_late [lmap entry [concat $flops $macros] {lindex $entry 1}]
set skew [expr {[lindex $latest 1] - [tcl::mathfunc::min {*}$all_late]}]
puts [format "check_clock: insertion delay %.1f ps at %s, skew with the macros %.1f ps" [lindex $latest 1] [lindex $latest 0] $skew]
set failed 0
if {[lindex $latest 1] > $limit} {
  puts [format "check_clock: FAIL, insertion delay %.1f ps is over %s ps" [lindex $latest 1] $limit]
  set failed 1
}

# Slew at every pin of the tree: buffers, gates and clock pins
set tree_pins {}
set nets [list [[ord::get_db_block] findNet clk]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend tree_pins $iterm
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
set worst_slew 0.0
set worst_pin ""
foreach iterm $tree_pins {
  set pin [sta::find_pin [$iterm getName]]
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$iterm getName]
    }
  }
}
set sink_slew 0.0
set sink_pin ""
set slow_sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $sink_slew} {
    set sink_slew $slew
    set sink_pin [get_full_name $pin]
  }
  if {$slew > $sink_limit} {
    incr slow_sinks
  }
}
puts [format "check_clock: %d tree pins, worst slew %.1f ps at %s, worst at a register or macro clock pin %.1f ps at %s" \
  [llength $tree_pins] $worst_slew $worst_pin $sink_slew $sink_pin]

# Judge the clock pins at every corner against the limit, which the specification sets at TT, so that the tree
# meets it at the slow corner too
if {$slow_sinks} {
  puts [format "check_clock: FAIL, %d register or macro clock pins over %s ps of slew" $slow_sinks $sink_limit]
  set failed 1
}
if {$slew_limit eq ""} {
  puts "check_clock: the SDC sets no clock-path max transition, so slew is reported and not judged"
} elseif {$worst_slew > $slew_limit} {
  puts [format "check_clock: FAIL, clock slew %.1f ps is over the SDC's %s ps" $worst_slew $slew_limit]
  set failed 1
}

if {$failed} {
  utl::error FLW 506 "core clock check failed in mode $setting(CLOCK_MODE) at corner $setting(CLOCK_CORNER)"
}
puts "check_clock: pass, mode $setting(CLOCK_MODE), corner $setting(CLOCK_CORNER)"
