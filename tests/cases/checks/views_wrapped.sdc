# Resolved derates of the small block with a forwarded divided clock
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
