set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# one corner a session, setup at the slow one and hold at the fast one
set corner $::env(CAPTURE_CORNER)
set suffix [dict get $corners $corner]
set check [dict get {slow max fast min} $corner]
foreach vt $vt_tags {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_def $::env(CAPTURE_LAYOUT)
read_spef [file join $::env(CAPTURE_SPEF_DIR) $suffix.spef]
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [get_clocks {clk ring_clk}]

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# test_mode must reach nothing but the test pins of clock gates, or capture would change more than the gates
set test_ends [get_fanout -from [get_ports test_mode] -endpoints_only -flat -trace_arcs all]
set gate_test_pins 0
foreach pin $test_ends {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] && [string match */SE $name]} {
        incr gate_test_pins
    } else {
        fail "test_mode reaches $name ($cell)"
    }
}
puts "FIGURE capture_test_mode_gate_pins $gate_test_pins"
if {!$gate_test_pins} {
    fail "test_mode reaches no clock gate"
}

# capture paths that the functional constraints leave untimed, then the same-clock paths that they time
set queries {
    clk_to_ring_clk {-from [get_clocks clk] -to [get_clocks ring_clk]}
    ring_clk_to_clk {-from [get_clocks ring_clk] -to [get_clocks clk]}
    resets {-from [get_ports {rst_n ring_rst_n}]}
    scan_enable {-from [get_ports scan_en]}
    clk_to_clk {-from [get_clocks clk] -to [get_clocks clk]}
    ring_clk_to_ring_clk {-from [get_clocks ring_clk] -to [get_clocks ring_clk]}
}
foreach {query selection} $queries {
    set selection [eval list $selection]
    set matched 1
    foreach {option objects} $selection {
        if {![llength $objects]} {
            fail "$query: $option matches nothing"
            set matched 0
        }
    }
    if {!$matched} {
        continue
    }
    set paths [find_timing_paths {*}$selection -path_delay $check -unconstrained -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        fail "$query matches no path"
        continue
    }
    set open 0
    foreach path $paths {
        if {[$path is_unconstrained]} {
            incr open
        }
    }
    if {$open} {
        fail "$query has $open unconstrained endpoints"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "FIGURE capture_%s_%s_%s_ps %.1f" $check $query $suffix $slack]
    puts "worst $query: [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]],\
        [llength $paths] endpoints"
    if {$slack < 0} {
        fail [format "%s %s slack %.1f ps at %s" $check $query $slack $suffix]
        report_checks {*}$selection -path_delay $check -format full_clock_expanded -digits 1
    }
}

if {$failures} {
    puts "CAPTURE TIMING FAIL"
    exit 1
}
puts "CAPTURE TIMING PASS"
