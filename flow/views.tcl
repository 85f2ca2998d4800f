foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# The views are written without port drivers, because a driver on the clock port would be counted
# into every arc of the model. The tree is built, so clocks are propagated.
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)

set out $::env(VIEW_DIR)
file mkdir $out
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
