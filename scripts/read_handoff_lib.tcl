source [file dirname [info script]]/handoff_pins.tcl

# timing view against the abstract
set lib_file $dir/${level}_$corner.lib
read_view read_liberty $lib_file
set cells [get_lib_cells */$top]
if {[llength $cells] != 1} {
    fail "[file tail $lib_file] holds no cell $top, or another view holds one too"
    stop_on_failures
}
set cell [lindex $cells 0]
set lib_pins {}
set lib_supplies {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
        lappend lib_supplies [$port name]
    } else {
        dict set lib_pins [$port name] [string map {bidirect inout} [sta::liberty_port_direction $port]]
    }
}
$iterator finish
compare_pins [file tail $lib_file] $lib_pins
foreach supply $lef_supplies {
    if {$supply ni $lib_supplies} {
        fail "supply pin $supply of $level.lef is no pg_pin of [file tail $lib_file]"
    }
}
stop_on_failures

# one instance of the view in a shell with the same ports, as the next level
# places it
set buses {}
foreach name [dict keys $lib_pins] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}
set shell ${top}_shell
set channel [open $out/${shell}_$corner.v w]
puts $channel "module $shell ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set direction [dict get $lib_pins [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  $direction $range$base;"
}
set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
puts $channel "  $top u_$top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_view read_verilog $out/${shell}_$corner.v
if {[catch {link_design $shell} message]} {
    fail "$level view at $corner can't be placed in a shell: $message"
    stop_on_failures
}

# functional constraints as the next level reads them, clocks propagated to
# the pins. the budgets then count from the pin, not from the mean arrival at
# the registers inside, so every port slack moves by about that arrival.
read_view read_sdc $dir/$level.func.sdc
set_propagated_clock [all_clocks]
stop_on_failures

report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 4 > $out/lib_setup_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 4 > $out/lib_hold_$corner.rpt
write_slacks $out/liberty_$corner.tsv
puts [format "%s %s from the Liberty view, budgets counted from the pins: setup %.1f ps, hold %.1f ps" $level $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
