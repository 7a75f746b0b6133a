# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm $scan_enable_port] getNet]
array set twin $scan_twins

# The scan twin has two pins more, so the flop is made anew under its own
# name, on its own nets and in its own place.
proc replace_master {inst master} {
    set block  [ord::get_db_block]
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set pins   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {$status ni {NONE UNPLACED}} {
        $inst setOrient $orient
        $inst setOrigin {*}$origin
        $inst setPlacementStatus $status
    }
    return $inst
}

# ============================================================================
# Flops
# ============================================================================
# Every flop but the synchronizers' becomes its scan twin with the scan
# enable on SE. Scan data stays open until the chains are stitched.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(D(?:FF|HL|LL)\w*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} continue
    if {[regexp $sync_name_pattern [$inst getName]]} {
        incr kept
        continue
    }
    if {![info exists twin($base)]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    set inst [replace_master $inst [$db findMaster $twin($base)_ASAP7_75t_$vt]]
    [$inst findITerm SE] connect $scan_net
    incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================
# Gates that synthesis inferred have their test enable tied low. It joins
# the scan enable, so that shift clocks every flop.
set ties {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net    [$enable getNet]
    if {$net eq $scan_net} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            $enable disconnect
            $enable connect $scan_net
            lappend ties [$driver getInst]
            incr gates
            break
        }
    }
}
foreach tie [lsort -unique $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

puts "scan: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates on $scan_enable_port"

save_stage 2_6_scan
