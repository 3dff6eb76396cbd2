source flow/load.tcl

# The ECO reads its own copy of the functional constraints, with the new port budgets.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

proc save_eco_stage {} {
    set stage_dir $::env(STAGE_DIR)
    write_db  $stage_dir/$::env(ECO_DESIGN).odb
    write_def $stage_dir/$::env(ECO_DESIGN).def
    puts "STAGE $::env(STAGE) saved in $stage_dir"
}

# Parasitics extracted from a routed layout, one file a corner
proc read_corner_parasitics {prefix} {
    read_spef -corner slow $prefix.slow.spef
    read_spef -corner fast $prefix.fast.spef
}

# Setup at the slow corner and hold at the fast one on every path through a pixel or link
# port. Each group gets a summary line, and the paths that miss are listed in the report,
# one an endpoint.
proc report_port_budgets {report_file} {
    set groups [dict create \
        pixel_inputs [list -from [get_ports -filter "direction == input" pix_*]] \
        pixel_ready  [list -to   [get_ports -filter "direction == output" pix_*]] \
        link_inputs  [list -from [get_ports -filter "direction == input" {ltx_* lrx_*}]] \
        link_outputs [list -to   [get_ports -filter "direction == output" {ltx_* lrx_*}]]]

    set report [open $report_file w]
    foreach {group selection} $groups {
        foreach {check corner label} {max slow setup min fast hold} {
            set paths [find_timing_paths {*}$selection -path_delay $check -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
            set worst ""
            set missed {}
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} {
                    lappend missed [list [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] $slack]
                }
            }
            set line [format "BUDGET %-12s %-5s paths %4d worst %8s missed %4d" $group $label \
                [llength $paths] [expr {$worst eq "" ? "none" : [format %.3f $worst]}] [llength $missed]]
            puts $line
            puts $report $line
            foreach path [lsort -real -index 2 $missed] {
                puts $report [format "    %-36s %-52s %8.3f" {*}$path]
            }
        }
    }
    close $report
}

# Cells added, resized and moved since the base, from the list that the first ECO stage
# keeps. Fill is left out, and each cell counts once.
proc changed_cells {base_file} {
    set block [ord::get_db_block]
    set channel [open $base_file r]
    set base {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set base [lindex $line 0] [lrange $line 1 end]
    }
    close $channel

    set changes [dict create added {} resized {} moved {}]
    set present {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $base $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $base $name] base_master x y orient
        if {[$master getName] ne $base_master} {
            dict lappend changes resized $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            dict lappend changes moved $name
        }
    }
    dict set changes removed [lmap name [dict keys $base] { expr {[dict exists $present $name] ? [continue] : $name} }]
    return $changes
}

proc report_changed_cells {base_file limit} {
    set changes [changed_cells $base_file]
    set total 0
    foreach kind {added resized moved} { incr total [llength [dict get $changes $kind]] }
    puts [format "ECO cells added %d, resized %d, moved %d, removed %d: %d of %d" \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes removed]] $total $limit]
    return $changes
}

# Only new and resized cells may move. Every other placed cell is locked around the
# legalization and released after it. The changed cells keep a site free on each side, which
# the base gives conb_1 and and2_0 against npc.2. The padding goes on the changed cells rather
# than on those masters, because the base has router diodes that abut tie cells, and padding
# by master would have the legalizer move them.
proc legalize_changed_cells {base_file} {
    set block [ord::get_db_block]
    set changes [changed_cells $base_file]
    set changed [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized]] {
        dict set changed $name 1
    }
    if {[dict size $changed]} {
        set_placement_padding -instances [get_cells [dict keys $changed]] -left 1 -right 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
