# ============================================================================
# port_paths.tcl : timing paths from input ports to output ports
# ============================================================================
# Run under the flow's stage hook with START_DB set to the routed database,
# SPEF to its parasitics, SDC to the functional constraints and CORNERS to
# one corner.

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/corners.tcl

# ============================================================================
# Allowed paths
# ============================================================================
# Pairs {input output} that the interface specification names with a
# reason. It names none: every AXI output is driven from a register.
set allowed {}

# ============================================================================
# Parasitics and mode
# ============================================================================
read_spef $::env(SPEF)
read_constraints_after_tree

# The flow frees the scan enable, and functional mode holds it at 0.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Paths
# ============================================================================
# The worst path of each pair, for setup and hold. Unconstrained paths are
# listed too, so that a missing budget cannot hide a path.
set inputs  [all_inputs]
set outputs [all_outputs]
set found {}
foreach check {max min} {
    set ends [find_timing_paths -from $inputs -to $outputs -path_delay $check -unconstrained \
                  -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
    foreach end $ends {
        set pair [list [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
        set slack [expr {[$end is_unconstrained] ? "unconstrained" : [format %.1f [expr {[$end slack] * 1e12}]]}]
        dict lappend found $pair "$check $slack"
    }
}

# Pairs that logic joins but the mode's case analysis leaves untimed
foreach port $inputs {
    dict set input_names [get_full_name $port] 1
}
set untimed {}
foreach port $outputs {
    set output [get_full_name $port]
    foreach start [get_fanin -to $port -startpoints_only -trace_arcs all] {
        set input [get_full_name $start]
        if {[dict exists $input_names $input] && ![dict exists $found [list $input $output]]} {
            dict lappend untimed $input $output
        }
    }
}

# ============================================================================
# Report
# ============================================================================
puts [format "port_paths: corner %s, constraints %s" [lindex $corners 0] $sdc_file]
set failures 0
dict for {pair slacks} $found {
    lassign $pair input output
    set reason [expr {[dict exists $allowed $pair] ? [dict get $allowed $pair] : ""}]
    if {$reason eq ""} {
        incr failures
    }
    puts [format "%-7s %-20s -> %-20s slack (ps) %-34s %s" \
              [expr {$reason eq "" ? "FAIL" : "ALLOWED"}] $input $output [join $slacks ", "] $reason]
}
dict for {input reached} $untimed {
    puts [format "untimed %-20s -> %d outputs, joined by logic but not timed in this mode: %s" \
              $input [llength $reached] [join [lsort $reached] " "]]
}

if {$failures} {
    puts "port_paths: $failures input-to-output paths that the interface does not name"
    exit 1
}
if {[dict size $found]} {
    puts "port_paths: [dict size $found] input-to-output paths, each named by the interface"
} else {
    puts "port_paths: no timing path from an input port to an output port"
}
