# ------------------------------------------------------------------------------
# acq_slice_eco.toml : sign-off of the slice after the drift ECO
# ------------------------------------------------------------------------------

include = "signoff/acq_slice.limits.toml"
design  = "build/eco/src/designs/acq_slice.json"

[files]
synth = "build/eco/acq_slice/synth.v"
def   = "build/eco/acq_slice/final.def"
gds   = "build/eco/acq_slice/final.gds"

# The ECO starts from release 1.1's routed slice. Its outline, ports and pins
# stay, and every standing cell keeps its place.
[frozen]
start  = "build/acq_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_beat5_clock_*", "u_win_if.beat5_q*"]
reason = "functional ECO of the drift fraction's start on the routed slice; the 32 new beat 5 flops and their four leaf buffers join beat 5's clock tree"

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
sdc  = ["constraints/acq_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/acq_slice.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/acq_slice.mbist.sdc"]

# ------------------------------------------------------------------------------
# Boundary budgets
# ------------------------------------------------------------------------------

# The top drives and loads every slice port from its own registers across a
# channel. The outside gets 4.0 ns of the core cycle, 10 ns of the shift cycle
# at the scan ports.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The slice is tested where it stands, by the top's testbench, which also
# builds the assistance table.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# In test mode the slice's reset synchronizer is bypassed, so scan drives the
# reset pins straight from the port, which the tester holds inactive in shift.
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_core_n"]
reason = "reset synchronizer bypassed in test mode; reset held inactive by the tester during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "core reset, asserted asynchronously and released again by the slice's own reset synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pk_data[51]", "pk_data[52]", "pk_data[53]", "pk_data[54]", "pk_data[55]", "pk_data[56]", "pk_data[57]", "pk_data[58]", "pk_data[59]", "pk_data[60]", "pk_data[61]", "pk_data[62]", "pk_data[63]"]
reason = "the peak report's slice number (filled in by the top) and its reserved bits are 0 by the interface specification"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload's busy interval, from the first chunk of all four windows to the
# end of the first window, as the testbench prints it.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Estimates for the drop and electromigration runs: the code memory and the
# noncoherent grid are accessed far less often than every cycle in operation,
# so each gets its full-rate access power at 115 MHz from the typical Liberty
# view (68.9 pJ a read, 42.3 pJ a write), less the 0.08 and 0.01 mW that the
# workload gave them in the previous run.
macro_mw."RM_IHPSG13_1P_512x64_c2_bm_bist" = 7.8
macro_mw."RM_IHPSG13_1P_512x32_c2_bm_bist" = 4.8

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# The reported peak lands on the satellite's own column, with positive,
# negative and zero drift.
[[goal]]
figure = "bench_peak_column_error"
max    = 0
