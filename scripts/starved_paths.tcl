# ============================================================================
# starved_paths.tcl : worst paths through each lane's starved bit
# ============================================================================
# Run under the flow's stage hook with START_DB, SPEF, SDC, CORNERS (one
# corner), WORST_CHECK (setup or hold), REVISION (eco or metal) and REPORT,
# to which the lines are appended. Setup of the ECO revision must keep
# 50 ps for the metal-only change; every other figure must be met.

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/starved.tcl

set corner   [lindex $corners 0]
set check    $::env(WORST_CHECK)
set revision $::env(REVISION)
set kind     [dict get {setup max hold min} $check]
set goal     [expr {$revision eq "eco" && $check eq "setup" ? 50.0 : 0.0}]

read_spef $::env(SPEF)
read_sdc $sdc_file

# ============================================================================
# Lanes
# ============================================================================
set report [open $::env(REPORT) a]
set worst ""
foreach {lane gate} [starved_gates] {
    set pin [get_pins [string map {\\ {}} $gate]/Y]
    set path [lindex [find_timing_paths -through $pin -path_delay $kind -scenes $corner] 0]
    if {$path eq ""} {
        error "starved_paths: no $check path through $gate/Y"
    }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set line  [format "starved %-5s %-5s %-2s lane %d %-28s %8.1f ps  %s -> %s" \
                   $revision $check $corner $lane [get_property [get_cells [string map {\\ {}} $gate]] ref_name] \
                   $slack $start $end]
    puts $line
    puts $report $line
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}

set verdict [expr {$worst >= $goal ? "met" : "MISSED"}]
set line [format "starved %-5s %-5s %-2s worst %.1f ps, goal %.0f ps: %s" $revision $check $corner $worst $goal $verdict]
puts $line
puts $report $line
close $report
if {$verdict ne "met"} {
    error "starved_paths: $line"
}
