source [file join [file dirname [info script]] common.tcl]
load_stage 3_power

# SCAN FLOPS
# Every plain flop becomes a scan flop with the same connections and name. The scan input
# stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan [[ord::get_db] findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $plain_flop_pattern [$master getName]]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now $scan_master"

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match $scan_pattern [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "not scanned: [$inst getName] ([$master getName])"
        incr left
    }
}
puts "scan swap: $left sequential cells left without scan"

global_connect
save_stage 4_scan_swap
