source [file join [file dirname [info script]] .. .. constraints capture.sdc]

# clk reaches the bank 4.99 ns late, which takes away the stagger between the two capture edges
set_clock_latency -source 4990 [get_clocks clk]
