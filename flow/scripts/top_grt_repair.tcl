# Timing repair on the global routes of suni_ibc

# The stock repair after global routing buffers every net that crosses a
# partition for coupling, which no limit asks for. At the first route that
# put 57,982 buffers into the bands and left 13% of the die over capacity,
# so the flow's repair is skipped and only timing is repaired here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
