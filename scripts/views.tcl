# Hand-off views of the routed block, one corner a session: with several corners loaded, the fast
# view gets the slow corner's clock-to-output, which hides hold at the top level.
#   VIEWS_DIR  output folder (make views gives build/base/views)
# Writes spu_CORNER.lib for the loaded corner, and with the slow corner also the abstract LEF, the
# netlist, the SDC, the SPEF and the GDS. The timing model is written without the ports' driving
# cell, which would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: load one corner a session (CORNERS = $::env(CORNERS))"
}
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)
file mkdir $out
foreach file {6_final.odb 6_final.sdc 6_final.spef 6_final.gds} {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "views: no $::env(RESULTS_DIR)/$file"
  }
}
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# the model counts from the clock pin, so the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -scene $corner $out/spu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/spu.lef
  write_verilog $out/spu.v
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/spu.sdc
  file copy -force $::env(RESULTS_DIR)/6_final.spef $out/spu.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $out/spu.gds
}
puts "views: written to $out for the $corner corner"
