set_thread_count $::env(THREADS)

# LIBRARIES
# Repair works at the slow corner, with the fast corner loaded for hold.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# DESIGN
if {[file extension $::env(IN_FILE)] eq ".v"} {
    read_verilog $::env(IN_FILE)
    link_design $::env(DESIGN_TOP)
} elseif {[file extension $::env(IN_FILE)] eq ".def"} {
    read_def $::env(IN_FILE)
} else {
    read_db $::env(IN_FILE)
}

# The flow leaves scan_en and scan_mode free, so that scan_en gets its buffer tree and shift
# paths get hold repair. Sign-off holds both by case analysis in every mode.
set flow_scan_free 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Wire estimates follow the kit's maximum extraction rules, which the slow corner is signed
# off with. With the platform's nominal values alone, the clock tree came out 0.4 ns wider
# in skew once the routed block was extracted.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_dont_use $::env(DONT_USE_CELLS)

proc save_stage {} {
    set stage_dir $::env(STAGE_DIR)
    write_db  $stage_dir/$::env(DESIGN_TOP).odb
    write_def $stage_dir/$::env(DESIGN_TOP).def
    puts "STAGE $::env(STAGE) saved in $stage_dir"
}

# Worst and total negative slack of each clock, of recovery and removal, and of the bounded
# crossings, setup and hold.
proc report_clock_slacks {} {
    foreach clock {clk_core clk_link clk_fabric asynchronous {path delay}} {
        set line "SLACK [string map {{ } _} $clock]"
        foreach check {max min} {
            set ends [find_timing_paths -path_delay $check -path_group [list $clock] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
            set worst ""
            set total 0.0
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
            set label [expr {$check eq "max" ? "setup" : "hold"}]
            append line [format " %s wns %s tns %.2f endpoints %d" $label \
                [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $total [llength $ends]]
        }
        puts $line
    }
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its CLK pin through buffers,
# inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {sdlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
