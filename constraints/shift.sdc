# Scan shift mode

set constraints [file dirname [info script]]

# Clocks
# The tester runs both clocks at 25 MHz while shifting.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test pins
# Shift enable and test mode are held high, so every scan flop takes its chain input, every clock
# gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints environment.sdc]
source [file join $constraints crossings.sdc]

# Port budgets against the mean clock arrival
# Every port has 40% of the shift period (16 ns) outside the block.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# West and east streams
set core_inputs [get_ports {in_valid in_data[*] in_view[*] in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# North: register port
set north_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 16.0 $north_inputs
set_input_delay {*}$register_clock -min 0.0 $north_inputs
set_output_delay {*}$register_clock -max 16.0 $north_outputs
set_output_delay {*}$register_clock -min 0.0 $north_outputs

source [file join $constraints scan_ports.sdc]
