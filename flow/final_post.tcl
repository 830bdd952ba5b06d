# Final report

source [file join [file dirname [file normalize [info script]]] stage_report.tcl]
report_stage final
