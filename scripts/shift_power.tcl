set scope $::env(POWER_SCOPE)

set power_sdc constraints/shift.sdc
source [file join [file dirname [info script]] power_setup.tcl]

# the activity gives the clock rate, so the constraints' 100 MHz must agree with it
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
if {abs($period_ns - 10.0) > 0.01} {
    puts [format "FAIL shift clock period %.3f ns in the constraints, 10 ns expected" $period_ns]
    exit 1
}

set cells [activity_power shift $::env(POWER_ACTIVITY)]
if {$cells <= 0.0} {
    puts "FAIL no power in shift"
    exit 1
}
puts "SHIFT POWER PASS"
