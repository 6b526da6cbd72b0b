# ------------------------------------------------------------------------------
# check_reset_domains.tcl : one reset source per clock domain
# ------------------------------------------------------------------------------

# A reset that asserts asynchronously in a domain other than its own changes
# registers there between two clock edges. Any register of that domain that
# it does not clear, and that reads one it does clear, can then capture a
# mixed or metastable value. The rule checked here: in each clock domain,
# every register with a reset traces back to the same set of reset ports.
# Flops reset straight from a port are the reset synchronizers themselves and
# are left out.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  $text"
    puts "check_reset_domains: FAIL"
    exit 1
}

set top_netlist   [setting RESET_TOP_NETLIST   build/acq_top/synth.v]
set slice_netlist [setting RESET_SLICE_NETLIST build/acq_slice/synth.v]
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reset_ports   {rst_core_n rst_smp_n rst_apb_n}
set clock_ports   {clk_core clk_smp clk_apb}

foreach file [list $top_netlist $slice_netlist] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design acq_top]} {
    fail "acq_top does not link"
}

foreach clock $clock_ports {
    create_clock -name $clock -period 10 [get_ports $clock]
}

# ------------------------------------------------------------------------------
# Reset sources of every register
# ------------------------------------------------------------------------------

set checked 0
set synchronizers 0
array set sources {}
array set example {}

foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    set reset_pin [get_pins -quiet $name/RESET_B]
    if {$reset_pin eq ""} {
        continue
    }
    set clocks {}
    foreach clock [get_property [get_pins $name/CLK] clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        fail "$name is clocked by '$clocks', not by one clock"
    }

    set ports {}
    set through_register 0
    foreach start [get_fanin -to $reset_pin -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {[lsearch -exact $reset_ports $start_name] >= 0} {
            lappend ports $start_name
        } elseif {[string match */CLK $start_name]} {
            set through_register 1
        }
    }

    # a tied reset pin has no source
    if {![llength $ports]} {
        continue
    }
    if {!$through_register} {
        incr synchronizers
        continue
    }

    set key "$clocks [lsort -unique $ports]"
    incr sources($key)
    if {![info exists example($key)]} {
        set example($key) $name
    }
    incr checked
}

if {$checked == 0} {
    fail "no register with a synchronized reset found"
}

# ------------------------------------------------------------------------------
# One source set per domain
# ------------------------------------------------------------------------------

puts [format "%-10s %-34s %8s  %s" Clock "Reset ports" Registers Example]
array set domains {}
foreach key [lsort [array names sources]] {
    set clock [lindex $key 0]
    lappend domains($clock) [lrange $key 1 end]
    puts [format "%-10s %-34s %8d  %s" $clock [join [lrange $key 1 end] ,] $sources($key) $example($key)]
}
puts "$checked registers checked, $synchronizers reset synchronizer stages left out"

set failures 0
foreach clock [lsort [array names domains]] {
    if {[llength $domains($clock)] > 1} {
        puts "FAIL  $clock registers are reset from [llength $domains($clock)] different sets of ports: [join $domains($clock) { / }]"
        incr failures
    }
}
if {$failures} {
    puts "check_reset_domains: FAIL"
    exit 1
}
puts "check_reset_domains: PASS"
exit 0
