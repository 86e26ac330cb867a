# ----------------------------------------------------------------------
# cdec_slice_938.limits.toml: sign-off limits of the 938 grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.075

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.066
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_host"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_host"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------
# Layers, power and throughput
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 2.0, fakeram_256x64 = 2.0 }

[[goal]]
figure = "bench_record_cycles"
max    = 236

# Outline fixed at RTL freeze: 280.828 x 201.738 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 56654
