# ============================================================================
# worst_paths.tcl : worst endpoints of one mode and corner
# ============================================================================
# Run under the flow's stage hook with START_DB set to the routed database,
# SPEF to its parasitics, SDC to the mode's constraints, CORNERS to one
# corner, WORST_CHECK to setup or hold and WORST_COUNT to the number of
# endpoints. One corner a session, because with several loaded the clock
# latencies of the corners mix. The table goes to the log and to REPORT.

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/corners.tcl

set corner [lindex $corners 0]
set check  $::env(WORST_CHECK)
set count  $::env(WORST_COUNT)
set path_delay [dict get {setup max hold min} $check]

# ============================================================================
# Parasitics and mode
# ============================================================================
# The constraints are read again once the parasitics are in. The flow
# frees the scan enable, and this read gives back the mode's own case
# analysis.
read_spef $::env(SPEF)
read_sdc $sdc_file

# ============================================================================
# Clock arrivals
# ============================================================================
# Late arrival for setup, early for hold, in ps
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r\\s+(-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "worst_paths: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {$::check eq "setup" ? $late : $early}]
}

# The register whose clock the port budgets count from
proc reference_pin {clock} {
    if {![dict exists $::reference_pins $clock]} {
        set options [at_mean_arrival $clock]
        set index [lsearch -exact $options -reference_pin]
        if {$index < 0} {
            error "worst_paths: no reference register for $clock"
        }
        dict set ::reference_pins $clock [lindex $options $index+1]
    }
    return [dict get $::reference_pins $clock]
}
set reference_pins {}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "worst_paths: [get_full_name $instance] has no clock pin"
}

# Launch edge in ps: the last edge of the launch clock before the capture
# edge for setup, at it for hold. Both clocks rise at time 0.
proc launch_edge {clock capture} {
    set period [get_property [get_clocks $clock] period]
    set edges [expr {floor(($capture + 0.001) / $period)}]
    if {$::check eq "setup" && abs($edges * $period - $capture) < 0.001} {
        set edges [expr {$edges - 1}]
    }
    return [expr {$edges * $period}]
}

# ============================================================================
# Delay split
# ============================================================================
# Cell, wire and macro clock-to-output delay of the data path, the port
# budgets, and the skew of the capture clock over the launch clock. The
# skew takes in the reconvergence adjustment, which the timer adds to the
# required time, so a positive skew helps setup and costs hold.
proc split_path {end} {
    set points  [$end points]
    set start   [lindex $points 0]
    set pin     [$start pin]
    set clock   [get_name [$end startpoint_clock]]
    set capture [expr {[$end target_clk_time] * 1e12}]
    set edge    [launch_edge $clock $capture]
    set first   [expr {[$start arrival] * 1e12 - $edge}]

    set cell 0.0
    set wire 0.0
    set macro 0.0
    set port_in 0.0
    if {[get_property $pin is_port]} {
        set launch [clock_arrival [reference_pin $clock] $clock]
        set port_in [expr {$first - $launch}]
        if {$port_in < -1.0} {
            error "worst_paths: input [get_full_name $pin] arrives before its reference"
        }
    } else {
        set instance [$pin instance]
        set launch [clock_arrival [clock_pin $instance] $clock]
        set to_output [expr {$first - $launch}]
        if {$to_output < 0.0 || $to_output > 1000.0} {
            error "worst_paths: clock to output of [get_full_name $pin] out of range ($to_output ps)"
        }
        if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
            set macro $to_output
        } else {
            set cell $to_output
        }
    }

    set previous $start
    foreach point [lrange $points 1 end] {
        set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
        set from [$previous pin]
        set to   [$point pin]
        if {![get_property $to is_port] && ![get_property $from is_port]
            && [$from instance] eq [$to instance]
            && [get_property $to direction] eq "output"} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $point
    }

    set capture_latency [expr {[$end target_clk_delay] * 1e12}]
    set skew [expr {$capture_latency - $launch + [$end check_crpr] * 1e12}]
    set port_out [expr {[$end is_output_delay] ? [$end margin] * 1e12 : 0.0}]

    # The largest of the four parts, the skew by its size
    set parts [dict create logic $cell wire $wire "macro clock-to-output" $macro "clock skew" [expr {abs($skew)}]]
    set dominant [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]

    return [list $cell $wire $macro $skew [expr {$port_in + $port_out}] $dominant]
}

# ============================================================================
# Endpoints
# ============================================================================
set ends [find_timing_paths -path_delay $path_delay -group_path_count $count \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set ends [lrange $ends 0 $count-1]
if {[llength $ends] < $count} {
    error "worst_paths: [llength $ends] endpoints found, $count wanted"
}

set title [format "worst_paths: %s %s at %s, constraints %s" $count $check $corner $sdc_file]
set lines [list $title [format "%-8s %7s %7s %7s %7s %7s  %-22s %s -> %s" \
                            slack logic wire macro skew port dominant start end]]
foreach end $ends {
    lassign [split_path $end] cell wire macro skew port dominant
    lappend lines [format "%8.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %-22s %s -> %s" \
                       [expr {[$end slack] * 1e12}] $cell $wire $macro $skew $port $dominant \
                       [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}

puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
