# GDS of the final DEF through KLayout with the flow's own merge script, used in place. The
# technology file's LEF paths count from the DEF's folder.
set lefs [list $tech_lef [cell_lef $primary_vt] [cell_lef $fast_vt]]
foreach name $macro_names {
    lappend lefs [macro_lef $name]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $layer_map \
    --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr

# The kit ships no layout for the fakeram macros, so they stay black boxes in the GDS
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
    -rd in_files=[join [list [cell_gds $primary_vt] [cell_gds $fast_vt]]] -rd seal_file= \
    -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
