# Setup repair ahead of legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
