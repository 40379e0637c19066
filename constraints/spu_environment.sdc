# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# typical-only SRAM views
# the SRAM models have no slow or fast view, so their arcs and their setup and hold checks carry 10% either way
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set cells [get_lib_cells */$macro]
  set_timing_derate -cell_delay -early 0.90 $cells
  set_timing_derate -cell_delay -late 1.10 $cells
  set_timing_derate -cell_check -early 1.10 $cells
  set_timing_derate -cell_check -late 1.10 $cells
}
