# The register bank's own synthesis (the bank's netlist joins it in place of the unit): the bank's clock,
# and 0.4 of the period outside the unit at each port, which leaves 0.6 to paths from a port to a register
# or from a register to a port and 0.2 to the few that pass straight through (bist_done to access_finish).
# The layout times the joined bank with the bank's own constraints; these budgets shape the unit's gates only.
set period 943
create_clock -name clk -period $period [get_ports clk]
set_input_delay [expr {0.4 * $period}] -clock clk [get_ports -filter "direction == input && name != clk"]
set_output_delay [expr {0.4 * $period}] -clock clk [all_outputs]
