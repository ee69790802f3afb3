# Wire estimates of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, and M5 has about 19 ohm/um where the platform prices every
# clock wire at 51. Alone this changed no tree, since the tree builder prices its trunks by the
# layers they will be routed on (run suni_ibc area recovery trials, trial A).
set_wire_rc -clock -layer M5

# Estimates foretell the extraction from its rules, which the routed repair and the sign-off read.
# With them the tree came out with 127 fewer buffers and 90 ps less estimated insertion delay, and
# the first global route read setup 171 ps and hold 33 ps better, nearer the routed design's
# +8.5 and -0.8 ps (trial B).
set_extraction_rules_file -flow $::env(RCX_RULES)
