# ---------------------------------------------------------------
# ussch_func.sdc    Functional mode constraints of ussch
# ---------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

set core_period 8.695
set ts_period   97.656

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_ts -period $ts_period [get_ports clk_ts]
set_clock_uncertainty -setup 0.26 [get_clocks clk_ts]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ts]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Scan shift and test mode are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir grade.tcl]

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ts_clock   [at_mean_arrival clk_ts]

# ---------------------------------------------------------------
# clk_core interfaces
# ---------------------------------------------------------------

# Requests
set_input_delay  {*}$core_clock -max 3.5 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports req_ready]

# Grant descriptors
set_input_delay  {*}$core_clock -max 3.3 [get_ports grant_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports grant_ready]
set_output_delay {*}$core_clock -max 3.3 [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {grant_valid grant_data[*]}]

# Configuration in and out
set cfg_inputs  [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_input_delay  {*}$core_clock -max 4.5 $cfg_inputs
set_input_delay  {*}$core_clock -min 0.0 $cfg_inputs
set_output_delay {*}$core_clock -max 4.5 $cfg_outputs
set_output_delay {*}$core_clock -min 0.0 $cfg_outputs

# MAP
set_input_delay  {*}$core_clock -max 4.3 [get_ports map_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports map_ready]
set_output_delay {*}$core_clock -max 4.3 [get_ports {map_valid map_data[*] map_first map_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {map_valid map_data[*] map_first map_last}]

# Through bus
set_input_delay  {*}$core_clock -max 4.0 [get_ports {thru_in_valid thru_in_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {thru_in_valid thru_in_data[*]}]
set_output_delay {*}$core_clock -max 4.0 [get_ports {thru_out_valid thru_out_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {thru_out_valid thru_out_data[*]}]

# ---------------------------------------------------------------
# clk_ts interfaces
# ---------------------------------------------------------------

# Timestamp
set_input_delay {*}$ts_clock -max 40.0 [get_ports {ts_value[*]}]
set_input_delay {*}$ts_clock -min 0.0  [get_ports {ts_value[*]}]

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------

# Chains 0 to 6 end on clk_core registers and chain 7 on clk_ts registers
set scan_core_budget [expr {0.25 * $core_period}]
set scan_ts_budget   [expr {0.25 * $ts_period}]
set_input_delay  {*}$core_clock -max $scan_core_budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ts_clock -max $scan_ts_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ts_clock -min 0.0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------

# Both resets assert asynchronously and are released by their reset_sync
# registers, so each port is bounded like a crossing and has no hold check.
set_max_delay $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $core_period -from [get_ports rst_ts_n]
set_false_path -hold -from [get_ports rst_ts_n]

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

# The timestamp word is held for eleven core cycles and is taken only after
# its toggle and valid bit have passed their two-register synchronizers, so
# the crossing needs only a bound on its delay and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]

# The only clk_core to clk_ts paths are the scan chain's step from the last
# clk_core register of chain 7 to its first clk_ts register, which shifts
# only in scan mode, where both clocks are one tester clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ts]
