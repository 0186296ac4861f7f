# clock arrivals of the routed cluster on extracted wires, as the clock tree
# stage reports them at placement: the tiles' registers (pin arrival and the
# view's insertion) against the spine's registers and the srams, slow and fast
source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/eco.odb
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

proc clock_tree_path {lib_file slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of core_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc spread {values} {
    format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == core_clk"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $program_cell || ref_name == $store_cell" *] \
    -filter "name == clk"]
set tile_libs [dict create slow [lindex $::env(MACRO_LIBS) 0] fast [lindex $::env(FAST_MACRO_LIBS) 0]]
set report [open $reports/route_insertion.rpt w]
puts $report [format "%-6s %-26s %6s %6s %6s" corner "arrival, ps" min mean max]
foreach corner {slow fast} slew_side {slew_max_rise slew_min_rise} {
    set tile_registers [lmap pin $tile_pins {
        expr {[pin_arrival $pin $corner] + [clock_tree_path [dict get $tile_libs $corner] [get_property $pin $slew_side]]}
    }]
    set registers {}
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
        if {![get_property [$pin instance] is_macro]
            && [get_property [$pin instance] ref_name] ni [list $program_cell $store_cell]} {
            lappend registers $time
        }
    }
    set srams [lmap pin $sram_pins {pin_arrival $pin $corner}]
    puts $report [format "%-6s %-26s %s" $corner "tile registers (pin + I)" [spread $tile_registers]]
    puts $report [format "%-6s %-26s %s" $corner "spine core registers" [spread $registers]]
    puts $report [format "%-6s %-26s %s" $corner "sram clock pins" [spread $srams]]
    puts $report [format "%-6s %-26s %6.1f" $corner "tile mean - spine mean" [expr {[mean $tile_registers] - [mean $registers]}]]
}
close $report
