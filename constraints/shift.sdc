# Scan shift mode

# Tester clock on the core clock pin, 100 MHz
create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_shift]
set_clock_uncertainty -hold 10 [get_clocks clk_shift]

# Every flop shifts while scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# Every port
set every_in [all_inputs -no_clocks]
set every_out [all_outputs]
set_input_delay {*}$outside -max 3000 $every_in
set_input_delay {*}$outside -min 0 $every_in
set_output_delay {*}$outside -max 3000 $every_out
set_output_delay {*}$outside -min 0 $every_out
