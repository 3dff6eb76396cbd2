source flow/load.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal met1-met4 -clock met1-met4

# conb_1 beside some cells breaks npc.2 in the kit's rules.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# SPARE FLOPS
# The spare flops are kept from repair from here on, since timing repair of the 100 MHz grade
# resized one. The clock tree stage frees them again for the trunk and the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SRAM PIN DRIVERS
# The SRAM view limits its address and mask pins to 0.04 ns from 10% to 90%, which the timer
# reads as about 0.030 ns from a cell's 20% to 80%. Only a clkinv_16 gets there at the pin's
# 6.9 fF, and only from an input edge under about 60 ps. Each such pin therefore gets a chain
# of its own: a clkinv_16 on the free sites nearest the pin, a clkinv_16 pre-driver behind it
# and a buf_12 that takes the long net from the bank. All three go straight onto legal sites
# and stay FIRM and dont_touch, so that no legalization or repair moves or changes them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set final_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set pre_master   [$db findMaster sky130_fd_sc_hd__clkinv_16]
set input_master [$db findMaster sky130_fd_sc_hd__buf_12]
set site_width [expr {round(0.46 * $dbu)}]
set halo       [expr {round(2.0 * $dbu)}]

# Free stretches of each row: rows are cut around the macros, so one height can hold several
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] {}]
}
proc occupy {x0 x1 y} {
    global rows
    set index 0
    foreach row $rows {
        lassign $row row_y row_x0 row_x1
        if {$row_y == $y && $x0 < $row_x1 && $x1 > $row_x0} {
            lset rows $index 4 end+1 [list $x0 $x1]
        }
        incr index
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box xMax] [$box yMin]
}

# Finds the free site whose centre lies nearest to (x, y), within 40 um, and fixes the cell there.
proc place_on_site {inst x y} {
    global rows site_width dbu
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient taken
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > 40 * $dbu} continue
        set first [expr {round(($x - $width / 2.0 - $row_x0) / $site_width)}]
        for {set step 0} {$step < 90} {incr step} {
            set found 0
            foreach site [list [expr {$first - $step}] [expr {$first + $step}]] {
                set x0 [expr {$row_x0 + $site * $site_width}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < $row_x0 || $x1 > $row_x1} continue
                set free 1
                foreach span $taken {
                    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x0 $row_y $orient]
                }
                set found 1
            }
            if {$found} break
        }
    }
    if {![llength $best]} { error "detail_place: no free site near [$inst getName]" }
    lassign $best cost x0 row_y orient
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus FIRM
    occupy $x0 [expr {$x0 + $width}] $row_y
}

set final_width [$final_master getWidth]
set row_height  [$final_master getHeight]
set chains {}
set sram_cells {}
set sram_nets {}
set index 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM)} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set source [$iterm getNet]
        if {$source eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Out of the macro across the pin's edge, and outward from there
        if {[$pin xMin] - [$macro_box xMin] < $halo} {
            set edge_x [expr {[$macro_box xMin] - $halo}]
            set final_at [list [expr {$edge_x - $final_width / 2}] $y]
            set outward {-1 0}
        } elseif {[$pin yMin] - [$macro_box yMin] < $halo} {
            set final_at [list $x [expr {[$macro_box yMin] - $halo - $row_height / 2}]]
            set outward {0 -1}
        } else {
            set final_at [list $x [expr {[$macro_box yMax] + $halo + $row_height / 2}]]
            set outward {0 1}
        }

        set final [odb::dbInst_create $block $final_master sram_driver_$index]
        set pre   [odb::dbInst_create $block $pre_master sram_predriver_$index]
        set input [odb::dbInst_create $block $input_master sram_input_$index]
        set fed   [odb::dbNet_create $block sram_fed_$index]
        set inner [odb::dbNet_create $block sram_predriven_$index]
        set outer [odb::dbNet_create $block sram_pin_$index]
        $iterm disconnect
        [$input findITerm A] connect $source
        [$input findITerm X] connect $fed
        [$pre findITerm A] connect $fed
        [$pre findITerm Y] connect $inner
        [$final findITerm A] connect $inner
        [$final findITerm Y] connect $outer
        $iterm connect $outer

        lappend chains [list $final $pre $input $final_at $outward]
        lappend sram_cells [$final getName] [$pre getName] [$input getName]
        lappend sram_nets [$fed getName] [$inner getName] [$outer getName]
        incr index
    }
}

# Every final inverter is placed before any pre-driver, so that the finals take the sites
# nearest their pins where the pins of one edge stand closer than a cell's width.
foreach stage {0 1 2} {
    foreach chain $chains {
        lassign [lrange $chain 3 4] final_at outward
        set cell [lindex $chain $stage]
        if {$stage == 0} {
            place_on_site $cell {*}$final_at
            continue
        }
        set behind [lindex $chain [expr {$stage - 1}]]
        set box [$behind getBBox]
        lassign $outward step_x step_y
        set x [expr {([$box xMin] + [$box xMax]) / 2 \
            + $step_x * ([[$behind getMaster] getWidth] + [[$cell getMaster] getWidth]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 + $step_y * $row_height}]
        place_on_site $cell $x $y
    }
}
if {$index != 8 * 13} {
    error "detail_place: $index SRAM address and mask pins found, not 104"
}
set_dont_touch [get_cells $sram_cells]
set_dont_touch [get_nets $sram_nets]
puts "SRAM $index address and mask pins get [$final_master getName] behind [$pre_master getName] and [$input_master getName]"

# The bank's select and write nets reach both of its macros, so each such pin gets a buffer of
# its own 6 um outside the macro's edge.
set select_drivers {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM)} continue
    set macro_box [$macro getBBox]
    foreach name {csb0 web0} {
        set iterm [$macro findITerm $name]
        if {[$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {[$macro_box xMin] / double($dbu) - 6.0}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        lappend select_drivers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
            -load_pins [get_pins [$macro getName]/$name] -location [list $x $y] \
            -buffer_name sram_driver -net_name sram_pin]
    }
}
set_dont_touch $select_drivers
puts "SRAM [llength $select_drivers] select and write pins get their own buffer"

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING
# Setup is repaired against the slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells join the supplies by the rules of the power grid stage.
global_connect

estimate_parasitics -placement
report_clock_slacks
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_design_area

# Transitions at the SRAM address and mask pins, against the view's 0.04 ns
set worst 0.0
set above 0
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *] -filter "name =~ addr0* || name =~ wmask0*"]
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.04} { incr above }
}
puts [format "SRAM pins: %d of %d above 0.04 ns, worst %.3f ns" $above [llength $sram_pins] $worst]

save_stage
