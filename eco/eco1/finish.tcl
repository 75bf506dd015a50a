# Final database, netlist, parasitics and GDS of the ECO. Cells, fill and supplies are release
# 1.1's as they stand, so nothing is placed or connected here.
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

# GDS through KLayout with the flow's own merge script, as for release 1.1
set lefs [list $tech_lef [cell_lef $primary_vt] [cell_lef $fast_vt]]
foreach name $macro_names {
    lappend lefs [macro_lef $name]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $layer_map \
    --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
    -rd in_files=[join [list [cell_gds $primary_vt] [cell_gds $fast_vt]]] -rd seal_file= \
    -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
stage_done eco1_final
