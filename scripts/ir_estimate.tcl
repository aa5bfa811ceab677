# Static IR drop estimate

source [file join [file dirname [info script]] .. flow stage.tcl]
cd $project_root

# Settings from the environment
# IR_SOURCES names a folder of VDD.vsrc and VSS.vsrc, such as scripts/power_sources.py --vsrc writes. Without it,
# every node of the block pins is a source.
if {![info exists ::env(IR_DATABASE)]} {
  utl::error FLW 130 "set IR_DATABASE to a placed database with the power grid"
}
set logic_mw [expr {[info exists ::env(IR_LOGIC_MW)] ? $::env(IR_LOGIC_MW) : 21.9}]
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : 7.175}]
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : ""}]
set output [expr {[info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "$build_dir/ir"}]
set supply 0.7

# Read the typical corner
source $platform_dir/liberty_suppressions.tcl
foreach flavour [config_value ASAP7_USE_VT] {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_db $::env(IR_DATABASE)
read_constraints $project_root/constraints/sf_slice_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Logic and macro parts of the design power, in mW
proc power_parts {} {
  set result [sta::design_power [sta::cmd_scene]]
  set macros [lindex $result 19]
  return [list [expr {([lindex $result 3] - $macros) * 1e3}] [expr {$macros * 1e3}]]
}

# Scale the logic to the workload's power
# No data net toggles, so the logic's power is that of clocking the flops. A placed database has no clock tree and
# no workload activity, so the clock periods are stretched until the logic draws IR_LOGIC_MW.
set_power_activity -global -activity 0
set_power_activity -input -activity 0
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [power_parts] logic liberty_macros
  foreach clock [all_clocks] {
    create_clock -name [get_name $clock] -period [expr {[get_property $clock period] * $logic / $logic_mw}] \
      [get_property $clock sources]
  }
}
lassign [power_parts] logic liberty_macros

# Bring each bank macro to IR_MACRO_MW
# The analysis adds an instance's own power to its Liberty power, so each macro gets the difference.
set macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set liberty_each [expr {$liberty_macros / [llength $macros]}]
foreach macro $macros {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power [expr {($macro_mw - $liberty_each) * 1e-3}]
}
puts [format "Power %.1f mW: logic %.1f mW, %d macros at %.3f mW each (Liberty %.3f mW), core_clk period %.0f ps" \
  [expr {$logic + [llength $macros] * $macro_mw}] $logic [llength $macros] $macro_mw $liberty_each \
  [get_property [get_clocks core_clk] period]]

# Solve each net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $output
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $output/$net.voltage.csv]
  if {$sources ne ""} {
    lappend options -vsrc $sources/$net.vsrc
    puts "Feeding $net at the points of $sources/$net.vsrc"
  } else {
    puts "Feeding $net at every node of its block pins"
  }
  analyze_power_grid {*}$options

  # Report the worst instance
  set file [open $output/$net.voltage.csv]
  gets $file
  set worst ""
  set worst_drop -1
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $instance $x $y]
    }
  }
  close $file
  lassign $worst instance x y
  puts [format "Worst %s drop %.2f mV (%.2f%%) at %s, (%s, %s) um" $net [expr {$worst_drop * 1e3}] \
    [expr {100.0 * $worst_drop / $supply}] $instance $x $y]
}
report_elapsed "IR estimate"
