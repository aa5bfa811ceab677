# Slice power grid

source [file join [file dirname [info script]] stage.tcl]
cd $project_root

# Read the floorplan, or the database that PDN_INPUT names, such as one with scan flops
if {[info exists ::env(PDN_INPUT)]} {
  load_stage $::env(PDN_INPUT)
} else {
  load_stage $build_dir/floorplan/floorplan.odb
}

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, so that no cell is more than 1.35 um of rail from a via stack to M5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 2.16 um for each net, because the supply enters only at their north and south ends and M7 carries
# nearly all of the current along the core's height
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because pdngen's default array breaks the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Bank macro grid: M5 straps across the macros' M4 rails, clear of the pin edge
# The halo is the placement halo at the pin sides, but only 0.54 um above and below the macro. The outermost row of
# a gap between banks ends on a rail at the placement halo, and the core straps must reach past that rail to give
# it vias; with the full halo that rail fed only along M1 and M2 from the channels, 35 um away.
define_pdn_grid -name bank -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2.16 0.54 2.16 0.54} \
  -grid_over_boundary
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
report_elapsed "Grid"

# Check that every supply pin is on its net and each net reaches the block pins
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 120 "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Every supply pin is connected, and VDD and VSS pass check_power_grid"

save_stage $build_dir/pdn/pdn.odb
