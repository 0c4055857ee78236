# ==============================================================================
# clock_latency.tcl      Clock branches and their sink latencies
# ==============================================================================

namespace eval clock_branch {
    variable regions {comb meas search seq table}
}

# Sink pins of a clock net, followed through buffers and inverters. A clock
# gate that heads a branch of its own (a region, the FIFO storage) stops the
# walk and counts as a sink; the walk goes on through any other gate, such as
# an SRAM's, to the pins behind it.
proc clock_branch::sinks {net} {
    variable regions
    set heads [concat [lmap region $regions { string cat core_clk_ $region }] adc_clk_storage]
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set through [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
            if {[string match ICG* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
                set out [[$inst findITerm GCLK] getNet]
                set through [expr {$out ne "NULL" && [$out getName] ni $heads}]
            }
            if {$through} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Branch name to sink pins: core_clk by region (the ungated branch as free
# for the registers and sram for the SRAMs), then cfg_clk, and adc_clk as
# adc_free and adc_storage
proc clock_branch::branches {} {
    variable regions
    set block  [ord::get_db_block]
    set result [dict create]
    foreach region [concat $regions free sram] {
        set net [$block findNet core_clk_$region]
        if {$net eq "NULL"} {
            utl::error FLW 940 "clock net core_clk_$region not found"
        }
        set pins [clock_branch::sinks $net]
        if {$region eq "free"} {
            set pins [lsearch -all -inline -not -glob $pins u_clock_ctrl/u_gate_*/u_icg/CLK]
        }
        dict set result $region $pins
    }
    dict set result cfg_clk [clock_branch::sinks [[$block findBTerm cfg_clk] getNet]]

    # adc_clk in two branches: the ungated flops, and the FIFO storage behind
    # its own gate
    foreach branch {free storage} {
        set net [$block findNet adc_clk_$branch]
        if {$net eq "NULL"} {
            utl::error FLW 941 "clock net adc_clk_$branch not found"
        }
        dict set result adc_$branch [clock_branch::sinks $net]
    }
    return $result
}

# Latency of a clock pin's rising edge in ps: early, late and their mean, at
# the corner or corners loaded
proc clock_branch::latency {pin_name} {
    set pin   [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Least, mean and largest of the mean latencies of some pins, and the least
# early and largest late latency
proc clock_branch::summary {pins} {
    set means {}
    set early 1e9
    set late -1e9
    foreach pin $pins {
        lassign [clock_branch::latency $pin] pin_early pin_late pin_mean
        lappend means $pin_mean
        set early [expr {min($early, $pin_early)}]
        set late  [expr {max($late, $pin_late)}]
    }
    if {[llength $means] == 0} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$means] / double([llength $means])}]
    return [list [tcl::mathfunc::min {*}$means] $mean [tcl::mathfunc::max {*}$means] $early $late [llength $means]]
}

# SRAM clock gates: gate instance to the macro clock pin that it drives
proc clock_branch::sram_gates {} {
    set block [ord::get_db_block]
    set gates [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    dict set gates [[$driver getInst] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    return $gates
}
