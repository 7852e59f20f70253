set ::clock_tree_built 1
set stage_input 8_eco.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/isolation.tcl

# fill
# Decaps first, then the plain fillers for the gaps they leave. Each gap takes
# the threshold flavour of its neighbours, so every flavour is offered.
set fill_cells {}
foreach tag $vt_tags {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# switched outputs on the final database
if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}

# hand-off files
# They are written before the extraction, which drops the detailed router's patches (16,066 M2
# minimum-area markers in sign-off's routing check of a database written after it, runs/r06).
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
# The netlist for simulation and timing leaves out the cells that have no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final.pg.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef $build_dir/9_final.spef

set stage_name 9_final
source flow/common/report.tcl
report_clock_skew > $report_dir/9_final.skew
report_clock_latency >> $report_dir/9_final.skew
report_worst_slack -min -digits 1 >> $report_dir/9_final.skew

