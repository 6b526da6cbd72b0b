# ------------------------------------------------------------------------------
# spare_fix_delay.tcl : slow-corner delay of an enable fix in spares
# ------------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  $text"
    puts "spare_fix_delay: FAIL"
    exit 1
}

set out_dir     [setting SPARE_DELAY_DIR build/spare-fix-delay]
set kit         $::env(PDK_ROOT)/ihp-sg13g2
set liberty     [setting SPARE_DELAY_LIBERTY $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set rules       [setting SPARE_DELAY_RULES $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
set distances   {50 100 120 150 200 300}
set period      8.695
set input_slew  0.15
set old_load    10.0
set group_wire  5.0
set segment     10.0
set path_slack  0.80
set late_derate 1.05

foreach file [list $liberty $rules] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

read_liberty $liberty

set cells {nand2_1 nand2_2 inv_1 inv_2 a21o_2 buf_4 tiehi tielo sdfrbpq_1}
foreach cell $cells {
    if {[get_lib_cells -quiet */sg13g2_$cell] eq ""} {
        fail "sg13g2_$cell is not in $liberty"
    }
}

set register_pin_cap [expr {1000.0 * [get_property [get_lib_pins */sg13g2_sdfrbpq_1/D] capacitance]}]

# ------------------------------------------------------------------------------
# Wire per micrometre
# ------------------------------------------------------------------------------
# Metal2 between Metal1 and Metal3, Metal3 between Metal2 and Metal4, at
# minimum width with a neighbour on both sides at the given spacing (0.21 um
# is the minimum). A rule row holds one side's coupling, fringe and
# resistance in pF and kohm per um.

proc rule_row {rules_text heading spacing} {
    set lines [split $rules_text "\n"]
    set index [lsearch -exact $lines $heading]
    if {$index < 0 || ![regexp {^DIST count ([0-9]+) } [lindex $lines [incr index]] - count]} {
        fail "no table '$heading' in the extraction rules"
    }
    foreach line [lrange $lines [incr index] [expr {$index + $count - 1}]] {
        set row [string trim $line]
        if {[llength $row] != 4 || ![string is double -strict [lindex $row 3]]} {
            fail "table '$heading' cannot be parsed: '$row'"
        }
        if {$spacing eq "" || [lindex $row 0] == $spacing} {
            return $row
        }
    }
    fail "table '$heading' has no row at $spacing um"
}

set handle [open $rules]
set rules_text [read $handle]
close $handle

set spacing [setting SPARE_DELAY_SPACING 0.21]
array set wire_r {}
array set wire_c {}
foreach {layer table} {Metal2 "Metal 2 OVER 1 UNDER 3" Metal3 "Metal 3 OVER 2 UNDER 4"} {
    set number [string index $layer end]
    lassign [rule_row $rules_text $table $spacing] - coupling fringe
    lassign [rule_row $rules_text "Metal $number RESOVER 0" ""] - - - resistance
    set wire_r($layer) [expr {1000.0 * $resistance}]
    set wire_c($layer) [expr {2000.0 * ($coupling + $fringe)}]
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------
# Every case is one enable path from its own input port to its own register.
# The driver is a nand2_1 with B tied high. Before the fix it drives 10 fF,
# the register's D pin included. After it the register's pin moves to the
# spare output, the rest of the old net stays on the driver, and the enable
# runs d um to the group and d um back, half on Metal2 and half on Metal3.

set builds {
    nand_inv_1   {nand2_1 inv_1}
    nand_inv_2   {nand2_2 inv_2}
    nand_1_inv_2 {nand2_1 inv_2}
    andor_2      {a21o_2}
    andor_buffer {a21o_2 buf_4}
}

set cases {}
set ports {clk}
set instances {}
set spef_nets {}

proc pin_name {instance pin} {
    return "$instance:$pin"
}

# One wire from a node to a pin or an open end, in pi segments of at most
# $segment um, the first half of its length on Metal2.
proc chain {net start end length} {
    global wire_r wire_c segment
    set count [expr {max(1, int(ceil($length / $segment)))}]
    set step [expr {double($length) / $count}]
    set caps {}
    set resistors {}
    set node $start
    for {set i 1} {$i <= $count} {incr i} {
        set layer [expr {$i <= $count / 2.0 ? "Metal2" : "Metal3"}]
        set next [expr {$i == $count && $end ne "" ? $end : "$net:[incr ::spef_node($net)]"}]
        lappend resistors [list $node $next [expr {$wire_r($layer) * $step}]]
        lappend caps [list $node [expr {$wire_c($layer) * $step / 2.0}]]
        lappend caps [list $next [expr {$wire_c($layer) * $step / 2.0}]]
        set node $next
    }
    return [list $caps $resistors]
}

proc add_net {net connections pieces} {
    set caps {}
    set resistors {}
    foreach piece $pieces {
        lappend caps {*}[lindex $piece 0]
        lappend resistors {*}[lindex $piece 1]
    }
    lappend ::spef_nets [list $net $connections $caps $resistors]
}

set old_wire [expr {($old_load - $register_pin_cap) / (($wire_c(Metal2) + $wire_c(Metal3)) / 2.0)}]

proc add_case {name build distance} {
    global builds old_wire group_wire
    lappend ::cases $name
    lappend ::ports en_$name qual_$name
    set driver drive_$name
    set register register_$name
    set driver_pin [pin_name $driver Y]
    set register_pin [pin_name $register D]
    lappend ::instances "sg13g2_sdfrbpq_1 $register (.CLK(clk), .D(${name}_data), .SCD(tie_low),\
 .SCE(tie_low), .RESET_B(tie_high), .Q());"

    if {$build eq ""} {
        lappend ::instances "sg13g2_nand2_1 $driver (.A(en_$name), .B(tie_high), .Y(${name}_data));"
        add_net ${name}_data [list "*I $driver_pin O" "*I $register_pin I"] \
            [list [chain ${name}_data $driver_pin $register_pin $old_wire]]
        return
    }

    # first spare gate
    lappend ::instances "sg13g2_nand2_1 $driver (.A(en_$name), .B(tie_high), .Y(${name}_enable));"
    set gates [dict get $builds $build]
    set first [lindex $gates 0]
    set second [lindex $gates 1]
    set spare_a spare_a_$name
    set spare_net [expr {$second eq "" ? "${name}_data" : "${name}_spare"}]
    if {[string match a21o* $first]} {
        lappend ::instances "sg13g2_$first $spare_a (.A1(${name}_enable), .A2(qual_$name), .B1(tie_low),\
 .X($spare_net));"
        set input_pin [pin_name $spare_a A1]
        set output_pin [pin_name $spare_a X]
    } else {
        lappend ::instances "sg13g2_$first $spare_a (.A(${name}_enable), .B(qual_$name), .Y($spare_net));"
        set input_pin [pin_name $spare_a A]
        set output_pin [pin_name $spare_a Y]
    }
    add_net ${name}_enable [list "*I $driver_pin O" "*I $input_pin I"] \
        [list [chain ${name}_enable $driver_pin "" $old_wire] \
              [chain ${name}_enable $driver_pin $input_pin $distance]]

    # second spare gate beside the first
    if {$second ne ""} {
        set spare_b spare_b_$name
        set pin [expr {[string match buf* $second] ? "X" : "Y"}]
        lappend ::instances "sg13g2_$second $spare_b (.A(${name}_spare), .$pin\(${name}_data));"
        add_net ${name}_spare [list "*I $output_pin O" "*I [pin_name $spare_b A] I"] \
            [list [chain ${name}_spare $output_pin [pin_name $spare_b A] $group_wire]]
        set output_pin [pin_name $spare_b $pin]
    }

    # return to the register
    add_net ${name}_data [list "*I $output_pin O" "*I $register_pin I"] \
        [list [chain ${name}_data $output_pin $register_pin $distance]]
}

add_case before "" 0
foreach distance $distances {
    foreach build [dict keys $builds] {
        add_case [format "%s_%03d" $build $distance] $build $distance
    }
}

set netlist $out_dir/spare_fix.v
set handle [open $netlist w]
puts $handle "module spare_fix ([join $ports {, }]);"
puts $handle "  input [join $ports {, }];"
set wires {tie_high tie_low}
foreach name $cases {
    lappend wires ${name}_enable ${name}_spare ${name}_data
}
puts $handle "  wire [join $wires {, }];"
puts $handle "  sg13g2_tiehi tie_high_cell (.L_HI(tie_high));"
puts $handle "  sg13g2_tielo tie_low_cell (.L_LO(tie_low));"
foreach line $instances {
    puts $handle "  $line"
}
puts $handle "endmodule"
close $handle

set parasitics $out_dir/spare_fix.spef
set handle [open $parasitics w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_fix\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach net $spef_nets {
    lassign $net name connections caps resistors
    set total 0.0
    set node_caps [dict create]
    foreach cap $caps {
        lassign $cap node value
        if {[dict exists $node_caps $node]} {
            set value [expr {[dict get $node_caps $node] + $value}]
        }
        set total [expr {$total + [lindex $cap 1]}]
        dict set node_caps $node $value
    }
    puts $handle [format "*D_NET %s %.5f\n*CONN" $name $total]
    puts $handle [join $connections "\n"]
    puts $handle "*CAP"
    set index 0
    dict for {node value} $node_caps {
        puts $handle [format "%d %s %.5f" [incr index] $node $value]
    }
    puts $handle "*RES"
    set index 0
    foreach resistor $resistors {
        puts $handle [format "%d %s %s %.4f" [incr index] {*}$resistor]
    }
    puts $handle "*END\n"
}
close $handle

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_verilog $netlist
if {![link_design spare_fix]} {
    fail "spare_fix does not link"
}
read_spef $parasitics

# Output of one report, run in the caller's scope.
proc report_text {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "[lindex $command 0]: $message"
    }
    return $text
}

# Every gate of a case must see its wires. Ports, ties and the open register
# outputs carry none.
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    fail "parasitic annotation report cannot be parsed or shows partial nets"
}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(drive|spare)_\S+/} $line]} {
        fail "no parasitics on [string trim $line]"
    }
}

create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports {en_* qual_*}]
set_input_transition $input_slew [get_ports {en_* qual_*}]

# One edge of one case, from the full path report: arrival, slew and slack.
proc measure {name edge} {
    set text [report_text {
        report_checks -path_delay max -from [get_ports en_$name] -${edge}_to [get_pins register_$name/D] \
            -fields {slew} -format full -digits 4
    }]
    set arrival ""
    set slew ""
    set slack ""
    foreach line [split $text "\n"] {
        if {$arrival eq "" && [regexp {^\s*([0-9.]+)\s+data arrival time} $line - value]} {
            set arrival $value
        } elseif {[regexp "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\[-0-9.\]+ \[v^\] register_$name/D " $line - value]} {
            set slew $value
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line - value]} {
            set slack $value
        }
    }
    if {$arrival eq "" || $slew eq "" || $slack eq ""} {
        puts $text
        fail "$edge path of $name cannot be parsed"
    }
    return [list $arrival $slew $slack]
}

array set result {}
foreach derate [list 1.0 $late_derate] {
    set_timing_derate -late -data $derate
    foreach name $cases {
        foreach edge {rise fall} {
            set result($name,$edge,$derate) [measure $name $edge]
        }
    }
}

# ------------------------------------------------------------------------------
# Added delay against the path slack
# ------------------------------------------------------------------------------

set table $out_dir/spare_fix_delay.txt
set handle [open $table w]
set header [format "%-13s %5s  %-13s %-13s %-13s %-11s %s" Build d(um) "Added r/f" "Derated r/f" \
                "Slack loss" "Slew at D" "Slack left"]
foreach channel [list stdout $handle] {
    puts $channel [format "Neighbours at %s um. Metal2 %.3f ohm/um %.4f fF/um, Metal3 %.3f ohm/um %.4f fF/um.\
 Old net %.1f um." $spacing $wire_r(Metal2) $wire_c(Metal2) $wire_r(Metal3) $wire_c(Metal3) $old_wire]
    puts $channel $header
}
foreach name [lrange $cases 1 end] {
    regexp {^(.*)_0*([0-9]+)$} $name - build distance
    set added {}
    set derated {}
    set loss {}
    set slews {}
    foreach edge {rise fall} {
        lassign $result(before,$edge,1.0) base_arrival
        lassign $result($name,$edge,1.0) arrival slew
        lassign $result(before,$edge,$late_derate) base_late - base_slack
        lassign $result($name,$edge,$late_derate) late - slack
        lappend added [format "%.2f" [expr {$arrival - $base_arrival}]]
        lappend derated [format "%.2f" [expr {$late - $base_late}]]
        lappend loss [format "%.2f" [expr {$base_slack - $slack}]]
        lappend slews [format "%.2f" $slew]
    }
    set worst [expr {max([lindex $loss 0], [lindex $loss 1])}]
    set line [format "%-13s %5d  %-13s %-13s %-13s %-11s %+.2f" $build $distance [join $added /] \
                  [join $derated /] [join $loss /] [join $slews /] [expr {$path_slack - $worst}]]
    foreach channel [list stdout $handle] {
        puts $channel $line
    }
}
close $handle

puts "spare_fix_delay: table in $table"
