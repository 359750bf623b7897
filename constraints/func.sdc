# Functional mode

set constraints [file dirname [info script]]

# Clocks
create_clock -name clk -period 12.12 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test pins
# Shift enable and test mode are held low in functional use, so the clock gates follow their enables
# and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints environment.sdc]
source [file join $constraints crossings.sdc]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# West: view input stream
set west_inputs [get_ports {in_valid in_data[*] in_view[*] in_last}]
set_input_delay {*}$core_clock -max 7.9 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 7.9 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# East: depth output stream
set east_outputs [get_ports {out_valid out_data[*] out_last}]
set_input_delay {*}$core_clock -max 5.5 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 5.5 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# North: register port
set north_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 16.0 $north_inputs
set_input_delay {*}$register_clock -min 0.0 $north_inputs
set_output_delay {*}$register_clock -max 16.0 $north_outputs
set_output_delay {*}$register_clock -min 0.0 $north_outputs

source [file join $constraints scan_ports.sdc]
