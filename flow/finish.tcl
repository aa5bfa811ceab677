# Fill and final views

source [file join [file dirname [info script]] stage.tcl]
cd $project_root
set ::clock_tree_built 1
load_stage $build_dir/patch/patched.odb
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# Fill the rows with plain fillers
# Decap cells carry M1 beyond their rails, which can break spacing to wires that are already routed.
set fillers {}
foreach flavour [config_value ASAP7_USE_VT] {
  set tag [string map {VT {}} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, DEF and netlist
# Write them before extraction, which drops the router's patches.
save_stage $final_dir/final.odb
write_def $final_dir/final.def
puts "Wrote $final_dir/final.def"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/final.v
puts "Wrote $final_dir/final.v"

# Parasitics, read back for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/final.spef
read_spef -corner slow $final_dir/final.spef
read_spef -corner fast $final_dir/final.spef
puts "Wrote $final_dir/final.spef"

# Report
puts "Final timing, functional mode, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area
