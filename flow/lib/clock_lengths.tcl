# Estimated (Steiner) length of every clock net, for fitting the tree stage's clock wire RC
# to an extracted tree. With 1 fF/um the estimated wire capacitance is the length in um.
#   CLOCK_DB      database to read
#   CLOCK_TABLE   output, one line per clock net
source flow/lib/common.tcl

load_stage $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance 0.0 -capacitance 1.0
estimate_parasitics -placement

set channel [open $::env(CLOCK_TABLE) w]
puts $channel "net,pins,length_um"
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 3 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> length]} {
        error "no wire capacitance for [$net getName]"
    }
    puts $channel "[$net getName],[llength [$net getITerms]],$length"
    incr count
}
close $channel
puts "Clock lengths: $count nets"
