set_cmd_units -time ps -capacitance fF

# the flow reads a copy of this file from its results folder, and then finds its sibling files through SDC_FILE
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints spu_environment.sdc]]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register bus clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 15 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# scan enable
# sign-off holds scan_en low in this mode, while the flow leaves it free so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only changes between shift and capture, which no mode times at the core rate, so its
  # setup is left out while the flow keeps the scan inputs live for hold repair
  set_false_path -setup -from [get_ports scan_en]
}

source [file join $constraints spu_environment.sdc]
source [file join $constraints spu_resets.sdc]

# crossings
# clk and hclk are asynchronous, and every path between them ends on a sync_2ff first stage or on data that the
# register handshake holds steady, so each is bounded to one core period for skew instead of being timed to an edge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# an asynchronous edge has no hold relation to the other clock, and the synchronizer absorbs it
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

proc port_budget {reference prefix budget} {
  set inputs [get_ports -filter "direction == input" $prefix]
  set outputs [get_ports -filter "direction == output" $prefix]
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $budget $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# code stream and dictionary load
port_budget $core code_* 550
port_budget $core dict_* 500

# lookups and results
port_budget $core lkup_* 400
port_budget $core res_* 400

# bitmap
port_budget $core bmp_* 450

# register bus
port_budget $bus ahb_* 900

# scan
# a chain may start or end in either domain, so the scan ports take a quarter of each period
port_budget $core scan_* 250
set_input_delay {*}$bus -max 500 -add_delay [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$bus -min 0 -add_delay [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$bus -max 500 -add_delay [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$bus -min 0 -add_delay [get_ports -filter "direction == output" scan_*]
