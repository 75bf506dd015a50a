# Threshold swap for the setup misses that the ECO's reroute leaves, judged one corner a
# session, as sign-off judges them
#
# The port budgets hang from the register nearest the mean clock arrival, and with several
# corners loaded that register is the one nearest the mean at all of them. In run 15 the
# three-corner session of the hold swap read -17.8 ps on an input path from m_axi_rvalid
# where sign-off, with SS alone, read -1.3 ps. So the setup swaps are chosen with SS alone
# (VT_CORNER=SS), and the sessions with FF and TT alone drop any swap that takes a path
# through the swapped cell under the hold target. A swap moves no wire.
source flow/lib/common.tcl
source flow/lib/report.tcl

set vt_setup_target 6.0
set vt_hold_target 6.0
set vt_max_swaps 30
set corner $::env(VT_CORNER)
set swaps_file $build/5_eco_setup_swaps.txt

foreach vt [list $primary_vt $fast_vt] {
    foreach lib [cell_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach name $macro_names {
    read_liberty [macro_lib $name]
}
# The parasitics come before the constraints, so that the SDC picks its reference register
# by the routed arrivals, as sign-off does
read_db $build/5_eco.odb
read_spef $build/5_eco.spef
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc master_name {name} {
    return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# The SLVT master of a combinational LVT cell, or "" when there is none
proc fast_master {name} {
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [master_name $name] -> base vt] || $vt ne $::primary_vt} {
        return ""
    }
    if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} $base]} {
        return ""
    }
    set target ${base}_ASAP7_75t_$::fast_vt
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

# The cells of a path's data part with their delays, longest first
proc setup_candidates {path_end} {
    set rows {}
    set previous ""
    set points [get_property $path_end points]
    set start [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ne $start && [fast_master $cell] ne ""} {
                lappend rows [list $cell [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lmap row [lsort -real -decreasing -index 1 $rows] {lindex $row 0}]
}

# In the SDC's unit, as get_property gives it
proc endpoint_slack {name} {
    return [get_property [get_pins $name] slack_max]
}

# The worst hold slack through a cell's outputs, in ps
proc hold_through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

if {$corner eq "SS"} {
    set swaps {}
    set misses [find_timing_paths -path_delay max -slack_max $vt_setup_target \
        -group_path_count 100 -endpoint_path_count 1]
    puts "Setup swap at SS: [llength $misses] endpoints under $vt_setup_target ps"
    # Paths are read before any swap, since a swap invalidates them
    set work {}
    foreach path_end $misses {
        lappend work [get_full_name [get_property $path_end endpoint]] [setup_candidates $path_end]
    }
    foreach {name candidates} $work {
        set before [endpoint_slack $name]
        foreach cell $candidates {
            if {[dict size $swaps] >= $vt_max_swaps || [endpoint_slack $name] >= $vt_setup_target} break
            if {[dict exists $swaps $cell]} continue
            set original [master_name $cell]
            set slack [endpoint_slack $name]
            set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
            replace_cell $cell [fast_master $cell]
            set new_slack [endpoint_slack $name]
            set new_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
            if {$new_slack > $slack && $new_worst >= min($worst, $vt_setup_target)} {
                dict set swaps $cell [master_name $cell]
            } else {
                replace_cell $cell $original
            }
        }
        puts [format "Setup swap at SS: %s from %.1f to %.1f ps" $name $before [endpoint_slack $name]]
    }
    set channel [open $swaps_file w]
    dict for {cell master} $swaps {
        puts $channel "$cell $master"
    }
    close $channel
    puts [format "Setup swap at SS: %d cells to SLVT, worst setup %.1f ps" [dict size $swaps] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
} else {
    # Hold through each swapped cell before and after all the swaps; a swap that takes it
    # under the target, and lower than before, is dropped
    set swaps {}
    set channel [open $swaps_file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] == 2} {
            dict set swaps {*}$line
        }
    }
    close $channel
    set before {}
    dict for {cell master} $swaps {
        dict set before $cell [hold_through $cell]
    }
    dict for {cell master} $swaps {
        replace_cell $cell $master
    }
    set kept {}
    dict for {cell master} $swaps {
        set after [hold_through $cell]
        puts [format "Setup swap at %s: %s holds %.1f ps through its outputs (before %.1f)" \
            $corner $cell $after [dict get $before $cell]]
        if {$after < $vt_hold_target && $after < [dict get $before $cell]} {
            puts [format "Setup swap dropped at %s: %s holds %.1f ps (before %.1f)" $corner $cell $after [dict get $before $cell]]
        } else {
            dict set kept $cell $master
        }
    }
    set channel [open $swaps_file w]
    dict for {cell master} $kept {
        puts $channel "$cell $master"
    }
    close $channel
    puts [format "Setup swap at %s: %d of %d swaps kept" $corner [dict size $kept] [dict size $swaps]]
}
