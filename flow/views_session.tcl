# Final database with one corner's libraries and parasitics

# One corner per session
# With both corners loaded, the fast views take values of the slow corner
# (clk_lnk's minimum period, for one).
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views are written with one corner loaded, not '$corner'"
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DATABASE)
read_spef -corner $corner $::env(VIEW_SPEF)
