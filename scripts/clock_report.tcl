read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CLOCK_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# LIMITS
# The core clock tree must reach every register and SRAM clock pin within the insertion delay
# and skew below. The small link and fabric trees are held to the same figures.
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 3.0}]
set max_skew      [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.25}]
puts "Corner [file tail $::env(CLOCK_LIB)], parasitics $parasitics"
puts "Limits: insertion delay $max_insertion ns, skew $max_skew ns"

# SINKS
# A sink is a register clock pin or an SRAM clock pin. Clock gates start trees of their own
# and are no sinks. The late arrival of the rising edge, derates included, is the insertion
# delay, and skew is the spread of insertion delays over a clock's sinks.
set failures 0
set table {}
foreach clock {clk_core clk_link clk_fabric} {
    set arrivals {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || $arrival < -1e20 || $arrival > 1e20} {
            puts "FAIL $clock: [get_full_name $pin] has no arrival"
            incr failures
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }

    # The SRAM clock pins belong to the core clock, and each must have an arrival.
    if {$clock eq "clk_core"} {
        set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(SRAM)" *] -filter "name == clk0"]
        if {![llength $sram_pins]} {
            puts "FAIL $clock: no SRAM clock pin found"
            incr failures
        }
        foreach pin $sram_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || ![string is double $arrival] || $arrival < -1e20 || $arrival > 1e20} {
                puts "FAIL $clock: [get_full_name $pin] has no arrival"
                incr failures
                continue
            }
            if {[lsearch -exact -index 1 $arrivals [get_full_name $pin]] < 0} {
                lappend arrivals [list $arrival [get_full_name $pin]]
                set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
            }
        }
    }
    if {![llength $arrivals]} {
        puts "FAIL $clock: no sinks"
        incr failures
        continue
    }

    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]

    set ranges {}
    foreach kind {registers sram} {
        set values [lmap item $arrivals {
            if {[string match *clk0 [lindex $item 1]] == ($kind eq "sram")} { lindex $item 0 } else continue
        }]
        if {[llength $values]} {
            lappend ranges [format "%.3f to %.3f (%d)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
        } else {
            lappend ranges none
        }
    }
    lappend table [format "%-10s %6d %9.3f %9.3f %9.3f %7.3f %9.3f   %-23s %s" $clock [llength $arrivals] \
        $earliest $mean $latest $skew $worst_slew {*}$ranges]

    if {$latest > $max_insertion} {
        puts [format "FAIL %s: insertion delay %.3f ns at %s exceeds %.3f ns" $clock $latest $latest_pin $max_insertion]
        incr failures
    }
    if {$skew > $max_skew} {
        puts [format "FAIL %s: skew %.3f ns between %s and %s exceeds %.3f ns" $clock $skew $earliest_pin $latest_pin $max_skew]
        incr failures
    }
}

# REPORT
puts [format "%-10s %6s %9s %9s %9s %7s %9s   %-23s %s" clock sinks earliest mean latest skew "max slew" registers "SRAM clk0"]
foreach line $table {
    puts $line
}
if {$failures} {
    puts "FAIL clocks: $failures problems"
    exit 1
}
puts "PASS clocks: every clock within $max_insertion ns insertion delay and $max_skew ns skew"
exit 0
