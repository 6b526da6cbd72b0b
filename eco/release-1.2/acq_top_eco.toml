# ------------------------------------------------------------------------------
# acq_top_eco.toml : sign-off of the top after the drift ECO
# ------------------------------------------------------------------------------

include = ["signoff/acq_top.limits.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/acq_top/synth.v"
def   = "build/eco/acq_top/final.def"
gds   = "build/eco/acq_top/final.gds"

# The ECO starts from release 1.1's routed top. Its outline, ports, pins,
# placement and clock tree stay.
[frozen]
start  = "build/acq_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO that carries the drift fraction to the slices in beat 5 of the window command"

# The flow reads the kit's own technology and cell LEFs. The platform copy that
# is read by default names the TopVia1 generate rule otherwise, so the flow's
# DEF would not load.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/acq_top.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/acq_top.mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# The functional interfaces keep their budgets while the chains shift.
[[timing.port]]
name     = "smp_*"
modes    = ["scan_shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name      = "apb_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "res_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Test ports: the result interface's budget in operation, 10 ns while shifting.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "mbist_done"
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "mbist_fail"
output_ns = [0.0, 4.3]

# ------------------------------------------------------------------------------
# Memories and the hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The changed slice, whose own ECO run must have passed
[[macro]]
name   = "acq_slice"
lef    = "build/eco/acq_slice/acq_slice.lef"
gds    = "build/eco/acq_slice/final.gds"
lib    = { slow = "build/eco/acq_slice/acq_slice_slow.lib", typical = "build/eco/acq_slice/acq_slice_typ.lib", fast = "build/eco/acq_slice/acq_slice_fast.lib" }
report = "build/signoff/acq_slice_eco/report.json"

# ------------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ------------------------------------------------------------------------------

# In test mode the reset synchronizers are bypassed, so scan drives every reset
# pin straight from the port. The tester holds the resets inactive while the
# chains shift.
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_core_n", "rst_smp_n", "rst_apb_n"]
reason = "reset synchronizers bypassed in test mode; resets held inactive by the tester during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_apb_n"]
reason = "outside pins, each asserted asynchronously and released through a reset synchronizer in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_en"]
reason = "outside pin, a level taken into clk_core by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_cdc.store_q"]
reason = "FIFO words written on clk_smp and read on clk_core only at entries that the synchronized write pointer marks as filled"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_cdc.wr_gray_q", "u_sample_cdc.rd_gray_q"]
reason = "FIFO pointers in Gray code, each taken whole into the other domain by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.link_addr", "u_apb_slave.link_write", "u_apb_slave.link_wdata"]
reason = "APB request words held stable while the request is high, read on clk_core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.link_rdata", "u_reg_file.link_err"]
reason = "read data and error held stable while the acknowledge is high, read on clk_apb after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.link_req", "u_reg_file.link_ack", "u_reg_file.link_alive", "u_reg_file.irq"]
reason = "request, acknowledge, core-alive and interrupt levels, each through a two-stage synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The twelve supply taps on TopMetal2 (power.sources) come with the limits: the
# included limits file holds them, three of each net on the east and west edges
# of the 2,840.6 by 2,147.0 um die. The top's grid script reads that same list
# and draws each tap on the full-width strap of its net; it stops on a tap that
# lies off the die's edge.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Estimate for the drop and electromigration runs: the assistance table is read
# a few words per window, so it gets its full-rate access power at 115 MHz from
# the typical Liberty view (63.4 pJ a write), less about 0.1 mW of workload.
macro_mw."RM_IHPSG13_1P_256x64_c2_bm_bist" = 7.2

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are ignored; the slave starts its handshake at the setup phase and answers only in the access phase, so it needs no enable"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# The reported peak lands on the satellite's own column, with positive,
# negative and zero drift.
[[goal]]
figure = "bench_peak_column_error"
max    = 0
