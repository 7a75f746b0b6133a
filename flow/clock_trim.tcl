# ============================================================================
# clock_trim.tcl : clk_reg delay chain matched on extracted wires
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================
# The chain ahead of clk_reg's tree is matched on estimated wires when the
# tree is built. Extraction of the routed tree makes clk_core's long
# branches faster and leaves the chain, whose delay is in its cells, as
# it was, so that clk_reg came out 26 to 36 ps late at SS. The chain is
# shortened here until the gap is within half a buffer.
set crossing_limit  20

proc arrival_of {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [arrival_of $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clock_trim: no clock arrival among [llength $pins] pins"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {![get_property $cell is_macro] && ![get_property $cell is_memory] &&
            ![get_property $cell is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ============================================================================
# Crossing registers
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree

set reg_pins  [register_clock_pins clk_reg]
set core_pins {}
foreach pin [register_clock_pins clk_core] {
    dict set core_pins [get_full_name [$pin instance]] $pin
}
set crossing {}
foreach pin [concat [get_fanout -from [all_registers -clock clk_reg -output_pins] -endpoints_only] \
                    [get_fanin -to [all_registers -clock clk_reg -data_pins] -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core_pins $name]} {
        lappend crossing [dict get $core_pins $name]
    }
}
set crossing [lsort -unique $crossing]

# ============================================================================
# Chain
# ============================================================================
# The chain's buffers in order from the port
set chain {}
set net [[$block findBTerm clk_reg] getNet]
while 1 {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clk_reg_delay* [$inst getName]]} {
            set next $inst
        }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
}
puts "clock_trim: [llength $chain] buffers in the chain"

set gap [expr {[mean_arrival $reg_pins SS] - [mean_arrival $crossing SS]}]
set removed {}
if {[llength $chain] > 0} {
    set first [lindex $chain 0]
    set step  [expr {[arrival_of [get_pins "[$first getName]/Y"] SS] -
                     [arrival_of [get_pins "[$first getName]/A"] SS]}]
    set count [expr {min([llength $chain], int(round($gap / $step)))}]
    puts [format "clock_trim: clk_reg %.1f ps after its crossing registers at SS, %.1f ps a buffer" $gap $step]
    if {$count > 0} {
        set removed [lmap inst [lrange $chain end-[expr {$count - 1}] end] {$inst getName}]
    }
}

# ============================================================================
# Removal and routing
# ============================================================================
# The chain's last buffers go, and the nets they joined are routed again.
if {[llength $removed]} {
    set touched {}
    foreach name $removed {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    global_route -start_incremental
    remove_buffers {*}$removed
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1
    puts "clock_trim: [drt::detailed_route_num_drvs] violations after detailed routing"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_constraints_after_tree
}
puts "clock_trim: [llength $removed] buffers removed: $removed"

foreach corner {SS FF} {
    set gap [expr {[mean_arrival $reg_pins $corner] - [mean_arrival $crossing $corner]}]
    puts [format "clock_trim: clk_reg %.1f ps after its crossing registers at %s" $gap $corner]
    if {abs($gap) > $crossing_limit} {
        error "clock_trim: clk_reg and its crossing registers lie [format %.1f $gap] ps apart at $corner"
    }
}
report_corners trimmed

save_stage 5_3_trim
