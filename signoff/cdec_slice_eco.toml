# ----------------------------------------------------------------------
# cdec_slice_eco.toml: sign-off configuration of release 1.1
# ----------------------------------------------------------------------

include = "signoff/cdec_slice.limits.toml"
design  = "designs/cdec_slice_eco.json"

# The RTL reader of the rtl check needs more than its 15 minutes on this design.
patience = 3

[files]
synth = "build/eco/synth/cdec_slice.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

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
# bypass run of test mode is listed here.
[[extra_bench]]
top      = "cdec_slice_tb"
files    = ["build/eco/src/tb/cdec_slice_tb.sv"]
plusargs = ["+test=test_mode"]

# ----------------------------------------------------------------------
# ECO on the released routed database
# ----------------------------------------------------------------------

# The start is release 1.0's routed layout, which the same build makes
# first. The exceptions below are written by scripts/eco_except.py from
# the ECO build (build/eco/patch/removed_cells.txt, the clock step's
# change list and the new flops).
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the changed registers' old D cones, left without loads: 117
  "_137684_", "_137683_", "_130628_", "_121592_",
  "_130629_", "rebuffer89444", "rebuffer89443", "_137682_",
  "_137681_", "_130627_", "_121591_", "_130626_",
  "_137804_", "_137803_", "_130778_", "_121703_",
  "_130779_", "_137680_", "_137679_", "_130625_",
  "_121590_", "_130624_", "rebuffer89125", "_128004_",
  "load_slew63285", "rebuffer89124", "_128003_", "_116716_",
  "_116715_", "_116714_", "_137692_", "_137691_",
  "_130638_", "_121597_", "_130637_", "_128002_",
  "_128001_", "_116713_", "_116712_", "_116711_",
  "_137690_", "_137689_", "_130636_", "_121596_",
  "_130635_", "_137808_", "_137807_", "_130634_",
  "_121595_", "_130782_", "_137806_", "_137805_",
  "_130781_", "_121704_", "_130780_", "_137688_",
  "_137687_", "_130633_", "_121594_", "_130632_",
  "_137686_", "_137685_", "_130630_", "_121593_",
  "_130631_", "_145250_", "_145249_", "_145248_",
  "rebuffer5835", "_145247_", "_145246_", "_145245_",
  "rebuffer5822", "_145244_", "_145243_", "_145242_",
  "_145241_", "_145240_", "_145239_", "rebuffer60008",
  "_144902_", "rebuffer54510", "_142394_", "rebuffer85451",
  "_146446_", "rebuffer54547", "_145338_", "rebuffer85821",
  "_092447_", "_144901_", "rebuffer54509", "_142393_",
  "_146445_", "rebuffer54508", "_142392_", "rebuffer31894",
  "_145262_", "_145261_", "_145260_", "_145259_",
  "_145258_", "_145257_", "_145256_", "_145255_",
  "_145254_", "_145253_", "_145252_", "_145251_",
  "_111671_", "_111670_", "rebuffer47685", "_143041_",
  "rebuffer32261", "rebuffer32260", "rebuffer52853", "_138099_",
  "_138098_",
  # leaf drivers resized in place for the new sinks: 9
  "clkbuf_leaf_234_clk_core", "clkbuf_leaf_229_clk_core", "clkbuf_leaf_230_clk_core", "clkbuf_leaf_232_clk_core",
  "clkbuf_leaf_231_clk_core", "clkbuf_leaf_253_clk_core", "clkbuf_leaf_236_clk_core", "clkbuf_leaf_235_clk_core",
  "clkbuf_leaf_259_clk_core",
  # leaf buffers added for new sinks where a leaf ran out of room: 1
  "eco_clkbuf_0_leaf_237_clk_core",
  # banks of new flops, added sinks of the clock tree: 6
  "u_assembler.bases_sent*", "u_assembler.beat_rl*", "u_assembler.g_open*.bases_q*", "u_assembler.record_rl*",
  "u_out_port.record_rl*", "u_out_port.slice_bases*",
]
reason = "placement: the gates that the new D cones of status bytes 12 and 13 leave without loads are removed (finding E3); clock_tree: the 200 new flops are added sinks on free-running leaves, leaf drivers are resized in place and, where a leaf had no room, a leaf buffer of the same cell is added on its parent net, to hold the clock transition within 60 ps (finding E4); no clock gate is added"

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the estimate written before the first ECO run (runs/eco_1_1.rst)
[[goal]]
figure = "cells_added"
max    = 3500

[[goal]]
figure = "cells_removed"
max    = 240

[[goal]]
figure = "nets_rerouted"
max    = 7000
