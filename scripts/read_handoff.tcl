source [file dirname [info script]]/handoff_pins.tcl

# netlist against the abstract
read_view read_verilog $dir/$level.v
if {[catch {link_design $top} message]} {
    fail "$level.v can't be linked as $top: $message"
    stop_on_failures
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
compare_pins $level.v $ports
stop_on_failures

# parasitics, every routed net annotated
read_view read_spef $dir/${level}_$corner.spef
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.rpt
set channel [open $out/annotation_$corner.rpt]
set annotation [read $channel]
close $channel
# a driver whose net reaches nothing else, such as an unused input, has no
# net in the SPEF, and neither has an output that drives no net at all, such
# as a spare cell's, so only the others count
set block [ord::get_db_block]
set found 0
set unannotated {}
set dangling {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr found
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$term ne "NULL" && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        lappend dangling $name
    } else {
        lappend unannotated $name
    }
}
if {$found != 2} {
    fail "the annotation report of ${level}_$corner.spef can't be read"
    stop_on_failures
}
if {[llength $unannotated] > 0} {
    fail "${level}_$corner.spef leaves [llength $unannotated] drivers of $level.v unannotated, [lindex $unannotated 0] first"
}

# functional constraints, clocks propagated as after the tree
set ::clock_tree_built 1
read_view read_sdc $dir/$level.func.sdc
set_propagated_clock [all_clocks]
stop_on_failures

report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 4 > $out/setup_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 4 > $out/hold_$corner.rpt
write_slacks $out/netlist_$corner.tsv
set channel [open $out/netlist_$corner.tsv a]
puts $channel "dangling\t[llength $dangling]"
foreach clock [all_clocks] {
    puts $channel "arrival_[get_name $clock]_ns\t[format %.6f [expr {1e-3 * [mean_clock_arrival $clock]}]]"
}
close $channel
puts [format "%s %s from the netlist: setup %.1f ps, hold %.1f ps" $level $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
