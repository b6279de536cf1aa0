source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_db $::env(FLOW_INPUT)

# every AO21x1 spare of the pool taken out, as if an earlier change had used them all
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match AO21x1_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no AO21x1 spare in $::env(FLOW_INPUT)"
}
puts "removed $removed AO21x1 spares"
write_db $::env(CASE_OUTPUT)
