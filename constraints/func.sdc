# Functional mode

# Core clock, 900 MHz
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan shift is held off in operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Requester ports
set requester_in [get_ports rp* -filter "direction == input"]
set requester_out [get_ports rp* -filter "direction == output"]
set_input_delay {*}$outside -max 500 $requester_in
set_input_delay {*}$outside -min 0 $requester_in
set_output_delay {*}$outside -max 500 $requester_out
set_output_delay {*}$outside -min 0 $requester_out

# Channel ports
set channel_in [get_ports ch* -filter "direction == input"]
set channel_out [get_ports ch* -filter "direction == output"]
set_input_delay {*}$outside -max 390 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 390 $channel_out
set_output_delay {*}$outside -min 0 $channel_out

# Reset and scan ports
set control_in [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports scan_out*]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 500 $control_out
set_output_delay {*}$outside -min 0 $control_out
