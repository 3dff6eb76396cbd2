# Places an antenna diode on the net of each named input port, on the free site nearest the
# port's pin, and fixes it there. A port that has its diode already gets it moved. Every placed
# cell stands in the way. Returns the diodes' names.
proc place_pin_diodes {ports} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set width [$master getWidth]
    set height [$master getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set search_rows 3
    set search_sites 200

    # Free stretches of each row. Rows lie on one pitch from the core's foot, and a row cut
    # around the macros leaves several stretches at one height.
    set rows {}
    set stretches [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set key [list [$box yMin] [$box xMin]]
        dict set rows $key [list [$box xMax] [$row getOrient]]
        dict lappend stretches [$box yMin] $key
    }
    set core_y0 [[$block getCoreArea] yMin]
    set moving [dict create]
    foreach port $ports { dict set moving [pin_diode_name $port] 1 }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set first_row [expr {max(0, ([$box yMin] - $core_y0) / $height)}]
        for {set row_y [expr {$core_y0 + $first_row * $height}]} {$row_y < [$box yMax]} {incr row_y $height} {
            if {![dict exists $stretches $row_y]} continue
            foreach key [dict get $stretches $row_y] {
                if {[$box xMin] < [lindex [dict get $rows $key] 0] && [$box xMax] > [lindex $key 1]} {
                    dict lappend taken $key [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set placed {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            error "pin_diodes: $port is no input port"
        }
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Nearest free pair of sites, scanning outward along the rows nearest the pin
        set row_keys [lsort -integer -index 0 [lmap key [dict keys $rows] {
            lassign $key row_y row_x0
            lassign [dict get $rows $key] row_x1
            set dx [expr {max(0, $row_x0 - $pin_x, $pin_x - $row_x1)}]
            set dy [expr {max(0, $row_y - $pin_y, $pin_y - $row_y - $height)}]
            list [expr {$dx + $dy}] $key
        }]]
        set best {}
        foreach entry [lrange $row_keys 0 [expr {$search_rows - 1}]] {
            lassign $entry row_distance key
            lassign $key row_y row_x0
            lassign [dict get $rows $key] row_x1 orient
            set spans [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
            set first [expr {min(max(($pin_x - $row_x0) / $site_width, 0), ($row_x1 - $row_x0 - $width) / $site_width)}]
            for {set step 0} {$step < $search_sites} {incr step} {
                foreach site [lsort -unique [list [expr {$first - $step}] [expr {$first + $step}]]] {
                    set x0 [expr {$row_x0 + $site * $site_width}]
                    set x1 [expr {$x0 + $width}]
                    if {$x0 < $row_x0 || $x1 > $row_x1} continue
                    set free 1
                    foreach span $spans {
                        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { set free 0; break }
                    }
                    if {!$free} continue
                    set cost [expr {abs(($x0 + $x1) / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x0 $key $orient]
                    }
                }
                if {[llength $best]} break
            }
        }
        if {![llength $best]} {
            error "pin_diodes: no free site near $port"
        }
        lassign $best cost x0 key orient

        # Place and join
        set name [pin_diode_name $port]
        set diode [$block findInst $name]
        if {$diode eq "NULL"} {
            set diode [odb::dbInst_create $block $master $name]
            set net [$bterm getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm DIODE] connect $net
            $net setDoNotTouch $held
        } elseif {[[$diode findITerm DIODE] getNet] ne [$bterm getNet]} {
            error "pin_diodes: $name is not on the net of $port"
        }
        $diode setPlacementStatus PLACED
        $diode setOrient $orient
        $diode setLocation $x0 [lindex $key 0]
        $diode setPlacementStatus FIRM
        dict lappend taken $key [list $x0 [expr {$x0 + $width}]]
        lappend placed $name
    }
    return $placed
}

proc pin_diode_name {port} {
    return pin_diode_[string map {[ _ ] {}} $port]
}

# Signal input ports of the block, in name order
proc signal_inputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    return [lsort -dictionary $ports]
}
