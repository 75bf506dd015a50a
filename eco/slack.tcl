# Setup and hold slack at the D pins of the registers that the ECO changed, at one corner,
# on a final database with its extracted parasitics. ECO_CORNER is SS, TT or FF.
source flow/lib/common.tcl

set corner $::env(ECO_CORNER)
foreach vt [list $primary_vt $fast_vt] {
    foreach lib [cell_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach name $macro_names {
    read_liberty [macro_lib $name]
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set channel [open $::env(ECO_REGISTERS)]
gets $channel
set registers {}
while {[gets $channel line] >= 0} {
    lappend registers [lindex [split $line ,] 0]
}
close $channel

# Registers go by their RTL name, without the escapes and the suffix that synthesis added
set by_register [dict create]
foreach cell [get_cells *] {
    set name [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [get_full_name $cell]] ""]
    dict set by_register $name $cell
}

set output [open $::env(ECO_TABLE) w]
puts $output "register,corner,setup_ps,hold_ps"
foreach register $registers {
    if {![dict exists $by_register $register]} {
        error "register $register is not in $::env(ECO_DB)"
    }
    set pin ""
    foreach candidate [get_pins -of_objects [dict get $by_register $register]] {
        if {[get_property $candidate lib_pin_name] eq "D"} {
            set pin $candidate
        }
    }
    if {$pin eq ""} {
        error "register $register has no D pin in $::env(ECO_DB)"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $output [format "%s,%s,%.1f,%.1f" $register $corner $setup $hold]
}
close $output
puts [format "worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
