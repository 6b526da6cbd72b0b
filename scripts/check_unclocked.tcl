# ------------------------------------------------------------------------------
# check_unclocked.tcl : unclocked registers of a routed level
# ------------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level  [setting UNCLOCKED_LEVEL acq_slice]
set from   [setting UNCLOCKED_FROM  build]
set setup  [setting UNCLOCKED_SETUP flow/$level/setup.tcl]
set sdc    [setting UNCLOCKED_SDC   constraints/$level.func.sdc]
set out    [setting UNCLOCKED_OUT   build/spare-checks]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report $out/$level.no_clock.rpt

proc fail {text} {
    puts "FAIL  $text"
    puts "unclocked-check $::level: FAIL"
    exit 1
}

foreach file [list $from/$level/final.odb $setup $sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
file mkdir $out

# ------------------------------------------------------------------------------
# Settings of the level
# ------------------------------------------------------------------------------

# The settings file is only assignments, so it is read in an interpreter of
# its own, apart from the tool's commands.
set settings [interp create]
if {[catch {$settings eval [list source $setup]} message]} {
    fail "$setup cannot be read: $message"
}
set spare_groups [$settings eval {set spare_groups}]
set corner_names [dict get [$settings eval {set lib_corners}] slow]
interp delete $settings

set groups 0
foreach {module count} $spare_groups {
    if {![string is integer -strict $count] || $count < 1} {
        fail "spare_groups cannot be read: $spare_groups"
    }
    incr groups $count
    dict set spare_modules [string map {u_ ""} $module] $module
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $from/$level/final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names cells].lib

# Macros take the kit's memory views or a hardened level's own.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macros] {
    set memory $kit/sg13g2_sram/lib/${master}_[dict get $corner_names macros].lib
    set hardened $from/$master/${master}_slow.lib
    if {[file readable $memory]} {
        read_liberty $memory
    } elseif {[file readable $hardened]} {
        read_liberty $hardened
    } else {
        fail "no timing view of macro $master ($memory, $hardened)"
    }
}
read_sdc $sdc

# Spare flops in the database
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_.*_cell[0-9]+$} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops [$inst getName]
    }
}

# ------------------------------------------------------------------------------
# Unclocked register pins
# ------------------------------------------------------------------------------

# Tool warnings of the timing update go to the log, not the report.
report_worst_slack -max
check_setup -verbose -no_clock > $report
if {![file readable $report]} {
    fail "$report was not written"
}
set file [open $report]
set lines [split [string trimright [read $file]] "\n"]
close $file

set declared -1
set pins {}
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> count]} {
        if {$declared >= 0} {
            fail "$report: a second count: $line"
        }
        set declared $count
    } elseif {$declared >= 0 && [regexp {^  (\S+)$} $line -> pin]} {
        lappend pins $pin
    } else {
        fail "$report: line cannot be read: $line"
    }
}
if {$declared < 0} {
    fail "$report holds no count of unclocked register pins, $groups spare flops expected"
}
if {[llength $pins] != $declared} {
    fail "$report lists [llength $pins] pins under a count of $declared"
}

set failures 0
set spare_pins 0
set per_group {}
puts "unclocked-check $level: [llength $pins] unclocked register pins in $from/$level/final.odb with $sdc"
foreach pin $pins {
    set inst [file dirname $pin]
    if {[regexp {^(spare_(.+)_[0-9]+)_cell[0-9]+$} $inst -> group module] && [dict exists $spare_modules $module]
        && $inst in $spare_flops} {
        puts "PASS  $pin  spare flop of [dict get $spare_modules $module]"
        incr spare_pins
        dict incr per_group $group
    } else {
        puts "FAIL  $pin  not a spare flop"
        incr failures
    }
}
if {$spare_pins != $groups || [llength $spare_flops] != $groups || [dict size $per_group] != $groups} {
    puts "FAIL  $spare_pins spare flops unclocked in [dict size $per_group] groups,\
        [llength $spare_flops] in the database, $groups groups expected"
    incr failures
} else {
    puts "PASS  $spare_pins spare flops unclocked, one in each of $groups groups"
}

if {$failures} {
    puts "unclocked-check $level: FAIL"
    exit 1
}
puts "unclocked-check $level: PASS"
