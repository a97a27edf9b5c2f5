# SLICE ABSTRACT
# One corner a session: with several loaded, every view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The ports are read without their driving cells, which write_timing_model would count into
# every arc of the view.
rename ::set_driving_cell ::set_port_driver
proc ::set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_driving_cell {}
rename ::set_port_driver ::set_driving_cell

estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
