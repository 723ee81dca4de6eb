# ---------------------------------------------------------------
# read_views_top.sdc    Clocks and loads of the read-back top
# ---------------------------------------------------------------

# The block's functional clocks reach its ports with no tree of the top's
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_ts   -period 97.656 [get_ports clk_ts]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_load 0.020 [all_outputs]
