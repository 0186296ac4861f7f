# worst slack of each tile port group, flat across both levels and in the
# tile alone against its own budgets, at one corner in func mode

set out $::env(CROSSING_OUT)
set groups {
    bundle {bundle_valid bundle_data*}
    reset {core_rst_n}
    west {bnd_word*}
    east {exp_* flag_*}
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# flat
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design lea_cluster
read_spef $::env(CLUSTER_SPEF)
set tiles [get_cells -hierarchical -filter "ref_name == lea_tile"]
if {[llength $tiles] != 8} {
    puts "FAIL: [llength $tiles] tile instances found, not 8"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

proc group_slack {pins} {
    set paths [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set flat {}
foreach {group patterns} $groups {
    set pins {}
    foreach tile $tiles {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet [get_full_name $tile]/$pattern]
        }
    }
    if {[llength $pins] == 0} {
        puts "FAIL: no tile pins for $group"
        exit 1
    }
    dict set flat $group [group_slack $pins]
}

# tile alone
sta::clear_sta
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design lea_tile
read_spef $::env(TILE_SPEF)
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set report [open $out w]
# the tile's slack is taken at its input budget, so flat less tile is the
# cluster's side against that budget
puts $report "group flat_slack_ps tile_slack_ps budget_margin_ps"
foreach {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports -quiet $pattern]
    }
    set tile_slack [group_slack $ports]
    set flat_slack [dict get $flat $group]
    if {$tile_slack eq "" || $flat_slack eq ""} {
        puts "FAIL: no path through $group"
        exit 1
    }
    puts $report [format "%s %.1f %.1f %.1f" $group $flat_slack $tile_slack [expr {$flat_slack - $tile_slack}]]
}
close $report
puts "crossing slacks written to $out"
