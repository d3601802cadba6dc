# Setup repair after placement

# Repair to the margin that the 1000 ps revision needs, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TME_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max -digits 1
