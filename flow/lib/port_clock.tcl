# Port registers whose routed clock arrival lies far from the mean register arrival move to
# another leaf of their tree. Sign-off holds every port register within 5% of the period
# (44.45 ps) of that mean at SS, TT and FF. In run 15's routed database three registers of
# the AXI read-data skid buffer hung 32 um from their leaf buffer, under the tree stage's
# regrouping distance of 50 um, and came about 45 ps after the mean at FF.

# Registers that a data input reaches, or that reach an output, through logic. The reset,
# which reaches every register through its synchronizer, and the scan ports are left out.
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[$bterm getName] eq "rst_n" || [string match scan_* [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$input} {
                set next {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
                        lappend next [$iterm getInst]
                    }
                }
            } else {
                set driver [$net getFirstOutput]
                set next [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
            }
            foreach inst $next {
                set name [$inst getName]
                if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} continue
                dict set seen $name 1
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    dict set found $name $inst
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other eq "NULL" || [$other getSigType] in {CLOCK POWER GROUND}} continue
                    if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend queue $other }
                }
            }
        }
    }
    return $found
}

# The clock gate or port above a clock net, through buffers
proc port_clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![get_property [sta::find_instance [$inst getName]] is_buffer]} {
            return [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return [$net getName]
}

# Each port register more than limit ps from the mean at a corner moves to the leaf of the
# same root whose register nearest to it, within reach um, is clocked nearest the mean at
# every corner, when that gains at least 5 ps. Latencies and means are those of the
# sign-off SDC helper (clock_arrival::measure), midway between early and late.
proc regroup_port_registers {clock limit reach} {
    lassign [::clock_arrival::measure $clock] name latencies means
    set block [ord::get_db_block]
    set offsets [dict create]
    dict for {pin corners} $latencies {
        set worst 0.0
        dict for {corner time} $corners {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
        }
        dict set offsets [[[sta::sta_to_db_pin $pin] getInst] getName] [list $worst $corners]
    }

    # Leaves and their registers, with each register's location and latencies, by root
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $offsets $inst_name]} continue
            lappend sinks [list [[$iterm getInst] getLocation] [lindex [dict get $offsets $inst_name] 1]]
        }
        if {[llength $sinks]} {
            dict set leaves [port_clock_root $net] $net $sinks
        }
    }

    set moved 0
    set reach_dbu [ord::microns_to_dbu $reach]
    dict for {inst_name inst} [port_registers] {
        if {![dict exists $offsets $inst_name]} continue
        set worst [lindex [dict get $offsets $inst_name] 0]
        if {$worst <= $limit} continue
        set clock_iterm [$inst findITerm CLK]
        set own [$clock_iterm getNet]
        lassign [$inst getLocation] x y
        set best ""
        set best_worst [expr {$worst - 5.0}]
        dict for {net sinks} [dict get $leaves [port_clock_root $own]] {
            if {$net eq $own} continue
            set nearest ""
            set nearest_distance $reach_dbu
            foreach sink $sinks {
                lassign $sink location corners
                set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
                if {$distance <= $nearest_distance} {
                    set nearest $corners
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} continue
            set estimate 0.0
            dict for {corner time} $nearest {
                set estimate [expr {max($estimate, abs($time - [dict get $means $corner]) * 1e12)}]
            }
            if {$estimate < $best_worst} {
                set best $net
                set best_worst $estimate
            }
        }
        if {$best eq ""} {
            puts [format "Port register %s: %.1f ps from the mean, no leaf within %g um is nearer" \
                $inst_name $worst $reach]
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $best
        incr moved
        puts [format "Port register %s: %.1f ps from the mean, to %s (estimate %.1f ps)" \
            $inst_name $worst [$best getName] $best_worst]
    }
    puts "Port registers moved to another leaf: $moved"
}
