source flow/load.tcl

# SUPPLIES
# The SRAM rings (vccd1, vssd1) join the cell supplies.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Rails on met1, straps north to south on met4 and east to west on met5. The met5 straps are
# the block's supply pins and cross the macros.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps drop onto each SRAM's met4 ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# RING LANDINGS
# The IR analysis feeds each SRAM at the middle of its ring bars, where the single cut of one
# strap then carries most of the macro's current. Every strap that crosses a ring bar of its
# own net gets a met5 landing along the bar, with two more cuts on each side. The cuts are
# 5.2 um apart rather than at via4's 1.6 um pitch, because the analysis lumps cuts within its
# 4.6 um node radius into one element, and the current density check holds an element to the
# limit of one cut.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set ring_via [$tech findVia M4M5_PR]
set cut_offsets {-10.4 -5.2 5.2 10.4}
set landing_width [$block micronsToDbu 1.6]
set cut_reach [$block micronsToDbu 0.71] ;# half cut and met5 enclosure
set bar_reach [$block micronsToDbu 0.59] ;# half cut and met4 enclosure

set landings 0
set cuts 0
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set swire [lindex [$net getSWires] 0]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::env(SRAM)} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer bar
            if {$layer ne $met4} continue
            set x [expr {([$bar xMin] + [$bar xMax]) / 2}]
            foreach strap $straps {
                lassign $strap west south east north
                if {$west > $x || $east < $x || $south < [$bar yMin] || $north > [$bar yMax]} continue
                set y [expr {($south + $north) / 2}]
                set ys {}
                foreach offset $cut_offsets {
                    set cut_y [expr {$y + [$block micronsToDbu $offset]}]
                    if {$cut_y - $bar_reach >= [$bar yMin] && $cut_y + $bar_reach <= [$bar yMax]} { lappend ys $cut_y }
                }
                if {[llength $ys] == 0} continue
                set low [expr {min($south, [tcl::mathfunc::min {*}$ys] - $cut_reach)}]
                set high [expr {max($north, [tcl::mathfunc::max {*}$ys] + $cut_reach)}]
                odb::dbSBox_create $swire $met5 [expr {$x - $landing_width / 2}] $low [expr {$x + $landing_width / 2}] $high STRIPE
                foreach cut_y $ys { odb::dbSBox_create $swire $ring_via $x $cut_y STRIPE }
                incr landings
                incr cuts [llength $ys]
            }
        }
    }
}
puts "SRAM ring landings: $landings, with $cuts cuts beside the straps' own"

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage
