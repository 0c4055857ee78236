# ==============================================================================
# clock_trunk.tcl        core_clk trunk, regional gates and SRAM clock pins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set regions      {comb meas search seq table}
set clock_vt     [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : "L"}]
set root_master  BUFx16f_ASAP7_75t_$clock_vt
set free_master  BUFx12f_ASAP7_75t_$clock_vt

# Distance of the root buffer from the core_clk pin, and of the gates from
# the root, in microns
set root_inset  6.0
set gate_offset 4.0
set gate_pitch  2.7

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc move_to {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# The instance that drives a net, or an empty string
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Gates and their enable flops
# ------------------------------------------------------------------------------

# The enable flop is found from the gate's ENA, back through the gates that
# synthesis left between them: the OR with the core reset, and buffers or
# inverters. Every input is followed, since synthesis orders them freely.
proc enable_chain {net region depth} {
    set cell [driver_of $net]
    if {$cell eq "" || $depth > 4} { return {} }
    if {[[$cell getMaster] isSequential]} {
        if {[string match "*enabled_$region*" [$cell getName]]} { return [list $cell] }
        return {}
    }
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set rest [enable_chain [$iterm getNet] $region [expr {$depth + 1}]]
        if {$rest ne ""} { return [concat [list $cell] $rest] }
    }
    return {}
}

set gates        [dict create]
set enable_cells [dict create]
foreach region $regions {
    set gate [$block findInst u_clock_ctrl/u_gate_$region/u_icg]
    if {$gate eq "NULL"} {
        utl::error FLW 930 "clock gate of region $region not found"
    }
    dict set gates $region $gate

    set chain [enable_chain [[$gate findITerm ENA] getNet] $region 0]
    if {$chain eq ""} {
        utl::error FLW 931 "no enable flop found behind [$gate getName]/ENA"
    }
    dict set enable_cells $region $chain
    utl::info FLW 932 "region $region: gate [$gate getName], enable flop [[lindex $chain end] getName]"
}

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# A clock gate that drives a macro's clock pin serves that SRAM alone. Its
# clock input joins the SRAM branch in place of the macro pin.
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            dict set sram_gates $driver $iterm
        }
    }
}

# ------------------------------------------------------------------------------
# Root buffer at the mid-west pin
# ------------------------------------------------------------------------------

set port_net  [[$block findBTerm core_clk] getNet]
set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x    [expr {[microns [$pin_box xMax]] + $root_inset}]
set root_y    [microns [$pin_box yCenter]]

set root      [odb::dbInst_create $block [$db findMaster $root_master] core_clk_root]
set free_buf  [odb::dbInst_create $block [$db findMaster $free_master] core_clk_free_root]
set sram_buf  [odb::dbInst_create $block [$db findMaster $free_master] core_clk_sram_root]
set trunk_net [odb::dbNet_create $block core_clk_trunk]
set free_net  [odb::dbNet_create $block core_clk_free]
set sram_net  [odb::dbNet_create $block core_clk_sram]
foreach net [list $trunk_net $free_net $sram_net] { $net setSigType CLOCK }

move_to $root     $root_x $root_y
move_to $free_buf [expr {$root_x + $gate_offset}] [expr {$root_y - 3 * $gate_pitch}]
move_to $sram_buf [expr {$root_x + $gate_offset}] [expr {$root_y + 4 * $gate_pitch}]

# ------------------------------------------------------------------------------
# Split the port net
# ------------------------------------------------------------------------------

# The SRAM clock pins get an ungated branch of their own beside that of the
# registers. The ungated register leaves lie 25 to 110 um from these pins, so
# hanging the pins on them costs up to 250 ps; the branch is balanced to the
# registers once the trees stand.
set sram_pins 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $sram_gates $inst]} {
        $iterm disconnect
        $iterm connect $sram_net
        incr sram_pins
        continue
    }
    if {[lsearch -exact [dict values $gates] $inst] >= 0} {
        $iterm disconnect
        $iterm connect $trunk_net
        continue
    }
    $iterm disconnect
    $iterm connect $free_net
}

[$root findITerm A]     connect $port_net
[$root findITerm Y]     connect $trunk_net
[$free_buf findITerm A] connect $trunk_net
[$free_buf findITerm Y] connect $free_net
[$sram_buf findITerm A] connect $trunk_net
[$sram_buf findITerm Y] connect $sram_net

utl::info FLW 933 "core_clk: $sram_pins SRAM clock pins on a branch of their own"

# ------------------------------------------------------------------------------
# Gates beside the root
# ------------------------------------------------------------------------------

# Gated nets get fixed names, which the tree builder's net list uses
set slot 0
foreach region $regions {
    set gate [dict get $gates $region]
    set y [expr {$root_y + ($slot - 1.5) * $gate_pitch}]
    move_to $gate [expr {$root_x + $gate_offset}] $y

    set x [expr {$root_x + $gate_offset + 3.0}]
    foreach cell [dict get $enable_cells $region] {
        move_to $cell $x $y
        set x [expr {$x + 2.0}]
    }

    [[$gate findITerm GCLK] getNet] rename core_clk_$region
    incr slot
}

# ------------------------------------------------------------------------------
# SRAM gates beside their macros
# ------------------------------------------------------------------------------

# Each gate takes the row end nearest to its macro's clock pin, on the pin's
# side and level with it, so that its output net needs no tree. The net is
# named after the SRAM's wrapper (core_clk_sram_bank_0 for u_measure/u_bank_0).
dict for {gate pin} $sram_gates {
    set macro_box [[$pin getInst] getBBox]
    set pin_box   [$pin getBBox]
    set west      [expr {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]}]
    set gate_w    [[$gate getMaster] getWidth]

    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$pin_box yCenter] < [$row_box yMin] || [$pin_box yCenter] >= [$row_box yMax]} continue
        set site_w [[$row getSite] getWidth]
        if {$west && [$row_box xMax] <= [$macro_box xMin]} {
            set x [expr {[$row_box xMax] - $gate_w - $site_w}]
        } elseif {!$west && [$row_box xMin] >= [$macro_box xMax]} {
            set x [expr {[$row_box xMin] + $site_w}]
        } else {
            continue
        }
        set distance [expr {abs($x - [$pin_box xCenter])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$row_box yMin]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 938 "no row beside the clock pin of [[$pin getInst] getName]"
    }
    lassign $best - x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set path  [split [$gate getName] /]
    set label [expr {[llength $path] > 2 ? [lindex $path end-2] : [[$pin getInst] getName]}]
    regsub {^u_} [string map {/ _} $label] "" label
    set gclk  [[$gate findITerm GCLK] getNet]
    if {[$block findNet core_clk_sram_$label] eq "NULL"} {
        $gclk rename core_clk_sram_$label
    }
    $gclk setSigType CLOCK
    utl::info FLW 935 "SRAM gate [$gate getName] at [format {%.3f %.3f} [microns $x] [microns $y]], net [$gclk getName]"
}
if {[dict size $sram_gates] > 0} {
    utl::info FLW 936 "core_clk: [dict size $sram_gates] SRAM clock gates on the SRAM branch"
}

# ------------------------------------------------------------------------------
# adc_clk root
# ------------------------------------------------------------------------------

# The sample FIFO's storage gate hangs on the adc_clk pin's net beside a root
# buffer for the other adc_clk flops, so that each branch gets a tree of its
# own and can be balanced alone
set storage_gate [$block findInst u_sample_fifo/u_gate_storage/u_icg]
if {$storage_gate eq "NULL"} {
    utl::error FLW 934 "clock gate of the FIFO storage not found"
}
[[$storage_gate findITerm GCLK] getNet] rename adc_clk_storage

set adc_net  [[$block findBTerm adc_clk] getNet]
set adc_box  [[lindex [[$block findBTerm adc_clk] getBPins] 0] getBBox]
set adc_x    [expr {[microns [$adc_box xMax]] + $root_inset}]
set adc_y    [microns [$adc_box yCenter]]
set adc_buf  [odb::dbInst_create $block [$db findMaster $free_master] adc_clk_free_root]
set adc_free [odb::dbNet_create $block adc_clk_free]
$adc_free setSigType CLOCK

foreach iterm [$adc_net getITerms] {
    if {[$iterm getInst] eq $storage_gate} continue
    $iterm disconnect
    $iterm connect $adc_free
}
[$adc_buf findITerm A] connect $adc_net
[$adc_buf findITerm Y] connect $adc_free

move_to $adc_buf      $adc_x $adc_y
move_to $storage_gate $adc_x [expr {$adc_y - $gate_pitch}]

# ------------------------------------------------------------------------------
# Gates of register groups
# ------------------------------------------------------------------------------

# Any further gate, for a group of registers inside a branch, gets a tree of
# its own below it: the tree builder builds only the nets that it is given
set group_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {$inst in [dict values $gates] || $inst eq $storage_gate || [dict exists $sram_gates $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    $net setSigType CLOCK
    lappend group_nets [$net getName]
}

# A layout may name a threshold voltage for every clock gate. The RTL's
# gates are RVT, whose delay grows from the fast corner to the slow one by a
# larger factor than that of an SLVT gate of the same footprint.
if {[info exists ::env(CLOCK_GATE_VT)]} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match ICG*_ASAP7_75t_R $name]} continue
        $inst swapMaster [$db findMaster [regsub {_R$} $name _$::env(CLOCK_GATE_VT)]]
        incr swapped
    }
    utl::info FLW 938 "$swapped clock gates swapped to threshold $::env(CLOCK_GATE_VT)"
}

detailed_placement

# ------------------------------------------------------------------------------
# Clock wire estimate
# ------------------------------------------------------------------------------

# The tree is routed mainly on M5, far below the platform's clock estimate
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Trees below the group gates
# ------------------------------------------------------------------------------

# The group gates' trees are built first, so that the branch above them
# takes each gate as a sink with its subtree's delay. Built in one pass with
# the branch, the flops behind the gates came out 120 to 160 ps late.
if {[llength $group_nets] > 0} {
    set index [expr {[lsearch -exact $::env(CTS_ARGS) -clk_nets] + 1}]
    clock_tree_synthesis {*}[lreplace $::env(CTS_ARGS) $index $index $group_nets]
    detailed_placement
    utl::info FLW 937 "[llength $group_nets] gated nets of register groups given their trees first"
}
