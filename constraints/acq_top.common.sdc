# ------------------------------------------------------------------------------
# acq_top.common.sdc : top loads, budgets, resets and clock crossings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Loads and drivers
# ------------------------------------------------------------------------------

set_load 0.020 [all_outputs]

# Timing views are written without drivers, because the clock port's driving
# cell would otherwise be counted into every arc of the view.
if {!([info exists ::skip_drivers] && $::skip_drivers)} {
    source constraints/acq_top.ports.sdc
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set smp_outside  [at_mean_arrival clk_smp]
set apb_outside  [at_mean_arrival clk_apb]

# ------------------------------------------------------------------------------
# Samples (clk_smp)
# ------------------------------------------------------------------------------

set_input_delay {*}$smp_outside -max 22.0 [get_ports {smp_i smp_q}]
set_input_delay {*}$smp_outside -min 0.0  [get_ports {smp_i smp_q}]

# ------------------------------------------------------------------------------
# APB (clk_apb)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}]

# clk_apb enters at the southwest corner, about 3 mm from the APB registers,
# while the bus enters on the north edge. The budgets hold both at the clk_apb
# pin and against the registers' mean clock arrival, and each check takes the
# harder of the two: inputs get hold at the pin and setup at the mean arrival,
# outputs the reverse. A port has one reference for both, so the delays count
# from the pin and the mean arrival is added as a number. A session with
# several corners loaded names the slow corner for setup and the fast one for
# hold.
proc apb_mean_arrival {corner} {
    if {[catch {mean_clock_arrival clk_apb} mean]} {
        set mean [mean_clock_arrival clk_apb $corner]
    }
    return $mean
}

set_input_delay  -clock clk_apb -min 0.0 $apb_inputs
set_input_delay  -clock clk_apb -max [expr {11.0 + [apb_mean_arrival slow]}] $apb_inputs
set_output_delay -clock clk_apb -max 11.0 $apb_outputs
set_output_delay -clock clk_apb -min [expr {0.0 - [apb_mean_arrival fast]}] $apb_outputs

# ------------------------------------------------------------------------------
# Results and BIST status (clk_core)
# ------------------------------------------------------------------------------

set core_outputs [get_ports {res_valid res_data mbist_done mbist_fail}]

set_input_delay  {*}$core_outside -max 4.3 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.3 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 15 run through the slices and 16 and 17 through the top's core
# registers. Chain 18 shifts on clk_smp and chain 19 on clk_apb.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set smp_scan_in   [get_ports {scan_in[18]}]
set smp_scan_out  [get_ports {scan_out[18]}]
set apb_scan_in   [get_ports {scan_in[19]}]
set apb_scan_out  [get_ports {scan_out[19]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through the two-stage
# synchronizer of every domain it clears, some of them in the core. The bound of
# one core period keeps the raw reset's wire short, and hold has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_smp_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_apb_n}]

# The BIST request is a level that a two-stage synchronizer takes into clk_core.
# One core period bounds its wire, and hold has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Every path between two clocks is a synchronized crossing, so none is timed as
# synchronous. Gray pointers and the request, acknowledge, core-alive and
# interrupt levels pass two-stage synchronizers. Held words are read only once
# the synchronized pointer or handshake says that they are stable. One core
# period keeps every bit of a pointer within a cycle of the fastest clock, and
# lets a held word settle before its qualifier leaves the synchronizer.

# Sample FIFO write pointer and words, into the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Sample FIFO read pointer, into the sample domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# APB request with its held address, write data and direction, into the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Acknowledge and core-alive levels with the held read data and error, and the
# interrupt level, into the APB domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
