# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock
# ============================================================================
# Run under the flow's stage hook with START_DB set to a database from the
# clock tree on, and SPEF to its parasitics where they were extracted.

source [file dirname [info script]]/../flow/corners.tcl

# ============================================================================
# Limits
# ============================================================================
# Insertion at most 0.4 of the core period, skew among the registers of a
# clock at most 5% of it. Sign-off holds the registers on port paths to
# 30 ps of their clock's mean, and the two clock ports may arrive 20 ps
# apart, so the crossing registers are matched to that.
set insertion_limit   400
set skew_limit        50
set port_limit        30
set crossing_limit    20
set clocks            {clk_core clk_reg}

# The SRAM inputs need about 50 ps of hold, so each macro clock, its gate
# and buffer counted, arrives before its registers' mean clock: never
# after it, and at most 120 ps before it, which paths into a macro lose
# from their cycle. Each of the 20 macro clock pins has a gate of its own,
# and a buffer, not the gate, drives the pin.
set sram_lead_least   0
set sram_lead_most    120
set sram_pin_count    20

# ============================================================================
# Parasitics
# ============================================================================
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_constraints_after_tree

# ============================================================================
# Arrivals
# ============================================================================
proc arrival_of {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# {pin time} of each pin that the clock reaches
proc arrivals {pins corner} {
    set found {}
    foreach pin $pins {
        set time [arrival_of $pin $corner]
        if {$time ne ""} {
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}

proc spread {times} {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# ============================================================================
# Pins
# ============================================================================
set failures 0
proc figure_least {name value limit text} {
    set passed [expr {$value >= $limit}]
    puts [format "%-6s %-34s %8.1f ps  %-14s %s" \
              [expr {$passed ? "PASS" : "FAIL"}] $name $value [format "least %s ps" $limit] $text]
    if {!$passed} {
        incr ::failures
    }
}

proc figure {name value limit text} {
    set passed [expr {$limit eq "" || $value <= $limit}]
    set bound  [expr {$limit eq "" ? "" : [format "limit %s ps" $limit]}]
    puts [format "%-6s %-34s %8.1f ps  %-14s %s" \
              [expr {$limit eq "" ? "" : $passed ? "PASS" : "FAIL"}] $name $value $bound $text]
    if {!$passed} {
        incr ::failures
    }
}

foreach clock $clocks {
    set register_pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_clock_gate]} continue
        if {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory]} continue
        lappend register_pins($clock) $pin
        dict set clock_pin_of [get_full_name [$pin instance]] $pin
    }
    if {![llength $register_pins($clock)]} {
        error "clock_report: $clock reaches no register"
    }
}

# SRAM clock pins, each behind a clock gate and a buffer
set block [ord::get_db_block]
set sram_pins 0
set hold_buffers 0
foreach cell [get_cells *] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set iterm  [$block findITerm [get_full_name $pin]]
        set driver ""
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver ne "" && [string match hold* [$driver getName]]} {
            incr hold_buffers
        }
        if {![get_property $pin is_clock]} continue
        incr sram_pins
        foreach clock [get_property $pin clocks] {
            lappend macro_pins([get_name $clock]) $pin
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "FAIL   [get_full_name $pin] is not driven by a buffer"
            incr failures
            continue
        }
        set gate ""
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach other [[$input getNet] getITerms] {
                if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                    set gate [$other getInst]
                }
            }
        }
        if {$gate eq ""} {
            puts "FAIL   [get_full_name $pin] has no clock gate ahead of its buffer"
            incr failures
        }
    }
}
if {$sram_pins != $sram_pin_count} {
    puts "FAIL   $sram_pins SRAM clock pins found, expected $sram_pin_count"
    incr failures
}
puts "clock_report: $sram_pins SRAM clock pins; $hold_buffers macro input pins driven by a hold buffer"

# Registers on port paths: those that an input reaches, and those that
# reach an output. The clock ports are left out, and so are the inputs
# that the functional constraints hold by case analysis, because their
# fan-out (every scan flop's enable) carries no timed path.
set held_inputs {scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clocks $held_inputs]} {
        lappend inputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
                    [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $name]} {
        dict set port_registers $name [dict get $clock_pin_of $name]
    }
}

# Core registers that exchange data with clk_reg registers
set crossing {}
set reg_cells {}
foreach pin $register_pins(clk_reg) {
    dict set reg_cells [get_full_name [$pin instance]] 1
}
set reg_outputs [all_registers -clock clk_reg -output_pins]
set reg_inputs  [all_registers -clock clk_reg -data_pins]
foreach pin [concat [get_fanout -from $reg_outputs -endpoints_only] \
                    [get_fanin -to $reg_inputs -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $name] && ![dict exists $reg_cells $name]} {
        dict set crossing $name [dict get $clock_pin_of $name]
    }
}

# ============================================================================
# Figures
# ============================================================================
foreach corner $corners {
    puts "clock_report: corner $corner"
    foreach clock $clocks {
        set times($clock) [arrivals $register_pins($clock) $corner]
        lassign [spread $times($clock)] early mean late
        set mean_of($clock) $mean
        figure "$clock insertion" $mean $insertion_limit \
            [format "%d registers, %.1f to %.1f ps" [dict size $times($clock)] $early $late]
        set ordered [lsort -real -stride 2 -index 1 $times($clock)]
        figure "$clock skew" [expr {$late - $early}] $skew_limit \
            "[lindex $ordered 0] to [lindex $ordered end-1]"

        set worst 0.0
        set worst_pin ""
        dict for {name pin} $port_registers {
            set pin_name [get_full_name $pin]
            if {![dict exists $times($clock) $pin_name]} continue
            set off [expr {abs([dict get $times($clock) $pin_name] - $mean)}]
            if {$off >= $worst} {
                set worst $off
                set worst_pin $pin_name
            }
        }
        if {$worst_pin ne ""} {
            figure "$clock port registers off mean" $worst $port_limit $worst_pin
        }

        if {[info exists macro_pins($clock)]} {
            set macro_times [arrivals $macro_pins($clock) $corner]
            lassign [spread $macro_times] first _ last
            figure_least "$clock SRAM clock lead, least" [expr {$mean - $last}] $sram_lead_least \
                [format "%d pins, %.1f to %.1f ps" [dict size $macro_times] $first $last]
            figure "$clock SRAM clock lead, most" [expr {$mean - $first}] $sram_lead_most ""
            if {[dict size $macro_times] != $sram_pin_count} {
                puts "FAIL   $clock reaches [dict size $macro_times] SRAM clock pins, expected $sram_pin_count"
                incr failures
            }
        }
    }

    set core_times [arrivals [dict values $crossing] $corner]
    if {[dict size $core_times]} {
        lassign [spread $core_times] _ core_mean _
        figure "clk_reg against crossing registers" [expr {abs($mean_of(clk_reg) - $core_mean)}] \
            $crossing_limit [format "%d core registers at %.1f ps" [dict size $core_times] $core_mean]
    }
}

if {$failures} {
    puts "clock_report: $failures figures over their limits"
    exit 1
}
puts "clock_report: every figure within its limit"
