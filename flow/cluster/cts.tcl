source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# design at both corners
# the tile and the SRAMs come with a view for each corner, the SRAMs' one
# typical view standing in at both.
read_db $build/scan.odb
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_sdc -mode func $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set cts_wire_layer M5
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells

# tool settings
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# port buffers
# an input that reaches logic other than registers, buffers and inverters
# gets a buffer at the port, and so does an output that logic drives. the
# clocks enter their trees, and scan_en and test_mode get trees of their own.
set port_buffer_cell BUFx2_ASAP7_75t_R
set unbuffered_ports {core_clk fabric_clk scan_en test_mode}
proc plain_cell {master} {
    expr {[$master isSequential] || [regexp {^(BUF|INV)} [$master getName]]}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $unbuffered_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$bterm getIoType] eq "INPUT" && ![plain_cell $master]} {
            set logic 1
        }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![plain_cell $master]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer_cell \
            -buffer_name port_buffer -net_name port_net
    }
}

# timing repair removes buffers that gain nothing, port buffers too, so
# every buffer alone at a port is kept as it stands.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $unbuffered_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# sram clock pins
# the tree builder would put the SRAMs on the tiles' macro tree, clocked
# ahead of the spine's registers, so their pins leave the clock net now and
# join the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $program_cell $store_cell]} {
        set pin [$inst findITerm clk]
        dict set sram_clock_pins [$inst getName] $pin
        $pin disconnect
    }
}

# tile clock pins
# left on the clock net, the tiles join the builder's macro tree five
# buffers deep, and the spine's registers then wait a tile's insertion delay
# behind it. the tiles get a branch of their own from the port instead, built
# once the register tree stands.
set tile_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_cell} {
        set pin [$inst findITerm core_clk]
        lappend tile_clock_pins $pin
        $pin disconnect
    }
}

# clock trees
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
# at a limit of 30 ps the builder kept back 55 ps for legalizing and routing
# and built the register tree 80 to 120 ps deeper for 7 to 16 ps less skew; a
# grade may set its own limit
if {![info exists cts_max_skew]} {
    set cts_max_skew 60
}
set cts_max_slew 50
set cts_leaf_size 40
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_leaf_size
report_cts -out_file $reports/cts_tree.rpt

# register tree leaves
# nets reached from core_clk through buffers alone, with register clock
# pins on them, are the ungated leaves of the register tree.
proc ungated_leaves {block port} {
    set leaves {}
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^BUF} [$master getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set front $next
    }
    return $leaves
}

# each SRAM clock pin gets a buffer of its own beside it, a copy of the
# leaf buffer that passes nearest, fed from that leaf buffer's input. the
# SRAM is then clocked with the spine's registers, and the wire to a far
# SRAM loads no leaf.
set leaf_points {}
foreach net [ungated_leaves $block core_clk] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend leaf_points [list $net $x $y]
        }
    }
}
if {![llength $leaf_points]} {
    error "core_clk has no ungated leaf net"
}
set sram_index 0
dict for {name pin} $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach point $leaf_points {
        lassign $point net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set sram_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$sram_index"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$sram_buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $sram_buffer setLocation $x $y
    $sram_buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from a copy of %s, whose leaf passes %.1f um away" $name \
        [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
    incr sram_index
}

# tile branch
# A buffer at the spine's top edge, under the channel from the port, drives
# both the register tree and a branch to the tiles. the branch has a root
# at the spine's centre, a buffer for each half and one for each column,
# which drives the column's two tile pins.
set tile_branch_buffer BUFx16f_ASAP7_75t_R
proc place_clock_buffer {block master name input x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set pin_ys [lmap pin $tile_clock_pins {ord::dbu_to_microns [lindex [$pin getAvgXY] 2]}]
set spine_top [tcl::mathfunc::max {*}$pin_ys]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + $spine_top) / 2}]

set port_net [[$block findBTerm core_clk] getNet]
set register_loads [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set port_buffer_net [place_clock_buffer $block $tile_branch_buffer clkbuf_port $port_net $centre_x [expr {$spine_top - 2.0}]]
foreach load $register_loads {
    $load disconnect
    $load connect $port_buffer_net
}
# a grade whose tile has a deeper tree of its own may feed the branch's root
# from the port's net, ahead of the port buffer (tile_branch_from_port)
if {![info exists tile_branch_from_port]} {
    set tile_branch_from_port 0
}
set tile_feed_net [expr {$tile_branch_from_port ? $port_net : $port_buffer_net}]
set tile_root_net [place_clock_buffer $block $tile_branch_buffer clkbuf_tile_root $tile_feed_net $centre_x $centre_y]

set columns {}
foreach pin $tile_clock_pins {
    dict lappend columns [lindex [$pin getAvgXY] 1] $pin
}
foreach half {west east} {
    set column_xs [lmap x [lsort -integer [dict keys $columns]] {
        if {($half eq "west") != ([ord::dbu_to_microns $x] < $centre_x)} continue
        set x
    }]
    set half_x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$column_xs] / [llength $column_xs]}]]
    set half_net [place_clock_buffer $block $tile_branch_buffer clkbuf_tile_$half $tile_root_net $half_x $centre_y]
    foreach x $column_xs {
        set column [lsearch [lsort -integer [dict keys $columns]] $x]
        set column_net [place_clock_buffer $block $tile_branch_buffer clkbuf_tile_column_$column $half_net \
            [ord::dbu_to_microns $x] $centre_y]
        foreach pin [dict get $columns $x] {
            $pin connect $column_net
        }
    }
}

# the branch's spans run 45 to 170 um, where wire delay dominates, so its
# nets are routed at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
    if {[$net getName] eq "core_clk" || [string match clkbuf_port* [$net getName]]
            || [string match clkbuf_tile_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
detailed_placement

# port delays are measured from the mean register arrival once the tree
# stands, so the constraints are read again here. shift mode gets scenes of
# its own, so that repair also sees its hold, such as the removal of the
# reset pins at the synchronizers, which only test_mode opens.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# insertion delay
# the tile's own insertion delay is its view's max_clock_tree_path at the
# slew of the clock at its pin. arrivals are midway between early and late,
# as sign-off takes them.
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

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == core_clk"]
set tile_libs [dict create slow [lindex $::env(MACRO_LIBS) 0] fast [lindex $::env(FAST_MACRO_LIBS) 0]]
proc tile_register_arrivals {corner} {
    global tile_pins tile_libs
    set slew_side [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]
    lmap pin $tile_pins {
        expr {[pin_arrival $pin $corner] + [clock_tree_path [dict get $tile_libs $corner] [get_property $pin $slew_side]]}
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# spine registers' mean arrival less the tiles' registers'
proc branch_offset {corner} {
    set registers [dict values [dict get [::clock_arrival::sinks core_clk] $corner]]
    expr {[mean $registers] - [mean [tile_register_arrivals $corner]]}
}

# branch balance
# buffers go ahead of whichever branch is early, one at a time, until the
# offset at the slow corner changes sign; the last is kept only if it
# brought the two closer.
set delay_buffer BUFx8_ASAP7_75t_R
set balance_steps 12
proc delay_ahead {block net loads name} {
    set master [[ord::get_db] findMaster $::delay_buffer]
    set inst [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    foreach load $loads {
        $load disconnect
        $load connect $delayed
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $delayed
    $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc undo_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set port_buffer_net [[[$block findInst clkbuf_port] findITerm Y] getNet]
set tile_feed_net [[[$block findInst clkbuf_tile_root] findITerm A] getNet]
set tile_head [[$block findInst clkbuf_tile_root] findITerm A]
proc balance_error {} {
    expr {max(abs([branch_offset slow]), abs([branch_offset fast]))}
}
set balance_log [open $reports/cts_balance.rpt w]
detailed_placement
estimate_parasitics -placement
set offset [branch_offset slow]
set error [balance_error]
puts $balance_log [format "start: spine - tile %.1f ps slow, %.1f ps fast" $offset [branch_offset fast]]
for {set step 0} {$step < $balance_steps} {incr step} {
    if {$offset > 0} {
        set inst [delay_ahead $block $tile_feed_net [list $tile_head] clkbuf_tile_delay_$step]
        set tile_head [$inst findITerm A]
    } else {
        set loads [lmap iterm [$port_buffer_net getITerms] {
            if {$iterm eq $tile_head || ![$iterm isInputSignal]} continue
            set iterm
        }]
        set inst [delay_ahead $block $port_buffer_net $loads clkbuf_register_delay_$step]
    }
    detailed_placement
    estimate_parasitics -placement
    set next [branch_offset slow]
    set next_error [balance_error]
    puts $balance_log [format "%s: spine - tile %.1f ps slow, %.1f ps fast" [$inst getName] $next [branch_offset fast]]
    if {$next_error >= $error} {
        if {[string match clkbuf_tile_delay_* [$inst getName]]} {
            set tile_head [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set iterm
            }] 0]
        }
        set name [$inst getName]
        undo_delay $inst
        detailed_placement
        estimate_parasitics -placement
        puts $balance_log "$name taken back"
        break
    }
    set offset $next
    set error $next_error
}
puts $balance_log [format "end: spine - tile %.1f ps slow, %.1f ps fast" [branch_offset slow] [branch_offset fast]]
close $balance_log

# test control trees
# both modes hold scan_en and test_mode constant, and repair leaves
# constant nets alone, so the case analysis is lifted while slew and load
# are repaired.
set slew_margin 10
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 $test_controls

# timing repair at both corners
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $program_cell || ref_name == $store_cell" *] \
    -filter "name == clk"]
set insertion [open $reports/cts_insertion.rpt w]
puts $insertion [format "%-6s %-26s %6s %6s %6s" corner "arrival, ps" min mean max]
foreach corner {slow fast} slew_side {slew_max_rise slew_min_rise} {
    set tile_arrivals {}
    set tile_registers {}
    foreach pin $tile_pins {
        set arrival [pin_arrival $pin $corner]
        lappend tile_arrivals $arrival
        lappend tile_registers [expr {$arrival + [clock_tree_path [dict get $tile_libs $corner] \
            [get_property $pin $slew_side]]}]
    }
    set registers {}
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
        if {![get_property [$pin instance] is_macro]
            && [get_property [$pin instance] ref_name] ni [list $program_cell $store_cell]} {
            lappend registers $time
        }
    }
    set fabric [dict values [dict get [::clock_arrival::sinks fabric_clk] $corner]]
    set srams [lmap pin $sram_pins {pin_arrival $pin $corner}]
    set target [expr {[tcl::mathop::+ {*}$tile_registers] / [llength $tile_registers]}]
    puts $insertion [format "%-6s %-26s %s" $corner "tile clock pins" [spread $tile_arrivals]]
    puts $insertion [format "%-6s %-26s %s" $corner "tile registers (pin + I)" [spread $tile_registers]]
    puts $insertion [format "%-6s %-26s %s" $corner "spine core registers" [spread $registers]]
    puts $insertion [format "%-6s %-26s %s" $corner "sram clock pins" [spread $srams]]
    puts $insertion [format "%-6s %-26s %s" $corner "fabric registers" [spread $fabric]]
    puts $insertion [format "%-6s %-26s %6.1f" $corner "spine mean - tile mean" \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $target}]]
    puts $insertion [format "%-6s %-26s %6.1f" $corner "sram mean - tile mean" \
        [expr {[tcl::mathop::+ {*}$srams] / [llength $srams] - $target}]]
}
close $insertion

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_limits.rpt
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_tns -max -digits 1 > $reports/cts_tns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold_wns.rpt
report_tns -min -digits 1 > $reports/cts_hold_tns.rpt
report_design_area > $reports/cts_area.rpt

write_db $build/cts.odb
write_def $build/cts.def
