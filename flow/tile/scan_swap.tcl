source flow/tile/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc keeps_plain {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# flops and their twins
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} continue
    if {![dict exists $scan_twins $base]} continue
    if {[keeps_plain [$inst getName] $scan_keep_plain]} continue
    lappend flops [list $inst [$db findMaster "[dict get $scan_twins $base]_$suffix"]]
}

# swap
# SDFH has QN only, as DFFHQN has; a flop with Q gets an inverter behind
# the twin's QN, so that its readers see the same value
set inverted 0
foreach pair $flops {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$pin eq "Q"} {
            set stored [odb::dbNet_create $block "${name}_qn"]
            [$scan_flop findITerm QN] connect $stored
            set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] "${name}_qinv"]
            [$inverter findITerm A] connect $stored
            [$inverter findITerm Y] connect $net
            incr inverted
        } else {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops, $inverted with an inverter behind QN"

write_db $build/scan.odb
write_def $build/scan.def
