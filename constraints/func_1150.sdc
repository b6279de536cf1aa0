# 1.15 GHz grade
set core_period 870
source [file join [file dirname [info script]] functional.sdc]
