# setup repair on placement estimates, ahead of legalisation
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
