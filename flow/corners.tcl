# ============================================================================
# corners.tcl : libraries of each corner and the design after placement
# ============================================================================

source [file dirname [info script]]/settings.tcl

set platform    $::env(PLATFORM_DIR)
set build       $::env(BUILD)
set top         $::env(TOP)
set sdc_file    $::env(SDC)

# The constraints set a variable of their own named macros.
set macro_names $::env(MACROS)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# Each stage from the clock tree on times setup at SS and hold at SS and FF,
# so both corners are loaded, each with its own cell libraries and the
# macros' typical views. A view writer names a single corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners

# A library name may be read only once, so every corner after the first
# gets a run-time copy of each macro view under a name of its own.
proc macro_view {macro corner} {
    set view $::platform/lib/NLDM/$macro.lib
    if {$corner eq [lindex $::corners 0]} {
        return $view
    }
    file mkdir $::build/libs
    set source [open $view]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library (\\1_$corner)" text
    set copy $::build/libs/${macro}_$corner.lib
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

foreach corner $corners {
    set corner_libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            lappend corner_libs($corner) [lindex $found 0]
        }
    }
    foreach macro $macro_names {
        lappend corner_libs($corner) [macro_view $macro $corner]
    }
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}

# ============================================================================
# Design
# ============================================================================
read_db $::env(START_DB)
read_sdc $sdc_file

# The scan enable stays free in the flow, as in placement, so that shift
# paths are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$clock_layer_high

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets count from the mean clock arrival once the tree stands, so
# the functional constraints are read again with the tree marked as built.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
}

# ============================================================================
# Port buffers
# ============================================================================
# Setup repair takes out buffers where that gains time, at times the one
# that placement put at a port, and sign-off wants a buffer at every port
# that switches. Keeping those buffers untouched bars their sizing, which
# a combinational path from axi_wvalid to axi_wready needs, so a port left
# bare after a repair gets a new buffer instead.
proc buffer_bare_ports {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer]
    set added  0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue

        # The loads of an input, or the driver of an output, that move
        # behind the new buffer
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                lappend moved $iterm
            }
        }
        if {![llength $moved]} continue
        set first [[lindex $moved 0] getInst]
        if {[llength $moved] == 1 && [regexp {^(BUF|HB)} [[$first getMaster] getName]]} continue

        set index 0
        while {[$block findInst port_buffer_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$index]
        set inner  [odb::dbNet_create $block port_net_$index]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        lassign [$first getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "ports: [$bterm getName] was bare and gets [$buffer getName]"
        incr added
    }
    puts "ports: $added bare ports given a buffer"
}

# ============================================================================
# Saving a stage
# ============================================================================
source [file dirname [info script]]/spare_list.tcl

proc save_stage {name} {
    check_spare_flops $name
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# ============================================================================
# Timing summary
# ============================================================================
# One line a corner: setup at SS, hold at both.
proc report_corners {stage} {
    set line [format "%-10s" $stage]
    foreach corner $::corners {
        with_output_to_variable setup [list report_checks -path_delay max -scenes $corner -format slack_only]
        with_output_to_variable hold  [list report_checks -path_delay min -scenes $corner -format slack_only]
        append line [format "  %s setup %s hold %s" $corner \
                         [worst_of $setup] [worst_of $hold]]
    }
    puts "timing: $line"
}

proc worst_of {text} {
    set worst ""
    foreach value [regexp -all -inline -- {-?\d+\.\d+} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
