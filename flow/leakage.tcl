# leakage at the typical corner in uW, of the standard cells by threshold flavour and of the SRAMs

# standard cells by name with their flavour, taps and fill left out
proc leakage_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            error "leakage: [$inst getName] is a $master, of no threshold flavour"
        }
        dict set cells [$inst getName] $flavour
    }
    return $cells
}

proc leakage_report {names} {
    with_output_to_variable text {report_power -scene typical -digits 9 -instances [get_cells $names]}
    return $text
}

# every cell asked for must be priced once, because a line that fails to parse would otherwise just lower
# the sum
proc price_leakage {text cells} {
    set figures [dict create SL 0.0 L 0.0 R 0.0]
    set priced [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching power total name]} continue
        if {![dict exists $cells $name]} continue
        if {[dict exists $priced $name]} {
            error "leakage: $name has two lines in the power report"
        }
        if {![string is double -strict $internal] || ![string is double -strict $switching]
            || ![string is double -strict $power] || ![string is double -strict $total]} continue
        dict set priced $name 1
        set flavour [dict get $cells $name]
        dict set figures $flavour [expr {[dict get $figures $flavour] + 1e6 * $power}]
    }
    if {[dict size $priced] != [dict size $cells]} {
        set missing [lmap name [dict keys $cells] {expr {[dict exists $priced $name] ? [continue] : $name}}]
        error [format "leakage: %d of %d cells priced at TT, %d without a line that parses, first %s" \
            [dict size $priced] [dict size $cells] [llength $missing] [lindex $missing 0]]
    }
    dict set figures priced [dict size $priced]
    dict set figures cells [expr {[dict get $figures SL] + [dict get $figures L] + [dict get $figures R]}]
    return $figures
}

proc leakage {} {
    set cells [leakage_cells]
    set figures [price_leakage [leakage_report [dict keys $cells]] $cells]

    with_output_to_variable text {report_power -scene typical -digits 9}
    if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> power] || ![string is double -strict $power]} {
        error "leakage: the power report has no macro line that parses"
    }
    dict set figures macros [expr {1e6 * $power}]
    return $figures
}
