# Repair after detailed placement of suni_ibc

# Placement alone leaves the long band routes weakly buffered and many gates
# at their synthesized sizes, so its slack says little about the floorplan.
# The legal placement is kept as it stands, and the repaired one becomes the
# stage's result.
write_db $::env(RESULTS_DIR)/3_5_place_dp_legal.odb

# Buffers that the first repair put over a partition land up to 200 um away
# in legalization, so slew and length are repaired again before timing. The
# stage does not load the dont-use list itself, and without it the repair
# takes delay cells and SLVT scan flops.
set_dont_use $::env(DONT_USE_CELLS)

# The list bars every scan flop, because synthesis must not map to them.
# Here the repair may size them within x1 to x3 in LVT and RVT, which is what
# the swap itself may give. The end of the hclk chain needs that: its port
# leaves about 70 ps after an hclk edge, and an SDFHx1 in RVT takes 88.
unset_dont_use [get_lib_cells {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
                               SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R}]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
utl::info FLW 37 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
