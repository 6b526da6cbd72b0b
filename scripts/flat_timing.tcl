# ------------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top with its slices
# ------------------------------------------------------------------------------

# Each corner runs in a session of its own, because a second corner loaded in
# one session mixes into the first one's clock latencies. Without FLAT_CORNER
# this script starts one child session per corner and fails if either fails.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners {slow typ fast}

# A child passes only with its own closing line, so that a crash counts as a miss.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed {}
    foreach corner $corners {
        set ::env(FLAT_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]
        puts $output
        if {$status || ![string match "*flat_timing: PASS at $corner" [string trimright $output]]} {
            lappend failed $corner
        }
    }
    unset ::env(FLAT_CORNER)
    if {[llength $failed]} {
        puts "flat_timing: FAIL at $failed"
        exit 1
    }
    puts "flat_timing: PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow    { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
    typ     { set cells typ_1p20V_25C;   set srams typ_1p20V_25C }
    fast    { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
    default { puts "flat_timing: FAIL, no corner $corner"; exit 1 }
}

set top_netlist   [setting FLAT_TOP_NETLIST   build/acq_top/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/acq_slice/final.v]
# A SPEF setting may hold %s for the corner (slow, typ or fast), such as
# build/handoff/acq_top.%s.spef.
set top_run       [setting FLAT_TOP_RUN   build/signoff/acq_top]
set slice_run     [setting FLAT_SLICE_RUN build/signoff/acq_slice]
set top_spef      [format [setting FLAT_TOP_SPEF   $top_run/parasitics/${cells}.spef] $corner]
set slice_spef    [format [setting FLAT_SLICE_SPEF $slice_run/parasitics/${cells}.spef] $corner]
set sdc           [setting FLAT_SDC           constraints/acq_top.func.sdc]
set slices        {u_slice0 u_slice1 u_slice2 u_slice3}

# Limits of the specification
set latency_limit 5.1
set skew_limit    0.6

proc fail {text} {
    puts "FAIL  $text"
    puts "flat_timing: FAIL at $::corner"
    exit 1
}

foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_${srams}.lib
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design acq_top

foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
        fail "$slice is not in $top_netlist"
    }
}

read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver with no load, such as an unused Q_N or memory output, needs no
# parasitics. Nets that cross into a slice are annotated in two parts, so only
# drivers with no parasitics at all count here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation]} {
    fail "no reading of the parasitic annotation"
}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
puts "flat_timing: $corner, [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set failures 0
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
foreach {kind value} [list setup $setup_wns hold $hold_wns] {
    set status [expr {$value >= 0.0 ? "PASS" : "FAIL"}]
    puts [format "%s  %-8s WNS %8.3f ns" $status $kind $value]
    if {$value < 0.0} {
        incr failures
    }
}
if {$setup_wns < 0.0} {
    report_checks -path_delay max -group_path_count 3 -format end
}
if {$hold_wns < 0.0} {
    report_checks -path_delay min -group_path_count 3 -format end
}

# ------------------------------------------------------------------------------
# Core clock insertion and skew
# ------------------------------------------------------------------------------

# Insertion is the late rising arrival at every register and memory clock pin
# of clk_core, inside the slices too, less the clock's arrival at the clk_core
# pin. The late arrivals carry the SDC's 5% derate.
set clock_pin [[sta::top_instance] find_pin clk_core]
set pin_arrival [get_property $clock_pin arrival_max_rise]
if {$pin_arrival eq "" || $pin_arrival eq "INF" || $pin_arrival eq "-INF"} {
    fail "clk_core has no clock arrival at its pin"
}

set insertion {registers {} macros {}}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set group [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    dict lappend insertion $group [expr {$arrival - $pin_arrival}]
}
foreach group {registers macros} {
    if {[llength [dict get $insertion $group]] == 0} {
        fail "no $group clocked by clk_core"
    }
}
dict set insertion all [concat [dict get $insertion registers] [dict get $insertion macros]]

puts [format "flat_timing: %s, clk_core insertion from its pin (%.3f ns at the pin)" $corner $pin_arrival]
puts [format "  %-10s %6s %9s %9s %9s" sinks pins "min ns" "max ns" "skew ns"]
foreach group {registers macros all} {
    set values [dict get $insertion $group]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest   [tcl::mathfunc::max {*}$values]
    puts [format "  %-10s %6d %9.3f %9.3f %9.3f" $group [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}

set skew [expr {$latest - $earliest}]
set status [expr {$latest <= $latency_limit ? "PASS" : "FAIL"}]
puts [format "%s  %-8s %8.3f ns at most, limit %.1f ns" $status insertion $latest $latency_limit]
if {$latest > $latency_limit} {
    incr failures
}
set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "%s  %-8s %8.3f ns, from %.3f to %.3f ns, limit %.1f ns" $status skew $skew $earliest $latest $skew_limit]
if {$skew > $skew_limit} {
    incr failures
}

# ------------------------------------------------------------------------------
# APB clock insertion and port slack
# ------------------------------------------------------------------------------

# The same insertion figure for clk_apb, which has no limit of its own
set apb_pin [[sta::top_instance] find_pin clk_apb]
set apb_pin_arrival [get_property $apb_pin arrival_max_rise]
if {$apb_pin_arrival eq "" || $apb_pin_arrival eq "INF" || $apb_pin_arrival eq "-INF"} {
    fail "clk_apb has no clock arrival at its pin"
}
set apb_insertion {}
foreach pin [all_registers -clock clk_apb -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    lappend apb_insertion [expr {$arrival - $apb_pin_arrival}]
}
if {[llength $apb_insertion] == 0} {
    fail "no registers clocked by clk_apb"
}
set apb_earliest [tcl::mathfunc::min {*}$apb_insertion]
set apb_latest   [tcl::mathfunc::max {*}$apb_insertion]
puts [format "flat_timing: %s, clk_apb insertion from its pin, %d registers, %.3f to %.3f ns" \
    $corner [llength $apb_insertion] $apb_earliest $apb_latest]

# Worst slack of the paths that start or end at each group of ports.
set port_groups [list \
    "samples"         -from [get_ports {smp_i smp_q}] \
    "APB inputs"      -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}] \
    "APB outputs"     -to   [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}] \
    "result ready"    -from [get_ports res_ready] \
    "result outputs"  -to   [get_ports {res_valid res_data}] \
    "BIST outputs"    -to   [get_ports {mbist_done mbist_fail}] \
    "scan inputs"     -from [get_ports scan_in] \
    "scan outputs"    -to   [get_ports scan_out]]
foreach {label side ports} $port_groups {
    foreach {kind path_delay} {setup max hold min} {
        set paths [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            fail "no $kind path $side the $label"
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        set status [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
        puts [format "%s  %-15s %-5s slack %8.3f ns" $status $label $kind $slack]
        if {$slack < 0.0} {
            incr failures
        }
    }
}

if {$failures} {
    puts "flat_timing: FAIL at $corner"
    exit 1
}
puts "flat_timing: PASS at $corner"
exit 0
