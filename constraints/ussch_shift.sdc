# ---------------------------------------------------------------
# ussch_shift.sdc    Scan shift mode constraints of ussch
# ---------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# The tester drives both clock ports with one 25 MHz clock, so the two
# clocks are timed together.
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_ts -period $shift_period [get_ports clk_ts]
set_clock_uncertainty -setup 0.26 [get_clocks clk_ts]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ts]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Scan shift and test mode are on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets are held inactive by the tester while shifting
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_ts_n]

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
# clk_core ports
# ---------------------------------------------------------------

set port_budget [expr {0.25 * $shift_period}]

set core_inputs [get_ports {req_valid req_data[*] grant_ready cfg_in_valid cfg_in_data[*] cfg_in_last
                            cfg_out_ready map_ready thru_in_valid thru_in_data[*]
                            scan_en scan_mode scan_in[*] rst_core_n}]
set core_outputs [get_ports {req_ready grant_valid grant_data[*] cfg_in_ready cfg_out_valid cfg_out_data[*]
                             cfg_out_last map_valid map_data[*] map_first map_last thru_out_valid thru_out_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max $port_budget $core_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ---------------------------------------------------------------
# clk_ts ports
# ---------------------------------------------------------------

set ts_inputs [get_ports {ts_value[*] rst_ts_n}]
set_input_delay  {*}$ts_clock -max $port_budget $ts_inputs
set_input_delay  {*}$ts_clock -min 0.0 $ts_inputs
set_output_delay {*}$ts_clock -max $port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ts_clock -min 0.0 [get_ports {scan_out[7]}]
