set_cmd_units -time ps -capacitance fF

set constraints [file dirname [file normalize [info script]]]

# shift clocks
# the tester drives both clock pins from one source at 100 MHz, so the pair is timed as synchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# scan enable
# shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints spu_environment.sdc]
source [file join $constraints spu_resets.sdc]

# synchronizers
# the request synchronizer's first stage stays out of the chains and test patterns take its value as unknown,
# so hold into it from the register bus clock is not timed during shift
set_false_path -hold -from [get_clocks hclk] -to [get_pins *u_request_sync.sync_meta_q*/D]

# functional data inputs
# With scan_en high every scan flop takes its scan input, so nothing is captured at its D pin while shifting.
# The crossings between the two clocks, which have no hold check in func, are therefore not timed for hold
# into D pins here either. Scan inputs, lockup latches and paths within one clock stay timed.
set core_data {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data $pin
  }
}
set bus_data {}
foreach pin [all_registers -clock hclk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend bus_data $pin
  }
}
set_false_path -hold -from [get_clocks hclk] -to $core_data
set_false_path -hold -from [get_clocks clk] -to $bus_data

# port budgets, a quarter of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# core and scan ports
set inputs [get_ports -filter "direction == input" {code_* dict_* lkup_* res_* bmp_* scan_*}]
set outputs [get_ports -filter "direction == output" {code_* dict_* lkup_* res_* bmp_* scan_*}]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs

# A chain ends wherever the stitching put its last flop, so a scan output driven from the register
# bus domain takes that clock's budget instead, and its hold is judged against the bus clock's
# arrival rather than the core's.
set bus_registers {}
foreach pin [all_registers -clock hclk -clock_pins] {
  dict set bus_registers [get_full_name $pin] 1
}
foreach port [get_ports scan_out*] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $bus_registers [get_full_name $start]]} {
      set_output_delay {*}$bus -max 2500 $port
      set_output_delay {*}$bus -min 0 $port
      break
    }
  }
}

# register bus
set inputs [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus -max 2500 $inputs
set_input_delay {*}$bus -min 0 $inputs
set_output_delay {*}$bus -max 2500 $outputs
set_output_delay {*}$bus -min 0 $outputs
