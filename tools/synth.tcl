source $env(SYNTH_SETTINGS)
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out $out/reports

set_thread_count $env(THREADS)

# libraries
# the first Vt read gives the flops and clock buffers, so RVT comes first
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use [concat $dont_use_cells $synth_dont_use]

# sources
set files {}
set channel [open $env(SYNTH_FILES)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $channel

set parameters {}
foreach pair $env(SYNTH_PARAMS) {
    lappend parameters -parameter $pair
}
read_rtl -top $top {*}$parameters $files

# registers as written
# scan, the equivalence check and signoff's rtl check pair registers by
# name, so none may be merged, dropped as constant or stored inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# clock gates
# a gate that some build proves always enabled would be dropped
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -stages $out/stages

report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 10 > $out/reports/synth_checks.txt
report_wns > $out/reports/synth_wns.txt
report_tns > $out/reports/synth_tns.txt

# threshold mix
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/reports/synth_vt.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-3s %7d" $flavour $count]
}
puts $report [format "slvt_pct %.1f" $share]
close $report

write_netlist $out/synth.v

if {$share > $slvt_max_pct} {
    puts stderr [format "SLVT cells are %.1f%% of %d, above %s%%" $share $total $slvt_max_pct]
    exit 1
}
