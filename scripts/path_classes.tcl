set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# setup at the slow corner only
set suffix [dict get $corners slow]
foreach vt $vt_tags {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $::env(CLASS_INPUT)
source $platform_dir/setRC.tcl

# placed databases get wire estimates and ideal clocks, routed ones their extraction and the built tree;
# the port budgets count from a register's clock arrival, so the constraints come after the parasitics
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLASS_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(CLASS_SDC)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_of {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
        return "port"
    }
    set box [$inst getBBox]
    format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc unit_of {name} {
    if {[regexp {^(g_tile\[\d\]\.u_data_tile|u_[a-z_]+)} $name unit]} {
        return $unit
    }
    return $name
}

# one line a class: worst slack, cells between the ends, ends and their places
proc report_class {name from to} {
    set paths [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL class $name: no timed path"
        incr ::failures
        return
    }
    set path [lindex $paths 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set levels [expr {[llength [lsort -unique $cells]] - 1}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "CLASS\t%s\t%.1f\t%d\t%s\t%s\t%s\t%s" $name [expr {[get_property $path slack]}] $levels \
        [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
}

# functional data inputs of flops, so that shift connections into SI stay out of the classes
proc data_pins {pattern} {
    get_pins -quiet -of_objects [get_cells -filter "is_sequential" $pattern] -filter "name == D"
}

set failures 0
set registers [all_registers -edge_triggered]
set tag_macro [get_cells u_tag_lookup.u_sram_tag.u_ram]
set h_registers [get_cells -filter "is_sequential" {u_tag_lookup.h_match* u_tag_lookup.h_hit* u_tag_lookup.h_weak*}]
set root_enable [get_pins u_root_gate.u_icg/ENA]
set gate_enables [get_pins -filter "name == ENA" -of_objects [get_cells -filter "ref_name =~ ICG*" *]]

report_class request_ports "-from [list [get_ports {req_addr* req_op* req_wdata* req_mask*}]]" "-to [list $registers]"
report_class request_ready "-from [list [get_ports req_valid]]" "-to [list $registers]"
report_class response_ready "-from [list [get_ports rsp_ready]]" "-to [list $registers]"
report_class tag_to_hit "-from [list $tag_macro]" "-to [list $h_registers]"
report_class hit_to_tag_write "-from [list [get_cells -filter is_sequential u_tag_lookup.h_*]]" "-to [list $tag_macro]"
report_class hit_to_data_macros "-from [list [get_cells -filter is_sequential u_tag_lookup.h_*]]" "-to [list [get_cells -filter is_memory g_tile*u_ram]]"
report_class bch_to_merge "-from [list [get_cells -filter is_sequential u_bch_unit.*]]" "-to [list [data_pins u_rmw_merge.*]]"
report_class double_error "-from [list $registers]" "-to [list [data_pins u_sector_check.c_replay*]]"
report_class replay_to_bch "-from [list [get_cells -filter is_sequential {u_issue_control.replay_* u_sector_check.*}]]" "-to [list [concat [get_cells -filter is_memory *u_sram_bch.u_ram] [data_pins u_bch_unit.*]]]"
report_class merge_to_macros "-from [list [get_cells -filter is_sequential u_rmw_merge.*]]" "-to [list [get_cells -filter is_memory *u_ram]]"
report_class root_enable "-from [list $registers]" "-to [list $root_enable]"
report_class gate_enables "-from [list $registers]" "-to [list $gate_enables]"

# the worst endpoints whatever their class, by the units at their two ends
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1] {
    set pair "[unit_of [get_full_name [get_property $path startpoint]]] [unit_of [get_full_name [get_property $path endpoint]]]"
    if {[dict exists $seen $pair]} {
        dict incr seen $pair
        continue
    }
    dict set seen $pair 1
    puts [format "WORST\t%s\t%.1f\t%s\t%s" $pair [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
dict for {pair count} $seen {
    puts "ENDPOINTS\t$pair\t$count"
}

report_worst_slack -max -digits 1
report_tns -digits 1
exit [expr {$failures > 0}]
