# Floorplan database as DEF, for the tools that cannot read this one
write_def $::env(RESULTS_DIR)/2_floorplan.def
