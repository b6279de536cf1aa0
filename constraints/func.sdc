# 1.06 GHz grade
set core_period 943
source [file join [file dirname [info script]] functional.sdc]
