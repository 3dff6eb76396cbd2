source flow/load.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# CLOCK DOMAINS
proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_link clk_fabric}} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not a clock port"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# A synchronizer's first stage takes its data from another domain: a flop of another clock, or
# an asynchronous reset port. The wrappers name it meta (sync_2ff) or stages[0] (reset_sync). A
# chain may pass through one but must not end on it.
set first_stages {}
foreach inst $flops {
    set source [driver_inst [[$inst findITerm D] getNet]]
    if {[regexp {\.meta(\\?\[|\$|$)|\.stages\\?\[0\\?\]} [$inst getName]]} {
        lappend first_stages $inst
    } elseif {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        lappend first_stages $inst
    }
}
puts "SCAN [llength $first_stages] synchronizer first stages"

# CHAINS
# Chains 0 to 5 split clk_core's flops into six slabs along the strip, chain 6 holds
# clk_link's and chain 7 clk_fabric's. Each chain snakes through 40 um columns.
proc snake {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc domain_flops {flops domain clock} {
    set members {}
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock} { lappend members $inst }
    }
    return $members
}

proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

set column_width [expr {40 * $dbu}]
set core_flops [lsort -command by_x [domain_flops $flops $domain clk_core]]
set slab [expr {int(ceil([llength $core_flops] / 6.0))}]
for {set chain 0} {$chain < 6} {incr chain} {
    set chains($chain) [snake [lrange $core_flops [expr {$chain * $slab}] [expr {($chain + 1) * $slab - 1}]] $column_width]
}
set chains(6) [snake [domain_flops $flops $domain clk_link] $column_width]
set chains(7) [snake [domain_flops $flops $domain clk_fabric] $column_width]

# STITCHING
# scan_in[k] feeds the first flop, each Q feeds the next SCD, and the last Q drives
# scan_out[k] in place of the RTL's constant. Each scan port gets a buffer of its own beside
# its pin, as every other port has.
set db [ord::get_db]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]

proc buffer_beside {block master name bterm input_net output_net core} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The constant that drove this port, through any buffers that synthesis put in front of it,
# now drives nothing: remove those cells and their nets back to the tie cell.
proc remove_dangling_driver {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} return
        set driver [[lindex $iterms 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {__(conb|buf|clkbuf)_} $master]} return
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

for {set chain 0} {$chain < 8} {incr chain} {
    set members $chains($chain)
    if {![llength $members]} {
        error "scan_stitch: chain $chain is empty"
    }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $members $index] ni $first_stages} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set in_bterm [$block findBTerm scan_in\[$chain\]]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block scan_in_port$chain]
        $in_bterm connect $in_net
    }
    set previous [odb::dbNet_create $block scan_in_buffered$chain]
    buffer_beside $block $port_buffer scan_in_buffer$chain $in_bterm $in_net $previous $core

    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    set out_bterm [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    remove_dangling_driver $old_net
    set out_net [odb::dbNet_create $block scan_out_port$chain]
    $out_bterm connect $out_net
    buffer_beside $block $port_buffer scan_out_buffer$chain $out_bterm $previous $out_net $core

    set last [lindex $members end]
    puts [format "SCAN chain %d: %d flops on %s, ends on %s" $chain [llength $members] \
        [dict get $domain $last] [$last getName]]
}

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. The repair below buffers it by fanout.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement

# New cells join the supplies by the rules of the power grid stage.
global_connect

estimate_parasitics -placement
report_clock_slacks

save_stage
