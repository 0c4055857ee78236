# ==============================================================================
# floorplan.tcl          Macro and pin placement for bcc
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core     [$block getCoreArea]
set core_x0  [expr {double([$core xMin]) / $dbu}]
set core_y0  [expr {double([$core yMin]) / $dbu}]
set core_x1  [expr {double([$core xMax]) / $dbu}]
set core_y1  [expr {double([$core yMax]) / $dbu}]

# Macro origins sit on a grid common to the sites (0.054), the rows (0.27) and
# the M4 and M5 tracks (0.048), so that every macro pin lands on a track
set grid_x 0.432
set grid_y 2.16

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc find_macros_of {block master_name path_pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set banks      [find_macros_of $block fakeram_256x64   u_measure/*bank*/u_ram]
set wide_banks [find_macros_of $block fakeram7_256x256 u_measure/*bank*/u_ram]
set codebooks  [find_macros_of $block fakeram_256x128  u_sequencer/*codebook*/u_ram]
set schedule   [find_macros_of $block fakeram7_256x32  u_sequencer/*schedule*/u_ram]

if {!(([llength $banks] == 8 && [llength $wide_banks] == 0) || ([llength $banks] == 0 && [llength $wide_banks] == 2))
    || [llength $codebooks] != 4 || [llength $schedule] != 1} {
    utl::error FLW 901 "expected 8 banks or 2 wide banks, 4 codebooks and 1 schedule table,\
        found [llength $banks], [llength $wide_banks], [llength $codebooks] and [llength $schedule]"
}

# Channel between two facing columns: each input pin gets about five hold
# buffers (0.09 um2) and each output a register (0.36 um2), at half density,
# beside 4 um for the pins' escape and the row halo on both sides
proc channel_width {pins_in pins_out column_height} {
    set cell_area [expr {2 * ($pins_in * 5 * 0.09 + $pins_out * 0.36) / 0.5}]
    return [expr {$cell_area / $column_height + 4.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
}

set north_strip 12.96

# Measurement banks, north-west: two pairs of columns, each pair facing a common
# channel (pins of the left column turned to the right by MY), backs abutted
# between the pairs, below a strip along the north edge for the register block.
# Macros of one column abut, since their pins are all on the long edge.
if {[llength $banks] == 8} {
    lassign [macro_size $block [lindex $banks 0]] bank_w bank_h
    set bank_channel [snap [channel_width 74 64 [expr {2 * $bank_h}]] $grid_x]

    set column_x {}
    set x $core_x0
    foreach pair {0 1} {
        lappend column_x $x
        set x [expr {$x + $bank_w + $bank_channel}]
        lappend column_x $x
        set x [expr {$x + $bank_w}]
    }
    set bank_top [snap [expr {$core_y1 - $north_strip - $bank_h}] $grid_y]
    set row_y [list $bank_top [expr {$bank_top - $bank_h - $grid_y}]]

    foreach name $banks {
        regexp {bank\D*(\d+)} $name -> index
        set column [expr {$index / 2}]
        set row    [expr {$index % 2}]
        set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name $name -orientation $orient -exact \
            -location [list [snap [lindex $column_x $column] $grid_x] [lindex $row_y $row]]
    }
}

# Codebooks, east: a 2 x 2 block whose columns face a common channel that holds
# the read registers and the east port registers (half of the 513 a side);
# the right column is flush with the east edge
lassign [macro_size $block [lindex $codebooks 0]] code_w code_h
set code_channel [snap [channel_width 138 [expr {128 + 513 / 2}] [expr {2 * $code_h}]] $grid_x]
set south_gap    10.8

set right_x [snap [expr {$core_x1 - $code_w}] $grid_x]
if {$right_x + $code_w > $core_x1} { set right_x [expr {$right_x - $grid_x}] }
set left_x  [snap [expr {$right_x - $code_channel - $code_w}] $grid_x]
set low_y   [snap [expr {$core_y0 + $south_gap}] $grid_y]
set high_y  [expr {$low_y + $code_h + $grid_y}]

foreach name $codebooks {
    regexp {codebook\D*(\d+)} $name -> index
    set x [expr {$index % 2 == 0 ? $left_x : $right_x}]
    set y [expr {$index / 2 == 0 ? $low_y : $high_y}]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
}

# Release 5.0's two wide banks face one channel: bank 0 on the west edge,
# turned by MY, and bank 1 with its back to the codebook block. Both sets of
# pins sit on the same M4 tracks. The channel is sized by the write inputs,
# 512 of them in the 36.8 um of the pin edge between 39.7 and 76.5 um, each
# with its hold buffers. The banks take the rows of release 4.0's banks (two
# rows of 42 um with 2.16 um between), so the west pins below stay clear.
if {[llength $wide_banks] == 2} {
    lassign [macro_size $block [lindex $wide_banks 0]] bank_w bank_h
    set write_inputs  [expr {512 * 5 * 0.09 / 0.5}]
    set least_channel [expr {$write_inputs / 36.8 + 4.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]

    # Bank 1's back keeps 0.1 um or more from the codebooks' backs, since
    # their M1 to M4 obstructions 0.014 um apart break the spacing rule
    set west_x [snap $core_x0 $grid_x]
    set east_x [expr {floor(($left_x - $bank_w - 0.1) / $grid_x) * $grid_x}]
    set bank_channel [expr {$east_x - $west_x - $bank_w}]
    if {$bank_channel < $least_channel} {
        utl::error FLW 903 [format "wide bank channel %.3f um, %.3f um needed" $bank_channel $least_channel]
    }
    utl::report [format "wide bank channel %.3f um, %.3f um needed" $bank_channel $least_channel]

    set bank_y [expr {[snap [expr {$core_y1 - $north_strip - 42.0}] $grid_y] - 42.0 - $grid_y}]
    place_macro -macro_name [lindex $wide_banks 0] -orientation MY -exact -location [list $west_x $bank_y]
    place_macro -macro_name [lindex $wide_banks 1] -orientation R0 -exact -location [list $east_x $bank_y]
}

# Release 5.0 takes its pins and the schedule table's place from release
# 4.0's routed layout, whose socket it keeps
if {[info exists ::env(SOCKET_DEF)]} {
    set socket_pins {}
    set section ""
    set pin ""
    set in [open $::env(SOCKET_DEF)]
    while {[gets $in line] >= 0} {
        if {[regexp {^(PINS|COMPONENTS) } $line -> section]} continue
        if {[regexp {^END (PINS|COMPONENTS)} $line]} { set section ""; continue }
        if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) fakeram7_256x32 \+ \S+ \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
            set socket_table [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
            if {[string match "* + SPECIAL *" $line]} { set pin "" }
        } elseif {$section eq "PINS" && $pin ne "" && [regexp {\+ LAYER (\S+)} $line -> layer]} {
            set pin_layer $layer
        } elseif {$section eq "PINS" && $pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            dict set socket_pins $pin [list $pin_layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            set pin ""
        }
    }
    close $in
    if {![info exists socket_table] || [dict size $socket_pins] == 0} {
        utl::error FLW 904 "no schedule table or no pins in $::env(SOCKET_DEF)"
    }
}

# Schedule table above the codebooks, flush east, pins toward the sequencer
lassign [macro_size $block $schedule] table_w table_h
set table_x [snap [expr {$core_x1 - $table_w}] $grid_x]
if {$table_x + $table_w > $core_x1} { set table_x [expr {$table_x - $grid_x}] }
if {[info exists socket_table]} {
    lassign $socket_table table_x table_y
} else {
    set table_y [snap [expr {$high_y + $code_h + $bank_channel}] $grid_y]
}
place_macro -macro_name $schedule -orientation R0 -exact -location [list $table_x $table_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die     [$block getDieArea]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly along one edge, between two positions along it (um).
# West and east pins are on M4, north and south on M5, on their tracks.
proc place_edge {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set i 0
    foreach name $names {
        set along [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            west  { set layer M4; set location [list 0 [snap $along 0.048]] }
            east  { set layer M4; set location [list $::die_x1 [snap $along 0.048]] }
            south { set layer M5; set location [list [snap $along 0.048] 0] }
            north { set layer M5; set location [list [snap $along 0.048] $::die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}

if {[info exists socket_pins]} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![dict exists $socket_pins $name]} continue
        lassign [dict get $socket_pins $name] layer x y
        switch -- $layer {
            M4 { set location [list [expr {$x < $die_x1 / 2 ? 0 : $die_x1}] $y] }
            M5 { set location [list $x [expr {$y < $die_y1 / 2 ? 0 : $die_y1}]] }
            default { utl::error FLW 905 "pin $name on $layer in $::env(SOCKET_DEF)" }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
} else {
    set middle_y [expr {$die_y1 / 2}]
    set middle_x [expr {$die_x1 / 2}]

    # West: clocks at the middle, resets beside them, the sample bus around both
    place_pin -pin_name core_clk -layer M4 -location [list 0 [snap $middle_y 0.048]] -force_to_die_boundary
    place_edge {cfg_clk adc_clk}                  west [expr {$middle_y - 3.0}] [expr {$middle_y - 1.0}]
    place_edge {rst_core_n rst_cfg_n rst_adc_n}   west [expr {$middle_y + 1.0}] [expr {$middle_y + 4.0}]
    set rx_pins [port_names $block {rx_valid rx_data*}]
    place_edge [lrange $rx_pins 0 64]  west [expr {$middle_y - 55.0}] [expr {$middle_y - 5.0}]

    # Release 4.0 keeps every input pin clear of the macros, so that the cell
    # each one drives sits at the pin: the upper sample pins end below the banks
    # and the serializer status lies between the codebooks and the schedule
    # table.
    set rx_top       [expr {$middle_y + 55.0}]
    set cw_top       [expr {$die_y1 - 40.0}]
    set status_range [list [expr {$die_y1 - 38.0}] [expr {$die_y1 - 20.0}]]
    if {[info exists ::env(PORT_CELLS_AT_PINS)]} {
        set rx_top       [expr {[lindex $row_y 1] - $::env(MACRO_ROWS_HALO_Y)}]
        set cw_top       [expr {$high_y + $code_h}]
        set status_range [list [expr {$cw_top + $::env(MACRO_ROWS_HALO_Y)}] [expr {$table_y - $::env(MACRO_ROWS_HALO_Y)}]]
    }
    place_edge [lrange $rx_pins 65 end] west [expr {$middle_y + 6.0}] $rx_top

    # East: codeword and serializer status along the codebook channel rows
    place_edge [port_names $block {cw_valid cw_data*}] east 8.0 $cw_top
    place_edge [port_names $block {ser_status*}]       east {*}$status_range

    # South: layer output at the middle
    place_edge [port_names $block {layer_*}] south [expr {$middle_x - 20.0}] [expr {$middle_x + 20.0}]

    # North: register interface, strobe and scan
    place_edge [port_names $block {s_axi_*}]              north 4.0 [expr {$die_x1 - 30.0}]
    place_edge [port_names $block {sym_strobe scan_en}]   north [expr {$die_x1 - 28.0}] [expr {$die_x1 - 24.0}]
    place_edge [port_names $block {scan_in* scan_out*}]   north [expr {$die_x1 - 22.0}] [expr {$die_x1 - 4.0}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { incr unplaced }
}
if {$unplaced > 0} {
    utl::error FLW 902 "$unplaced ports have no place in the floorplan"
}
