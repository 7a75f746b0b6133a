# ============================================================================
# spare_list.tcl : spare flops held by name and place
# ============================================================================
# Spare flops stay free of dont_touch, because the tree builder moves their
# clock pins onto leaves and hold repair buffers their scan inputs. After
# legalization they are fixed in place and listed, and every later stage
# checks the list before it saves. SPARE_LIST names the list where a stage
# builds in a folder of its own.

proc spare_list_file {} {
    if {[info exists ::env(SPARE_LIST)]} {
        return $::env(SPARE_LIST)
    }
    return $::build/spare_flops.txt
}

proc write_spare_flops {} {
    set target [open [spare_list_file] w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        puts $target [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        incr count
    }
    close $target
    if {$count == 0} {
        error "spares: no spare flop in the design"
    }
    puts "spares: $count spare flops fixed and listed"
}

proc check_spare_flops {stage} {
    set file [spare_list_file]
    if {![file exists $file]} {
        error "$stage: the list of spare flops $file is missing"
    }
    set block [ord::get_db_block]
    set source [open $file]
    set listed 0
    foreach line [split [read $source] \n] {
        if {$line eq ""} continue
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$stage: spare flop $name is gone"
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "$stage: spare flop $name became a [[$inst getMaster] getName]"
        }
        if {[$inst getOrigin] ne [list $x $y] || [$inst getOrient] ne $orient} {
            error "$stage: spare flop $name moved from ($x $y $orient) to ([$inst getOrigin] [$inst getOrient])"
        }
        incr listed
    }
    close $source
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            incr found
        }
    }
    if {$found != $listed} {
        error "$stage: $found spare flops in the design against $listed listed"
    }
    puts "$stage: $listed spare flops in place"
}
