set dir $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc stop_on_failures {} {
    if {$::failures > 0} {
        puts "$::level: $::failures failures"
        exit 1
    }
}

# a view that the tool can't read stops the session at once
proc read_view {command file} {
    if {![file readable $file]} {
        fail "[file tail $file] is missing"
        stop_on_failures
    }
    if {[catch {$command $file} message]} {
        fail "[file tail $file] can't be read: $message"
        stop_on_failures
    }
}

# {name direction} of every signal pin in a view against the LEF's
proc compare_pins {view pins} {
    dict for {name direction} $::lef_pins {
        if {![dict exists $pins $name]} {
            fail "pin $name of $::level.lef is not in $view"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "pin $name is $direction in $::level.lef but [dict get $pins $name] in $view"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $::lef_pins $name]} {
            fail "pin $name of $view is not in $::level.lef"
        }
    }
}

# abstracts
read_view read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_view read_lef $lef
}
read_view read_lef $dir/$level.lef

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$level.lef holds no macro $top"
    stop_on_failures
}

# supply pins are compared only with the Liberty cell's pg_pin groups,
# because the netlist has none
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } else {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
if {[dict size $lef_pins] == 0} {
    fail "$level.lef gives $top no signal pin"
}

# kit and macro timing views of the corner
foreach lib $::env(LIB_FILES) {
    read_view read_liberty $lib
}

# worst slack in ns of the paths that the arguments select, with the clock of
# the port's external delay
proc worst_slack {side clock_of args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    set end [lindex $ends 0]
    set clock [expr {$clock_of eq "start" ? [get_property $end startpoint_clock] : [$end target_clk]}]
    format "%.6f\t%s" [expr {1e9 * [$end slack]}] [expr {$clock in {NULL {}} ? "" : [get_name $clock]}]
}

# the same slacks for every view, so that the report can set them side by side
proc write_slacks {file} {
    set channel [open $file w]
    puts $channel "setup_ns\t[worst_slack max end]"
    puts $channel "hold_ns\t[worst_slack min end]"
    puts $channel "input_setup_ns\t[worst_slack max start -from [all_inputs -no_clocks]]"
    puts $channel "input_hold_ns\t[worst_slack min start -from [all_inputs -no_clocks]]"
    puts $channel "output_setup_ns\t[worst_slack max end -to [all_outputs]]"
    puts $channel "output_hold_ns\t[worst_slack min end -to [all_outputs]]"
    close $channel
}
