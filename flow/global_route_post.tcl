# After global routing and its repair

# Slew after hold repair
# Hold buffers come after the stage's design repair, and one that drove a
# write address to all eight data macros ended over the slew limit once
# extracted. The design is repaired again, with a margin for extraction.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [file normalize [info script]]] stage_report.tcl]
report_stage global_route
