# ------------------------------------------------------------------------------
# acq_slice.scan_shift.sdc : search slice, scan shift at 25 MHz
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 1.2  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and holds the clock gates open.
# The scan enable stays free, so that its tree to every scan flop is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/acq_slice.common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0  [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_en]
