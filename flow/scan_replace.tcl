# ==============================================================================
# scan_replace.tcl       Replace plain flops with scan flops
# ==============================================================================

# The kit's scan flops have only an inverted output, like the plain DFFHQN
# cells they replace, so the function is kept and every chain stage inverts.
# Flops with asynchronous controls have no scan twin and are left out.

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set replaced 0
set kept     {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            dict incr kept $master_name
        }
        continue
    }

    set name    [$inst getName]
    set scan    [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets    [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    set new [odb::dbInst_create $block $scan ${name}_scan_swap]
    odb::dbInst_destroy $inst
    $new rename $name

    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
    }
    [$new findITerm SE] connect $scan_en
    incr replaced
}

utl::info FLW 910 "Replaced $replaced flops with scan flops."
dict for {master count} $kept {
    utl::warn FLW 911 "$count instances of $master are not scanned."
}
