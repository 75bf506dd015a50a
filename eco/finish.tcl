# Final database, netlist, parasitics and GDS of a metal-only change. Cells, fill and
# supplies are the base release's as they stand, so nothing is placed or connected here.
source flow/lib/common.tcl
source flow/lib/report.tcl

load_stage $build/7_eco_route.odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final

source flow/lib/gds.tcl
stage_done metal_eco_final
