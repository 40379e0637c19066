# the base revision, built by the flow under build/base
[files]
synth = "build/base/results/asap7/spu/base/1_2_yosys.v"
odb = "build/base/results/asap7/spu/base/6_final.odb"
gds = "build/base/results/asap7/spu/base/6_final.gds"

# the routed fill over the core less the macros, recorded without a bound (the outline's 52% is that of the
# scan-inserted netlist at the floorplan, which make check-floorplan reports)
[[goal]]
figure = "standard_cell_utilisation_pct"
value = "(utilisation_pct * core_area_um2 / 100 - macro_area_um2) * 100 / (core_area_um2 - macro_area_um2)"
