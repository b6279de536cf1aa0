create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode holds scan and test control off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the tester holds scan_in and ignores scan_out in functional mode, so a nominal budget only keeps the chain ends timed
set test_port_delay 100

source [file join [file dirname [info script]] bank.sdc]
