# setup repair with ideal clocks, so that the tree is built over the repaired placement
# A margin of 0.2 ns is kept for the skew that the tree brings (its registers' latencies spread over 0.6 ns).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies for the buffers that repair added
global_connect
