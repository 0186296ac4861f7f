set out $::env(CHECK_OUT)
file mkdir $out
set failures {}

read_db $::env(CHECK_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# every constraint matches something
sta::redirect_file_begin $out/sdc.log
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
sta::redirect_file_end
set log [open $out/sdc.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {(WARNING|ERROR) STA-} $line]} {
        lappend failures "constraint: $line"
    }
}
close $log

# every endpoint constrained, no loop, every register clocked
sta::redirect_file_begin $out/check_setup.log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set log [open $out/check_setup.log]
foreach line [split [read $log] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "setup: $line"
    }
}
close $log

# macros inside the core, apart, in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

set report [open $out/check_placed.txt w]
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report "[llength $failures] failures, $unconnected unconnected supply pins, [llength $macros] macros"
close $report
puts "placed checks: [llength $failures] failures, $unconnected unconnected supply pins, [llength $macros] macros"
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
        puts "FAIL: $failure"
    }
    exit 1
}
