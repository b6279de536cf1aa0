set activity_dir $::env(POWER_ACTIVITY_DIR)
set scope $::env(POWER_SCOPE)
set limits [dict create \
    idle $::env(POWER_IDLE_LIMIT) \
    quarter $::env(POWER_QUARTER_LIMIT) \
    open $::env(POWER_OPEN_LIMIT)]

set power_sdc $::env(POWER_SDC)
source [file join [file dirname [info script]] power_setup.tcl]

set full [activity_power full $activity_dir/full.saif]
if {$full <= 0.0} {
    puts "FAIL no power at full load"
    exit 1
}

# a cap on full load, so that no ratio improves by a larger full load
set failed 0
set full_limit [expr {[info exists ::env(POWER_FULL_LIMIT_MW)] ? $::env(POWER_FULL_LIMIT_MW) : ""}]
if {$full_limit ne "" && 1000.0 * $full > $full_limit} {
    puts [format "FAIL full-load power %.2f mW is above %.2f mW" [expr {1000.0 * $full}] $full_limit]
    set failed 1
}
foreach {phase figure} {idle idle_power_ratio_pct quarter quarter_power_ratio_pct open open_root_share_pct} {
    set ratio [expr {[activity_power $phase $activity_dir/$phase.saif] / $full}]
    set limit [dict get $limits $phase]
    puts [format "FIGURE %s %.2f" $figure [expr {100.0 * $ratio}]]
    if {$ratio > $limit} {
        puts [format "FAIL %s %.2f%% is above %.0f%%" $figure [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
        set failed 1
    }
}

if {$failed} {
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
