# ------------------------------------------------------------------------------
# acq_top.scan_shift.sdc : top level, scan shift at 25 MHz
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp  -period 40.0         [get_ports clk_smp]
create_clock -name clk_apb  -period 40.0         [get_ports clk_apb]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and holds the clock gates open.
# The scan enable stays free, so that its tree to every scan flop is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/acq_top.common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 10.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_input_delay  {*}$smp_outside  -max 10.0 $smp_scan_in
set_input_delay  {*}$smp_outside  -min 0.0  $smp_scan_in
set_input_delay  {*}$apb_outside  -max 10.0 $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0.0  $apb_scan_in

set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out
set_output_delay {*}$smp_outside  -max 10.0 $smp_scan_out
set_output_delay {*}$smp_outside  -min 0.0  $smp_scan_out
set_output_delay {*}$apb_outside  -max 10.0 $apb_scan_out
set_output_delay {*}$apb_outside  -min 0.0  $apb_scan_out

# The scan enable switches the chains of all three clocks, so it has the scan
# ports' budget on each of them.
set_input_delay  {*}$core_outside -max 10.0           [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0.0            [get_ports scan_en]
set_input_delay  {*}$smp_outside  -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$smp_outside  -min 0.0  -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside  -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside  -min 0.0  -add_delay [get_ports scan_en]
