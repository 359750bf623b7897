# Asynchronous resets and the crossings between clk and reg_clk, shared by both modes

# Resets
# rst_n and reg_rst_n are asynchronous to both clocks. In functional mode each only reaches the first
# flop of its epi_reset_sync, and in shift scan_mode takes it to the clear pins while the tester holds
# it steady. The wire is bounded to one core period and hold is not checked, since no edge relation exists.
set_max_delay 12.12 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

set core_flops [all_registers -clock clk]
set register_flops [all_registers -clock reg_clk]

# Register clock into core clock
# The configuration bus is held from request to acknowledge and taken on the request's synchronized
# copy, and the configuration request and status acknowledge enter epi_sync first stages. The wires are
# bounded to one core period, well inside the two synchronizer cycles that pass before the bus is taken,
# and hold is not checked between the unrelated clocks.
set_max_delay 12.12 -ignore_clock_latency -from $register_flops -to $core_flops
set_false_path -hold -from $register_flops -to $core_flops

# Core clock into register clock
# The status bus is held in the same way and taken on the status request's synchronized copy, and the
# status request, configuration acknowledge and configuration-needed flag enter epi_sync first stages.
# The same bound applies, which is shorter than one register clock cycle.
set_max_delay 12.12 -ignore_clock_latency -from $core_flops -to $register_flops
set_false_path -hold -from $core_flops -to $register_flops

# Handshake legs
# The interface's status figures rest on a fixed handshake pattern, which holds while a request leg
# and its acknowledge leg together take at most 3.64 ns (one reg_clk period less three clk periods),
# flop and setup included. The clock latencies of the two trees cancel over such a pair, so each leg
# from its flop to the first stage of its synchronizer is bounded to 1.8 ns without them.
set_max_delay 1.8 -ignore_clock_latency -from $register_flops -to [get_pins {u_regs.u_config_request_sync.stage1*/D}]
set_max_delay 1.8 -ignore_clock_latency -from $register_flops -to [get_pins {u_regs.u_status_acknowledge_sync.stage1*/D}]
set_max_delay 1.8 -ignore_clock_latency -from $core_flops -to [get_pins {u_regs.u_config_acknowledge_sync.stage1*/D}]
set_max_delay 1.8 -ignore_clock_latency -from $core_flops -to [get_pins {u_regs.u_config_needed_sync.stage1*/D}]
set_max_delay 1.8 -ignore_clock_latency -from $core_flops -to [get_pins {u_regs.u_status_request_sync.stage1*/D}]
