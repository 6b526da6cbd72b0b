# ------------------------------------------------------------------------------
# acq_top_eco.toml : sign-off of the top after the metal-only ECO
# ------------------------------------------------------------------------------

include = ["signoff/acq_top.limits.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/acq_top/synth.v"
def   = "build/eco/acq_top/final.def"
gds   = "build/eco/acq_top/final.gds"

# The ECO starts from release 1.3's routed top, sets metal revision bit 0 and
# takes the changed slice. It changes wires and vias from Metal1 to Metal3
# alone. Every cell, the ports, pins and outline, the
# clock tree and the masks listed here stay as released.
[frozen]
start  = "build/acq_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.4: metal revision 1 and the changed slice"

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
# Drift
# ------------------------------------------------------------------------------

# The reported peak lands on the satellite's own column in every window of the
# drift run: negative, zero and positive drift, and a start nearly 2^31
# samples after the reference.
[[goal]]
figure = "bench_peak_column_error"
max    = 0

# ------------------------------------------------------------------------------
# Goal of the ECO
# ------------------------------------------------------------------------------

# A sample of chunk c + 4 that reaches the slice in the cycle of chunk c's
# last slot sets overrun or leaves every result as it was, at each of the
# testbench's twelve arrival cycles around that slot. The test runs in the
# top's bench alone: its own slice would stand idle in the workload run
# from which the slice's sign-off takes the slice's power.
[[goal]]
figure = "bench_overrun_edge_faults"
max    = 0
