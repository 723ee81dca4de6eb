# ---------------------------------------------------------------
# ussch.limits.toml    Specification limits of the ussch block
# ---------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 31,000 placed cells, as a ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns  = 0.8
max_delay_ns = 8.695

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_ts"
modes          = ["func"]
period_ns      = 97.656
uncertainty_ns = [0.05, 0.26]

# Scan shift: both clock ports carry the 25 MHz shift clock.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["grant_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["map_*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["thru_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ts_*"]
modes     = ["func"]
input_ns  = [0.0, 40.0]

# ---------------------------------------------------------------
# Scan ports in every mode, other ports in shift
# ---------------------------------------------------------------

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ---------------------------------------------------------------
# Drivers and loads, every port and mode
# ---------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------
# Throughput, from the sustained workload's FIGURE lines
# ---------------------------------------------------------------

[[goal]]
figure = "bench_map_cycles"
max    = 1000

[[goal]]
figure = "bench_grants_per_kcycle"
min    = 500

# ---------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------

# 1.6:1 core at 52% utilization: 0.787 mm2 of routed cells and 0.880 mm2
# of macros give a 2,265 x 1,415 um core, and the die adds the margins.
[[goal]]
figure = "die_area_um2"
max    = 3320000
