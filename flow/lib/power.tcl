# Power of a routed database at one corner with the workload's per-pin activity
#   POWER_DB          database to read
#   POWER_SPEF        its extracted parasitics
#   POWER_ACTIVITY    the sign-off run's activity/activity.tcl
#   POWER_CORNER      kit corner of the cell views (SS or TT)
#   POWER_CLOCK_PINS  optional output, per register its internal power and the part of it
#                     that the clock pin draws
source flow/lib/common.tcl

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY} {
    if {![file isfile $::env($name)]} {
        error "$name: $::env($name) does not exist"
    }
}
set corner $::env(POWER_CORNER)

# Views
suppress_message STA 1212
suppress_message ODB 383
foreach vt [list $primary_vt $fast_vt] {
    foreach lib [cell_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach name $macro_names {
    read_liberty [macro_lib $name]
}
read_db $::env(POWER_DB)
read_constraints $sdc_files
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Activity. The file sets an array keyed by pin name and then annotates every pin it names.
# Clock and case-analysis pins keep the SDC's activity, which is the file's too.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    set inst [$pin instance]
    if {[$inst liberty_cell] eq "NULL" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
}
puts "pins by activity origin: $origins"

# The kit's SRAM view has clocked read arcs, so the tool drops the file's activity on the read
# outputs and the cells that they feed. Their switching is missing from the total.
set pins [tcl::mathop::+ {*}[dict values $origins]]
set unknown [expr {[dict exists $origins unknown] ? [dict get $origins unknown] : 0}]
if {$pins == 0 || $unknown > 0.05 * $pins} {
    error "$unknown of $pins pins have no activity from $::env(POWER_ACTIVITY)"
}

report_power

# Standard cells and macros apart, since the macros have one typical view at every corner
set sums [dict create cells {0 0 0 0} macros {0 0 0 0}]
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set group [expr {[string match fakeram* [$cell name]] ? "macros" : "cells"}]
    dict set sums $group [lmap sum [dict get $sums $group] part $power {expr {$sum + $part}}]
    if {[regexp {^(SDF|DFF)} [$cell name]]} {
        lappend registers $inst [lindex $power 0]
    }
}
puts [format "%-16s %10s %10s %10s %10s" "$corner (mW)" internal switching leakage total]
foreach group {cells macros} label {"standard cells" "SRAM macros"} {
    puts [format "%-16s %10.4f %10.4f %10.4f %10.4f" $label {*}[lmap part [dict get $sums $group] {expr {$part * 1e3}}]]
}
set leakage [expr {([lindex [dict get $sums cells] 2] + [lindex [dict get $sums macros] 2]) * 1e3}]
puts [format "POWER %s leakage %.4f mW (standard cells %.4f, macros %.4f), total %.4f mW" $corner $leakage \
    [expr {[lindex [dict get $sums cells] 2] * 1e3}] [expr {[lindex [dict get $sums macros] 2] * 1e3}] \
    [expr {([lindex [dict get $sums cells] 3] + [lindex [dict get $sums macros] 3]) * 1e3}]]

# Register clock pins. Every pin of a register but the clock is stilled, with its duty kept,
# because the kit's clock-pin power tables are conditioned on the state of D, SE, SI and QN.
if {[info exists ::env(POWER_CLOCK_PINS)] && $::env(POWER_CLOCK_PINS) ne ""} {
    # Reading an activity after a change makes the tool propagate them all again, so every duty
    # is read before the first change.
    set stilled {}
    foreach {inst internal} $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} continue
            lappend stilled $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $stilled {
        sta::set_power_pin_activity $pin 0 $duty
    }

    set table [open $::env(POWER_CLOCK_PINS) w]
    puts $table "instance\tinternal_w\tclock_internal_w"
    foreach {inst internal} $registers {
        set clock_internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
        puts $table "[get_full_name $inst]\t$internal\t$clock_internal"
    }
    close $table
    puts "clock-pin power of [expr {[llength $registers] / 2}] registers in $::env(POWER_CLOCK_PINS)"
}
