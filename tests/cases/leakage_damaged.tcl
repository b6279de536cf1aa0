set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/settings.tcl
source $flow_dir/leakage.tcl
set corners {typical TT}
source $flow_dir/corners.tcl
read_db $::env(CASE_INPUT)

set figures [leakage]
puts [format "intact report: %d cells priced, %.3f uW" [dict get $figures priced] [dict get $figures cells]]

# the name of the tenth cell wraps onto a line of its own, as a long name can
rename leakage_report intact_leakage_report
proc leakage_report {names} {
    set lines [split [intact_leakage_report $names] \n]
    set rows [lsearch -all -regexp $lines {^\s*[0-9.eE+-]+\s+\S+\s+\S+\s+\S+\s+\S+$}]
    set row [lindex $rows 9]
    regexp {^(.*\S)\s+(\S+)$} [lindex $lines $row] -> values name
    puts "damaged line: [lindex $lines $row]"
    join [lreplace $lines $row $row $values "    $name"] \n
}
leakage
