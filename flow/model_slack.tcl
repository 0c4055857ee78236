# ==============================================================================
# model_slack.tcl        Port slack of the timing model against the layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(SLACK_MODE)
set corner $::env(CORNERS)
set view   $::env(SLACK_VIEW)
set views  $::env(SLACK_VIEWS)
set parts  $::env(SLACK_PARTS)
set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# name, direction, ports
set groups(func) {
    rx_data    in  {rx_valid rx_data[*]}
    sym_strobe in  {sym_strobe}
    ser_status in  {ser_status[*]}
    s_axi_in   in  {s_axi_*}
    s_axi_out  out {s_axi_*}
    cw_data    out {cw_valid cw_data[*]}
    layer      out {layer_*}
}
set groups(shift) {
    scan_in    in  {scan_in[*]}
    scan_out   out {scan_out[*]}
    rx_data    in  {rx_valid rx_data[*]}
    s_axi_in   in  {s_axi_*}
    s_axi_out  out {s_axi_*}
    cw_data    out {cw_valid cw_data[*]}
    layer      out {layer_*}
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$view eq "routed"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef [file join $views ${design}_$corner.spef]
} else {
    # The model stands as the one cell of a wrapper with the block's ports
    set library ${design}_${mode}_$corner
    read_liberty -corner $corner [file join $views $library.lib]
    set widths {}
    foreach pin [get_lib_pins $library/$design/*] {
        set name [get_name $pin]
        set bit  -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        if {![dict exists $widths $name] || $bit > [lindex [dict get $widths $name] 1]} {
            dict set widths $name [list [get_property $pin direction] $bit]
        }
    }
    set wrapper [file join $parts ${design}_${mode}_${corner}_top.v]
    set out [open $wrapper w]
    puts $out "module ${design}_top ([join [dict keys $widths] {, }]);"
    dict for {name shape} $widths {
        lassign $shape direction msb
        set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
        puts $out "  $direction $range$name;"
    }
    puts $out "  $design u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_top
}

# Port budgets count from the clock at the port in both views, because the
# model has no clock tree to name a reference pin on. Sign-off counts them
# from the mean clock arrival at the port registers, so these slacks are not
# sign-off's and only their difference compares the model with the block.
# The derates of the SDC fall on the model's delay arcs as on any cell, since
# the model is written without them; its setup and hold arcs carry the
# block's own.
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack of each group
# ------------------------------------------------------------------------------

proc worst {ports side} {
    set worst ""
    foreach port $ports {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    format "%.1f" $worst
}

proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return "-"
    }
    format "%.1f" $slack
}

# Every port's slack goes to a part of its own, so that the differences can
# be traced to the ports and their arcs
set port_part [open [file join $parts ${mode}_${corner}_${view}_ports.txt] w]
set slacks {}
foreach {group direction patterns} $groups($mode) {
    set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
    if {[llength $ports] == 0} {
        error "no $direction ports match $patterns"
    }
    dict set slacks $group [list [worst $ports max] [worst $ports min]]
    foreach port $ports {
        puts $port_part "$group [get_name $port] [port_slack $port max] [port_slack $port min]"
    }
}
close $port_part

# ------------------------------------------------------------------------------
# Parts and table rows
# ------------------------------------------------------------------------------

set routed_part [file join $parts ${mode}_${corner}_routed.txt]
if {$view eq "routed"} {
    set out [open $routed_part w]
    dict for {group pair} $slacks {
        puts $out "$group $pair"
    }
    close $out
    exit 0
}

set in [open $routed_part]
set routed {}
while {[gets $in line] >= 0} {
    dict set routed [lindex $line 0] [lrange $line 1 2]
}
close $in

proc difference {model routed} {
    if {![string is double -strict $model] || ![string is double -strict $routed]} {
        return "-"
    }
    format "%+.1f" [expr {$model - $routed}]
}

set out [open [file join $parts ${mode}_${corner}.rows] w]
dict for {group pair} $slacks {
    if {![dict exists $routed $group]} {
        error "the routed part has no group $group"
    }
    lassign [dict get $routed $group] routed_setup routed_hold
    lassign $pair model_setup model_hold
    set row [format "%-6s %-6s %-11s %9s %9s %7s %9s %9s %7s" $mode $corner $group \
        $routed_setup $model_setup [difference $model_setup $routed_setup] \
        $routed_hold $model_hold [difference $model_hold $routed_hold]]
    puts $out $row
    puts $row
}
close $out
