# The 900 ps grade's functional constraints, read through the case whose multicycle path gives no reason
set grade_lnk_period 900
source [file join [file dirname [file normalize [info script]]] multicycle_no_reason.sdc]
