# Holds the pixel and link port budgets of a written SDC to one revision's shares. Sign-off's
# sdc check takes the first limit that matches a port, which is the base's share, so the late
# change's higher shares are checked here. The periods are the design file's (default
# design.json), so that a speed grade is held at its own period.
lassign $argv sdc_file revision design_file
if {$design_file eq ""} { set design_file design.json }

proc design_clock_period {file port} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "\"port\": *\"$port\",\\s*\"period_ns\": *(\[0-9.\]+)" $text -> period]} {
        puts "FAIL port_budgets: no period_ns for $port in $file"
        exit 1
    }
    return $period
}
set core_period [design_clock_period $design_file clk_core]
set link_period [design_clock_period $design_file clk_link]
switch $revision {
    base { set pixel_in 0.40; set link_share 0.45 }
    eco  { set pixel_in 0.50; set link_share 0.55 }
    default {
        puts "FAIL port_budgets: unknown revision '$revision' (base or eco)"
        exit 1
    }
}

# EXPECTED DELAYS
# Group, direction, expected -max delay and port count.
set groups [list \
    pixel_inputs  input  [expr {$pixel_in * $core_period}]   77 \
    pixel_ready   output [expr {0.40 * $core_period}]        1 \
    link_inputs   input  [expr {$link_share * $link_period}] 76 \
    link_outputs  output [expr {$link_share * $link_period}] 77]

proc group_of {port direction} {
    if {[string match pix_* $port]} {
        if {$port eq "pix_tready"} { return [expr {$direction eq "output" ? "pixel_ready" : ""}] }
        return [expr {$direction eq "input" ? "pixel_inputs" : ""}]
    }
    if {[string match ltx_* $port] || [string match lrx_* $port]} {
        return [expr {$direction eq "input" ? "link_inputs" : "link_outputs"}]
    }
    return ""
}

# READ
set channel [open $sdc_file r]
set lines [split [read $channel] \n]
close $channel

set problems {}
array set seen {}
foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-max.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction value port]} {
        continue
    }
    set group [group_of $port $direction]
    if {$group eq ""} {
        if {[string match pix_* $port] || [string match ltx_* $port] || [string match lrx_* $port]} {
            lappend problems "$port has a $direction delay on the wrong side"
        }
        continue
    }
    lappend seen($group) $port
    set index [lsearch -exact $groups $group]
    set expected [lindex $groups [expr {$index + 2}]]
    if {abs($value - $expected) > 0.001} {
        lappend problems [format "%s %s delay %.4f ns, expected %.4f ns" $port $direction $value $expected]
    }
}

# COUNTS
foreach {group direction expected count} $groups {
    set found [llength [lsort -unique [expr {[info exists seen($group)] ? $seen($group) : {}}]]]
    if {$found != $count} {
        lappend problems "$group: $found ports with a -max $direction delay, expected $count"
    }
}

if {[llength $problems]} {
    puts "FAIL port_budgets: [llength $problems] problems in $sdc_file for the $revision revision, first: [lindex $problems 0]"
    exit 1
}
puts [format "PASS port_budgets: %s revision at a %.3f ns core period, pixel inputs at %.0f%%, pix_tready at 40%%, link ports at %.0f%% in %s" \
    $revision $core_period [expr {100 * $pixel_in}] [expr {100 * $link_share}] $sdc_file]
