# Slice floorplan

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
load_stage $build_dir/synth/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the synthesized cell and macro areas, each flop counted as the scan flop that replaces it
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 116 "no scan twin of [[$inst getMaster] getName] for [$inst getName]"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq "fakeram7_256x256"} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      utl::error FLW 110 "bank macro [$inst getName] has no gen_bank index"
    }
    dict set banks $bank $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 111 "expected bank macros 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set macro [[dict get $banks 0] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

# Size the core for 52% utilization at an aspect of 3:2
# Round both sides down to whole rows and sites, so that the utilization is never below 52%.
set utilization 0.52
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {floor(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {floor($core_height * $aspect / $site_width) * $site_width}]
set margin [expr {2 * $site_width}]

# Keep the die within the outline of the specification, which was sized from the RTL at its freeze. Logic added
# since then raises the utilization above 52% rather than the die area.
set die_limit 72500.0
while {($core_width + 2 * $margin) * ($core_height + 2 * $row_height) > $die_limit} {
  set core_height [expr {$core_height - $row_height}]
  set core_width [expr {floor($core_height * $aspect / $site_width) * $site_width}]
}
set core_left $margin
set core_bottom [expr {1 * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "Cells with scan flops %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $core_bottom}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Way columns, from the east edge westward: way 3, a channel, ways 2 and 1 back to back, a channel, way 0
# Ways 0 and 2 are mirrored in y, so that each pair faces its channel; the front-end band takes the rest.
proc on_sites {x} {
  global core_left site_width
  return [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
}
set channel 40.0
set column_x(3) [on_sites [expr {$core_right - $macro_width}]]
set column_x(2) [on_sites [expr {$column_x(3) - $channel - $macro_width}]]
set column_x(1) [on_sites [expr {$column_x(2) - $macro_width}]]
set column_x(0) [on_sites [expr {$column_x(1) - $channel - $macro_width}]]
set band [expr {$column_x(0) - $core_left}]
puts [format "Front-end band %.2f um wide" $band]
if {$band < 70.0} {
  utl::error FLW 112 [format "front-end band is %.2f um, less than 70" $band]
}

# Place each bank with its halo: bank 0 of a way in the south, bank 1 in the north mirrored about x, so that the
# control pins meet at mid-height. Step a bank inward by rows until its pins also lie on the M4 tracks.
set tracks [$block findTrackGrid [[$block getTech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
set pin_shape [lindex [[lindex [[$macro findMTerm addr_in\[0\]] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set halo_x [expr {40 * $site_width}]
set halo_y [expr {8 * $row_height}]
dict for {bank inst} $banks {
  set way [expr {$bank / 2}]
  set north [expr {$bank % 2}]
  set mirror_y [expr {$way % 2 == 0}]
  set orientation [lindex {R0 MY MX R180} [expr {$mirror_y + 2 * $north}]]
  set y [expr {$north ? floor(($core_top - $macro_height) / $row_height + 1e-6) * $row_height : $core_bottom}]
  set offset [expr {$north ? [$macro getHeight] - $pin_y : $pin_y}]
  for {set step 0} {$step < 8} {incr step} {
    if {(round($y * $dbu) + $offset - $track_origin) % $track_pitch == 0} {
      break
    }
    set y [expr {$y + ($north ? -$row_height : $row_height)}]
  }
  if {$step == 8} {
    utl::error FLW 115 "bank $bank has no row with its pins on the M4 tracks"
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($way) $y] -orientation $orientation -exact
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  set box [$inst getBBox]
  puts [format "Bank %d way %d %-5s at %.3f %.3f" $bank $way [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Rows, cut around the macros' halos, and tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins on the track grid of their layer, at a fixed pitch, in the order given
proc place_edge_pins {edge layer start step names} {
  global dbu
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set position $start
  foreach name $names {
    set track [expr {$origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch}]
    set along [expr {double($track) / $dbu}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0.1 $along] -pin_size {0.2 0.024}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along 0.1] -pin_size {0.024 0.2}
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# Expand buses to their bits, lowest first
proc bits {args} {
  set names {}
  foreach pattern $args {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_name $port]
    }
    if {![llength $ports]} {
      utl::error FLW 113 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $ports]
  }
  return $names
}

# West edge: clock and reset at mid-height, responses and back-invalidations below, requests above
set pitch 0.864
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_edge_pins west M4 [expr {$middle - $pitch / 2}] $pitch {clk rst_n}
set below [bits rsp_valid rsp_ready rsp_hit rsp_error rsp_presence*]
set position [expr {$middle - 3 * $pitch - [llength $below] * $pitch}]
place_edge_pins west M4 $position $pitch $below
set below [bits binv_valid binv_ready binv_addr* binv_presence*]
set position [expr {$position - 2 * $pitch - [llength $below] * $pitch}]
place_edge_pins west M4 $position $pitch $below
set position [place_edge_pins west M4 [expr {$middle + 3 * $pitch}] $pitch \
  [bits lkp_valid lkp_ready lkp_op* lkp_module* lkp_addr*]]
place_edge_pins west M4 [expr {$position + 2 * $pitch}] $pitch \
  [bits evt_valid evt_ready evt_module* evt_addr*]

# South edge under the front-end band: APB from the corner, then scan
set pitch 0.576
set position [place_edge_pins south M5 [expr {$core_left + 2.0}] $pitch \
  [bits pclk presetn psel penable pwrite pprot* pstrb* paddr* pwdata* prdata* pready pslverr]]
place_edge_pins south M5 [expr {$position + 2 * $pitch}] $pitch \
  [bits scan_en test_mode scan_in* scan_out*]

# Report and save
set placed 0
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 114 "placed $placed of [llength [$block getBTerms]] pins"
}
puts "Placed $placed pins"
report_design_area
save_stage $build_dir/floorplan/floorplan.odb
