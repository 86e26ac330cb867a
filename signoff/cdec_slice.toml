# ----------------------------------------------------------------------
# cdec_slice.toml: sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/cdec_slice.limits.toml"
design  = "design.json"

# The RTL reader of the rtl check needs more than its 15 minutes on this design.
patience = 3

[files]
synth = "build/synth/cdec_slice.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cdec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdec_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the specification beyond the locked ones
# ----------------------------------------------------------------------

# tready of the input stream goes to the adjacent memory controller
[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.53]

# tready of the output stream comes from the host DMA
[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 1.0]

# Tester budget of the scan ports at 100 MHz
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Scan, structure and crossings
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch on clk_host between the clk_host and clk_core parts of scan chain 15"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[1]", "s_axis_tuser[2]", "s_axis_tuser[3]"]
reason = "reserved bits of the input stream, ignored by the interface specification"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.read_gray", "u_out_fifo.write_gray"]
reason = "Gray-coded output FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_host_n"]
to     = ["u_host_reset_core_sync.release_stage1", "u_host_reset_core_sync.release_stage2", "u_host_reset_sync.release_stage1", "u_host_reset_sync.release_stage2"]
reason = "host reset into its own and the core domain's reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_host_sync.release_stage1", "u_core_reset_host_sync.release_stage2", "u_core_reset_sync.release_stage1", "u_core_reset_sync.release_stage2"]
reason = "core reset into its own and the host domain's reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "the core reset synchronizer clears asynchronously, so its assertion reaches the FIFO write side and the assembler's open-slice registers at any time; they stay in reset for at least 16 clk_host cycles, so a value taken in the cycle of the assertion is replaced before release"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.g_entry[*].entry_data"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# ----------------------------------------------------------------------
# Bench runs beyond those of design.json
# ----------------------------------------------------------------------

# design.json holds the twelve runs that a bench may have, so the reset
# bypass run of test mode and the resets at the status beats of DECODE
# slices are listed here.
[[extra_bench]]
top      = "cdec_slice_tb"
files    = ["build/bench/tb/cdec_slice_tb.sv"]
plusargs = ["+test=test_mode", "+test=causes"]
