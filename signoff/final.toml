# the final revision, built by make from the patched copy under build/final
design = "designs/spu-final.json"

[files]
synth = "build/final/results/asap7/spu/final/1_2_yosys.v"
odb = "build/final/results/asap7/spu/final/6_final.odb"
gds = "build/final/results/asap7/spu/final/6_final.gds"

[frozen]
start = "build/base/results/asap7/spu/base/6_final.odb"
keep = ["ports", "pins", "outline"]
reason = "the accelerator's tiling fixes the outline and every pin's layer and location, so the final is placed afresh inside the base's routed outline with its pins copied from it"

[[goal]]
figure = "bench_rle_bitmap_beats_per_kcycle"
min = 1000

# The routed fill over the core less the macros, recorded without a bound: it holds the repair and
# tree cells. The 56% goal is that of the scan-inserted netlist at the final's own floorplan
# (Specification, Floorplan), which make check-floorplan judges; this command reads only the routed database.
[[goal]]
figure = "standard_cell_utilisation_pct"
value = "(utilisation_pct * core_area_um2 / 100 - macro_area_um2) * 100 / (core_area_um2 - macro_area_um2)"
