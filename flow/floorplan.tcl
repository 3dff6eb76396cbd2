source flow/load.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# AREA
# Each flop counts at the size of the scan twin that replaces it after the floorplan, so the
# starting utilization is that of the design with scan.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}

# OUTLINE
# The base fills 46% of the core on a die four times as wide as it is high. The compact
# derivative fills 60% on a core of about 3:1. Both macro rows sit flush with a core edge, and
# a macro routes best with its top edge 0.8 um above a multiple of 6.9 um. Rows lie on the
# die's 2.72 um grid, so the bottom margin grows from 10 um to the first row line that puts
# the south row's top edge there. The north row's top edge (the core's) must land there too,
# which allows only some row counts: the base takes the allowed count nearest the height that
# its area asks for, and the derivative the allowed count whose core comes nearest 3:1 at 60%.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set utilization [dict get {base 0.46 compact 0.60} $outline]
set margin      10.0
set site_width  0.46
set row_height  2.72
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

set sram_master [[lindex $macros 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

proc grid_offset {y} {
    set offset [expr {fmod($y - 0.8, 6.9)}]
    return [expr {min($offset, 6.9 - $offset)}]
}

set core_left   [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
while {[grid_offset [expr {$core_bottom + $sram_height}]] > 0.15} {
    set core_bottom [expr {$core_bottom + $row_height}]
}

if {$outline eq "base"} {
    # With core height h and width w = 4 (h + bottom + top margin) - 2 side margins, w h is the area.
    set linear      [expr {4.0 * ($core_bottom + $margin) - 2.0 * $core_left}]
    set core_height [expr {(-$linear + sqrt($linear * $linear + 16.0 * $core_area)) / 8.0}]
    set target_rows [expr {round($core_height / $row_height)}]
    set rows $target_rows
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        set candidate [expr {$target_rows + $step}]
        if {[grid_offset [expr {$core_bottom + $candidate * $row_height}]] < 0.45} {
            set rows $candidate
            break
        }
    }
    set core_height [expr {$rows * $row_height}]
    set core_top    [expr {$core_bottom + $core_height}]
    set die_height  [expr {$core_top + $margin}]
    set sites       [expr {round((4.0 * $die_height - 2.0 * $core_left) / $site_width)}]
} else {
    set target_rows [expr {round(sqrt($core_area / 3.0) / $row_height)}]
    set rows ""
    for {set candidate [expr {$target_rows - 40}]} {$candidate <= $target_rows + 40} {incr candidate} {
        if {[grid_offset [expr {$core_bottom + $candidate * $row_height}]] >= 0.45} continue
        set height [expr {$candidate * $row_height}]
        set aspect [expr {$core_area / $height / $height}]
        if {$rows eq "" || abs($aspect - 3.0) < $best} {
            set rows $candidate
            set best [expr {abs($aspect - 3.0)}]
        }
    }
    set core_height [expr {$rows * $row_height}]
    set core_top    [expr {$core_bottom + $core_height}]
    set die_height  [expr {$core_top + $margin}]

    # The width was taken from the area at 60% for the derivative's release, and its outline is
    # now fixed with its pin table. The floorplan check holds the utilization to 60 +/- 0.5%.
    set sites       [expr {round((3611.00 - 2.0 * $core_left) / $site_width)}]
}
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $core_left}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, macro edges %.2f %.2f um off grid, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [grid_offset $core_top] [grid_offset [expr {$core_bottom + $sram_height}]] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# REGIONS
# The base keeps the west fifth of the die for the pixel input and line writer, the derivative
# about 110 um of the core. Four bank columns follow, and the rest is the east region. Each
# column leaves a gap west of its macros for their left-edge pins.
proc snap {x} { return [expr {round($x / 0.46) * 0.46}] }

if {$outline eq "base"} {
    set west_end [snap [expr {$die_width / 5.0}]]
} else {
    set west_end [snap [expr {$core_left + 110.0}]]
}
set column_gap   [snap 80.0]
set column_pitch [expr {$column_gap + [snap $sram_width]}]

# MACROS
# Bank b is found by the index in its instance name, bank 0 westmost. The low word sits north
# in R0 and the high word south in MX, so both pin edges face the central channel.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-3])} $name -> bank]} {
        error "floorplan: no bank index in $name"
    }
    set x [expr {$west_end + $bank * $column_pitch + $column_gap}]
    if {[regexp {_lo(w)?\.} $name]} {
        place_macro -macro_name $name -location [list $x [expr {$core_top - $sram_height}]] -orientation R0 -exact
    } elseif {[regexp {_hi(gh)?\.} $name]} {
        place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
    } else {
        error "floorplan: $name is neither the low nor the high word"
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# Soft blockages over the gaps between macros keep the placer's logic in the channel, while
# repair can still put drivers next to the left-edge pins.
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$west_end + $bank * $column_pitch}]
    foreach {y0 y1} [list [expr {$core_top - $sram_height}] $core_top $core_bottom [expr {$core_bottom + $sram_height}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($x + $column_gap) * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# TAPS
# Rows are cut 2 um clear of the macros. Macros stand flush with the core edges, so no row
# shorter than a tap pitch is left beside them.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# PINS
# Every signal pin goes where the level's committed pin table for the top level puts it. The
# table is written for the frozen outline, so the die must not have moved.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "handoff/usb3_video.pins.csv"}]
lassign [dict get {base {4816.20 1204.08} compact {3611.00 1239.44}} $outline] table_width table_height
if {abs($die_width - $table_width) > 0.005 || abs($die_height - $table_height) > 0.005} {
    error [format "floorplan: die %.2f x %.2f um differs from the pin table's %.2f x %.2f um" \
        $die_width $die_height $table_width $table_height]
}
source flow/place_pin_table.tcl
puts "FLOORPLAN [place_pins_from_table $pin_table] pins placed from $pin_table"

save_stage
