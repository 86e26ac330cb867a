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
from   = ["u_out_fifo.write_gray"]
to     = ["u_out_fifo.u_write_pointer_sync.sync_stage1"]
reason = "Gray-coded FIFO write pointer into the clk_host synchronizer, one bit changes per step; it returns to zero only while the read side is held and its synchronizer cleared"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_out_fifo.read_gray"]
to       = ["u_out_fifo.u_read_pointer_sync.sync_stage1"]
gated_by = ["u_out_fifo.read_view_hold"]
reason   = "Gray-coded FIFO read pointer into the clk_core synchronizer, one bit changes per step; the synchronizer is cleared by the write side's own hold flag, and the pointer returns to zero only while that flag is seen on the read side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.read_hold", "u_out_fifo.read_view_hold"]
to     = ["u_out_fifo.u_read_hold_sync.sync_stage1", "u_out_fifo.u_read_view_hold_sync.sync_stage1"]
reason = "single-bit hold flags of the FIFO's two sides, each from a register into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_core_n", "rst_host_n", "u_core_reset_sync.release_stage2", "u_host_reset_sync.release_stage2"]
to     = ["u_core_reset_host_sync.reset_stage1", "u_host_reset_core_sync.reset_stage1"]
reason = "each domain's synchronized reset, which asserts with its port, into the two-stage reset view synchronizer of the other domain; both edges pass the two stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_host_n"]
to     = ["u_host_reset_sync.release_stage1", "u_host_reset_sync.release_stage2"]
reason = "host reset into the clear pins of its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.release_stage1", "u_core_reset_sync.release_stage2"]
reason = "core reset into the clear pins of its own reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["rst_config", "rst_arbiter", "rst_huffman", "rst_arith", "rst_assembler", "rst_lane", "rst_series", "u_in_parser.ready_q", "u_in_parser.rst_local", "u_core_reset_fifo_sync.reset_stage1"]
reason = "the core reset synchronizer asserts with its port, so these clk_core registers, which take its output at their data pins, may see one assertion at different edges; they are the unit reset registers, the parser's ready and local reset registers and the first stage of the FIFO write side's reset view, each of them holds the reset for the whole minimum length, and every register that keeps running through a core reset reads a synchronized view instead"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_host_n"]
to     = ["u_out_port.*", "*u_beat_gate*", "u_out_fifo.fetch_pointer", "u_out_fifo.commit_pointer", "u_out_fifo.read_gray", "u_out_fifo.read_hold", "u_out_fifo.u_write_pointer_sync.*"]
reason = "the host reset synchronizer asserts with its port, so the output stage and the FIFO read side, which take its output at their data pins, may see one assertion at different clk_host edges; each of them holds the reset for the whole minimum length, no beat is accepted in the cycle of the assertion because m_axis_tready is low while rst_host_n is low, the read pointer keeps its value until the write side is seen holding its view of it, and the core side reads this side only through the Gray read pointer and the hold flag synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.g_entry[*].entry_data"]
to     = ["u_out_port.*"]
reason = "FIFO words are never cleared, and the output stage loads a word only after the synchronized write pointer shows it written; in operation the write side writes a slot again only after its word was committed and the commit pointer has crossed back, and after a reset, which returns both pointers to zero, the read side loads no slot until the synchronized write pointer shows its new word"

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
