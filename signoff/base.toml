# the base revision, built by the flow under build/base
[files]
synth = "build/base/results/asap7/spu/base/1_2_yosys.v"
odb = "build/base/results/asap7/spu/base/6_final.odb"
gds = "build/base/results/asap7/spu/base/6_final.gds"

# standard-cell utilization over the core less the macros, as the floorplan counts it
[[goal]]
figure = "standard_cell_utilisation_pct"
value = "(utilisation_pct * core_area_um2 / 100 - macro_area_um2) * 100 / (core_area_um2 - macro_area_um2)"
