# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Scan flops by clock port
# ============================================================================
# The clock is traced back through buffers, inverters and clock gates to
# its port, since no tree is built yet.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set flops(clk_core) {}
set flops(clk_reg)  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "scan: the clock of [$inst getName] comes from '$port', not from a clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops($port) [list $inst $x $y]
}

# ============================================================================
# Chain order
# ============================================================================
# The core flops are cut into bands of equal count from south to north. A
# chain runs east along the upper half of its band and back west along the
# lower half, so both of its ends lie near the scan pins on the west edge.
proc u_turn {members} {
    set members [lsort -integer -index 2 $members]
    set half    [expr {[llength $members] / 2}]
    set lower   [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper   [lsort -integer -index 1 [lrange $members $half end]]
    lmap entry [concat $upper $lower] {lindex $entry 0}
}

set core_flops [lsort -integer -index 2 $flops(clk_core)]
set count      [llength $core_flops]
set first      0
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set length [expr {$count / $scan_chains_core + ($chain < $count % $scan_chains_core)}]
    set chains($chain) [u_turn [lrange $core_flops $first [expr {$first + $length - 1}]]]
    incr first $length
}
set chains($scan_chain_reg) [u_turn $flops(clk_reg)]

# ============================================================================
# Stitching
# ============================================================================
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The port buffer that synthesis put
# there takes the last flop instead of the constant.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    foreach driver [$port_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
            return
        }
        $driver disconnect
    }
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
    odb::dbNet_destroy $port_net
}

foreach chain [lsort -integer [array names chains]] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $chains($chain) {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "scan: chain $chain holds [llength $chains($chain)] flops"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

save_stage 3_3_stitch
