# The table written from the rules and the one read back from a routed DEF are compared byte
# for byte, so both carry the same first line.
set title "# usb3_video signal pins as placed on the die edges, written by scripts/pin_table.tcl"
set columns "pin,edge,order,offset_um,layer"

# Edges in table order
set edge_order {west north east south}

proc fail {message} {
    puts stderr "pin_table: $message"
    exit 1
}

proc write_table {path rows} {
    set sorted [lsort -command compare_rows $rows]
    set channel [open $path w]
    puts $channel $::title
    puts $channel $::columns
    foreach row $sorted {
        lassign $row pin edge order offset layer
        puts $channel [format "%s,%s,%d,%.3f,%s" $pin $edge $order $offset $layer]
    }
    close $channel
    puts "pin_table: [llength $sorted] pins written to $path"
}

proc compare_rows {a b} {
    set edge_a [lsearch $::edge_order [lindex $a 1]]
    set edge_b [lsearch $::edge_order [lindex $b 1]]
    if {$edge_a != $edge_b} { return [expr {$edge_a - $edge_b}] }
    return [expr {[lindex $a 2] - [lindex $b 2]}]
}

# Numbers each edge's pins from its start, west end or south end, by offset.
proc number_rows {pins} {
    set rows {}
    foreach edge $::edge_order {
        set on_edge [lsort -real -index 2 [lsearch -all -inline -index 1 $pins $edge]]
        set order 0
        foreach pin $on_edge {
            lassign $pin name edge offset layer
            lappend rows [list $name $edge [incr order] $offset $layer]
        }
    }
    return $rows
}

# READ BACK FROM A DEF
# A pin's offset is the centre of its shape along the edge that the shape touches.
proc read_def_pins {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} { fail "$path has no UNITS line" }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
        fail "$path has no rectangular DIEAREA"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { fail "$path has no PINS section" }

    set starts [lmap match [regexp -all -inline -indices {\n\s*- } $section] { lindex $match 1 }]
    lappend starts [string length $section]
    set pins {}
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set body [string range $section [expr {$start + 1}] [expr {$end - 1}]]
        if {![regexp {^(\S+)} $body -> name]} { fail "unparsed pin entry: [string range $body 0 60]" }
        if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $body]} continue
        if {[regexp -all {\+ LAYER } $body] != 1} { fail "$name has no single pin shape" }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer x0 y0 x1 y1]} {
            fail "$name has an unparsed shape"
        }
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $body -> x y orient]} {
            fail "$name is not placed"
        }
        if {$orient ne "N"} { fail "$name has orientation $orient" }
        set left   [expr {$x + $x0}]
        set right  [expr {$x + $x1}]
        set bottom [expr {$y + $y0}]
        set top    [expr {$y + $y1}]
        if {$left == $die_x0} {
            set edge west
            set offset [expr {($bottom + $top) / 2.0 / $dbu}]
        } elseif {$right == $die_x1} {
            set edge east
            set offset [expr {($bottom + $top) / 2.0 / $dbu}]
        } elseif {$bottom == $die_y0} {
            set edge south
            set offset [expr {($left + $right) / 2.0 / $dbu}]
        } elseif {$top == $die_y1} {
            set edge north
            set offset [expr {($left + $right) / 2.0 / $dbu}]
        } else {
            fail "$name does not touch the die edge"
        }
        lappend pins [list $name $edge $offset $layer]
    }
    if {![llength $pins]} { fail "$path has no signal pins" }
    return $pins
}

# PLACEMENT RULES
# The frozen outlines, the kit's routing tracks and the bank columns of the floorplan. The base
# and the ECO revision share the base's outline, and the compact derivative has its own.
lassign $argv mode
if {$mode eq "compact"} {
    set die_width  3611.00
    set die_height 1239.44
    set west_end   [expr {round((10.12 + 110.0) / 0.46) * 0.46}]
} else {
    set die_width  4816.20
    set die_height 1204.08
    set west_end   [expr {round($die_width / 5.0 / 0.46) * 0.46}]
}
set clearance   20.0
set spacing     4

set tracks {met2 {0.23 0.46} met3 {0.34 0.68}}
set edge_layer {west met3 east met3 north met2 south met2}

set column_gap   80.04
set column_pitch [expr {$column_gap + 683.10}]
set east_start   [expr {$west_end + 4 * $column_pitch}]
set clock_gap    [expr {$west_end + 2 * $column_pitch}]

# Ports of each group in the order of the specification's Ports table, a bus as its width
set interfaces {
    pixel        {pix_tvalid 1 pix_tready 1 pix_tdata 64 pix_tkeep 8 pix_tlast 1 pix_tuser 1 pix_tdest 2}
    link         {lrx_valid 1 lrx_ready 1 lrx_data 64 lrx_be 8 lrx_first 1 lrx_last 1
                  clk_link 1 rst_link_n 1
                  ltx_valid 1 ltx_ready 1 ltx_data 64 ltx_be 8 ltx_first 1 ltx_last 1 ltx_abort 1}
    fabric       {clk_fabric 1 rst_fabric_n 1
                  ahb_hsel 1 ahb_haddr 12 ahb_htrans 2 ahb_hwrite 1 ahb_hsize 3 ahb_hwdata 32 ahb_hready 1
                  ahb_hreadyout 1 ahb_hrdata 32 ahb_hresp 1 irq 1}
    core         {clk_core 1 rst_core_n 1}
    scan_control {scan_mode 1 scan_en 1 scan_in 8}
    scan_result  {scan_out 8}
}

proc interface_pins {name} {
    set pins {}
    foreach {port width} [dict get $::interfaces $name] {
        if {$width == 1} {
            lappend pins $port
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { lappend pins "$port\[$bit\]" }
        }
    }
    return $pins
}

# Puts one group on its edge, every spacing-th track, its first pin at or after start, its
# last at or before end, or the group centred on centre.
proc place_group {name edge anchor position} {
    set pins [interface_pins $name]
    set layer [dict get $::edge_layer $edge]
    lassign [dict get $::tracks $layer] track_offset track_pitch
    set step [expr {$::spacing * $track_pitch}]
    set span [expr {([llength $pins] - 1) * $step}]
    switch $anchor {
        start  { set first [expr {ceil(($position - $track_offset) / $track_pitch)}] }
        end    { set first [expr {floor(($position - $span - $track_offset) / $track_pitch)}] }
        centre { set first [expr {round(($position - $span / 2.0 - $track_offset) / $track_pitch)}] }
    }
    set rows {}
    set index 0
    foreach pin $pins {
        set offset [expr {$track_offset + ($first + $index * $::spacing) * $track_pitch}]
        lappend rows [list $pin $edge [format %.3f $offset] $layer]
        incr index
    }
    return $rows
}

proc revision_pins {revision} {
    set pins {}
    if {$revision eq "eco"} {
        lappend pins {*}[place_group pixel north start $::clearance]
    } else {
        lappend pins {*}[place_group pixel west end [expr {$::die_height - $::clearance}]]
    }
    lappend pins {*}[place_group link east centre [expr {$::die_height / 2.0}]]
    lappend pins {*}[place_group scan_control south start $::clearance]
    lappend pins {*}[place_group scan_result south end [expr {$::west_end - $::clearance}]]
    lappend pins {*}[place_group core south centre [expr {$::clock_gap + $::column_gap / 2.0}]]
    lappend pins {*}[place_group fabric south start [expr {$::east_start + $::clearance}]]
    return $pins
}

# Every group stays within its stretch and clear of the corners, and no two pins of an edge
# come closer than two tracks.
proc check_rules {pins revision} {
    set limits [dict create \
        west  [list [expr {$::die_height / 2.0}] [expr {$::die_height - $::clearance}]] \
        north [list $::clearance [expr {$::west_end - $::clearance}]] \
        east  [list $::clearance [expr {$::die_height - $::clearance}]] \
        south [list $::clearance [expr {$::die_width - $::clearance}]]]
    foreach pin $pins {
        lassign $pin name edge offset layer
        lassign [dict get $limits $edge] low high
        if {$offset < $low || $offset > $high} {
            fail "$revision: $name at $offset um lies outside $low to $high um of the $edge edge"
        }
    }
    foreach edge $::edge_order {
        set previous ""
        foreach pin [lsort -real -index 2 [lsearch -all -inline -index 1 $pins $edge]] {
            set offset [lindex $pin 2]
            set pitch [lindex [dict get $::tracks [lindex $pin 3]] 1]
            if {$previous ne "" && $offset - $previous < 2 * $pitch - 1e-6} {
                fail "$revision: [lindex $pin 0] is closer than two tracks to its neighbour"
            }
            set previous $offset
        }
    }
}

# MAIN
lassign $argv mode source output
switch $mode {
    base - eco - compact {
        set output $source
        set pins [revision_pins $mode]
        check_rules $pins $mode
    }
    def {
        set pins [read_def_pins $source]
    }
    default {
        fail "usage: tclsh scripts/pin_table.tcl base|eco|compact TABLE, or def LAYOUT.def TABLE"
    }
}
if {$output eq ""} { fail "no output file given" }
write_table $output [number_rows $pins]
