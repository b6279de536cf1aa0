create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# shift mode holds scan enable and the clock gates' test pins on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets and crossings keep the bound of the faster grade's core period
set core_period 870

# the tester drives and samples the chains 4 ns from the shift clock edges
set test_port_delay 4000

source [file join [file dirname [info script]] bank.sdc]
