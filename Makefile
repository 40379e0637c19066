FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base
WORK_HOME ?= build/$(REVISION)
NUM_CORES ?= 8
ECO_ROUNDS ?= 2
# vt: setup repair on the routed database by threshold-voltage swaps only, which move no wire;
# route: any repair, then the changed nets routed again (does not fit in 47 GB, runs/eco-routed.rst)
ECO_MODE ?= vt
# Useful skew on the clock gates (flow/gate_skew.tcl) is measured and left off: with up to eight
# buffers a gate it set 217 buffers before 132 gates, cost 1,731 more hold buffers, and global
# route then ended 58 ps short against 0.1 ps over without it (runs/gate-skew.rst).
export GATE_SKEW_ROUNDS ?= 0

CONFIG := flow/config.mk
SDC_FILE ?= constraints/spu_func.sdc
CONSTRAINTS := $(wildcard $(dir $(SDC_FILE))*.sdc)
BASE_RTL := rtl/spu_pkg.sv $(filter-out rtl/spu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The final is built from a copy of the base RTL with eco/final applied, and is placed afresh in
# the frozen outline with every pin where the base's routed database has it.
ifeq ($(REVISION),final)
SOURCE := $(WORK_HOME)/src
RTL ?= $(addprefix $(SOURCE)/,$(BASE_RTL)) $(SOURCE)/rtl/rle_decoder.sv
SOURCE_READY := final-source
BASE_HOME := build/base
FROZEN_PINS := $(WORK_HOME)/frozen_pins.txt
PINS_READY := frozen-pins
PIN_SCRIPTS := flow/frozen_pins.tcl $(FROZEN_PINS)
PIN_SETTINGS := POST_PDN_TCL=flow/frozen_pins.tcl FROZEN_PINS=$(abspath $(FROZEN_PINS))
else
SOURCE := .
RTL ?= $(BASE_RTL)
PIN_SCRIPTS := flow/pins.tcl
endif

# the platform assigns DONT_USE_CELLS outright, so the list goes on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# From the tree on, repair may size a scan flop up: synthesis maps no scan flop and scan insertion
# gives each flop the SDFH of its drive, so a flop with a heavy load would otherwise keep SDFHx1
# (238 ps of slew on a loader write enable at global route, runs/gate-skew.rst).
# Freeing the HB delay cells for hold halved the hold cells, but with them global route's repair
# ended 45 ps short and its incremental reroute congested (GRT-0116), at 3 and at 7 threads
# (runs/pad-hold-cells.rst); they stay barred.
LAYOUT_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVISION) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(RTL)" SDC_FILE=$(SDC_FILE) $(PIN_SETTINGS)
ORFS = $(ORFS_COMMON) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_LAYOUT = $(ORFS_COMMON) DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)"

RESULTS := $(WORK_HOME)/results/asap7/spu/$(REVISION)
STAMPS := $(WORK_HOME)/stamps

# settings read by synthesis; the floorplan stamp covers every other line of the config
SYNTH_SETTINGS := DESIGN_NAME PLATFORM SYNTH_HDL_FRONTEND MACRO_LIBS ADDITIONAL_LIBS CORNER \
	ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL
PLACE_SETTINGS := PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
	POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL
CTS_SETTINGS := CTS_DIRECT_GATE_SINKS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL CTS_BUF_LIST CTS_ARGS
ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL ENABLE_RESISTANCE_AWARE POST_GLOBAL_ROUTE_TCL GRT_REPAIR_ROUNDS GRT_REPAIR_SETUP_MARGIN
DETAIL_SETTINGS := DETAILED_ROUTE_END_ITERATION PRE_DETAIL_ROUTE_TCL DETAILED_ROUTE_SKIP_ROUNDS
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL
LATER_SETTINGS := $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(DETAIL_SETTINGS) $(FINAL_SETTINGS)

empty :=
space := $(empty) $(empty)
# Comment and blank lines of the config are left out, so that a stage reruns only when a setting
# changes.
pattern = ^export ($(subst $(space),|,$(strip $(1)))) 
config_lines = sed -e :a -e '/\\$$/N; s/\\\n//; ta' $(CONFIG) | grep -v -E '^[[:space:]]*(\#|$$)' | grep -E $(2) '$(call pattern,$(1))' || true

# stage, previous stage, input files, config lines, result, flow targets, and 'layout' for the
# stages that take the layout's cell list (which then goes into the stamp)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/$(2).hash 2>/dev/null; cat $(3) /dev/null; $(4); $(if $(7),echo '$(LAYOUT_DONT_USE_CELLS)';) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RESULTS)/$(5) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1).hash && $(if $(7),$(ORFS_LAYOUT),$(ORFS)) $(6) && echo $$hash > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place place-report cts grt route eco final gds final-source frozen-pins check-floorplan utilization slvt-share pin-table \
	scan-flush four-state clock-skew views signoff signoff-revision mutant-proofs clean

final-source:
	sh eco/final/apply.sh $(SOURCE)

# The pin file is the final's link to the base: the final's floorplan stamp hashes it, so a base
# rebuild that moves a pin reruns the final from the floorplan, and one that moves none leaves it.
# It is read from the base's floorplan, where flow/pins.tcl fixes every pin (place_pin), so that
# the final can be laid out before the base is routed; the final's [frozen] check compares its pins
# with the base's routed database.
frozen-pins:
	$(MAKE) --no-print-directory REVISION=base WORK_HOME=$(BASE_HOME) floorplan
	@mkdir -p $(WORK_HOME)
	$(ORFS) run PIN_SOURCE_DB=$(abspath $(BASE_HOME))/results/asap7/spu/base/2_floorplan.odb \
		RUN_SCRIPT=flow/write_pins.tcl RUN_LOG_NAME_STEM=2_frozen_pins

synth: $(SOURCE_READY)
	$(call stage,synth,,$(RTL) $(SDC_FILE) $(CONSTRAINTS),echo "$(DONT_USE_CELLS)"; $(call config_lines,$(SYNTH_SETTINGS)),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth $(PINS_READY)
	$(call stage,floorplan,synth,flow/set_rc.tcl flow/outline.tcl flow/scan_insert.tcl $(PIN_SCRIPTS) flow/macros.tcl flow/pdn.tcl,$(call config_lines,$(SYNTH_SETTINGS) $(LATER_SETTINGS),-v),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,floorplan,flow/global_place_post.tcl flow/detail_place_post.tcl flow/scan_stitch.tcl,$(call config_lines,$(PLACE_SETTINGS)),3_place.odb,do-place)

# The placement's timing, congestion estimate, M6 crossings and picture. A stage of its own, which
# the tree waits for but CI's 'make place' does not (its global route took 11.5 of the 21 minutes
# of placement at 7 threads). The tree's stamp follows the placement's, not this one's.
place-report: place
	$(call stage,place-report,place,flow/place_report.tcl flow/layout_image.py,true,3_report.done,run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_report)

cts: place place-report
	$(call stage,cts,place,flow/pre_cts.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/gate_skew.tcl,$(call config_lines,$(CTS_SETTINGS)),4_cts.odb,do-cts,layout)

grt: cts
	$(call stage,grt,cts,flow/grt_layers.tcl flow/grt_repair.tcl flow/route_report.tcl,$(call config_lines,$(ROUTE_SETTINGS)),5_1_grt.odb,do-5_1_grt,layout)

# A cap on the router's rounds given on make's command line (a measurement run, never the signed-off
# one) goes into the stamp, so that a later run without it routes again.
# DETAILED_ROUTE_STOP_MINUTES on make's command line stops the route at the end of the first round
# past that time (flow/detail_route_steps.tcl), so that a run ends within the time it has: the database
# is kept as 5_2_route_part.odb with the hash of its inputs and its state, and the stage fails. The
# next 'make route' starts over; with ROUTE_RESUME=1 and the same inputs it resumes the kept route
# (flow/route_resume.tcl). On this design a resumed router grew past the machine's memory in both
# of its modes (runs/route-split.rst), so resuming is not the default.
REPORTS := $(WORK_HOME)/reports/asap7/spu/$(REVISION)
ROUTE_INPUTS := flow/detail_route_steps.tcl flow/route_resume.tcl
route: grt
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/grt.hash 2>/dev/null; cat $(ROUTE_INPUTS) /dev/null; $(call config_lines,$(DETAIL_SETTINGS)); \
		echo "$(DETAILED_ROUTE_END_ITERATION)"; echo '$(LAYOUT_DONT_USE_CELLS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RESULTS)/5_2_route.odb ] && [ "$$hash" = "$$(cat $(STAMPS)/route.hash 2>/dev/null)" ]; then \
		echo "route: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(STAMPS)/route.hash $(REPORTS)/5_2_route_state.txt; \
	if [ "$(ROUTE_RESUME)" = 1 ] && [ -f $(RESULTS)/5_2_route_part.odb ] && \
		[ "$$hash" = "$$(cat $(STAMPS)/route_part.hash 2>/dev/null)" ]; then \
		start=$$(cut -d' ' -f2 $(STAMPS)/route_part.state); \
		echo "route: resuming the stopped route before round $$start"; \
		$(ORFS_LAYOUT) run ROUTE_PART_DB=5_2_route_part.odb DETAILED_ROUTE_START_ROUND=$$start \
			RUN_SCRIPT=flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume_$$start || exit 1; \
	else \
		rm -f $(RESULTS)/5_2_route_part.odb $(STAMPS)/route_part.*; \
		$(ORFS_LAYOUT) do-5_2_route || exit 1; \
	fi; \
	state=$$(cat $(REPORTS)/5_2_route_state.txt 2>/dev/null); \
	case "$$state" in \
	complete) rm -f $(RESULTS)/5_2_route_part.odb $(STAMPS)/route_part.*; echo $$hash > $(STAMPS)/route.hash ;; \
	stopped*) mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_part.odb && echo "$$state" > $(STAMPS)/route_part.state && \
		echo $$hash > $(STAMPS)/route_part.hash; echo "route: $$state; kept as 5_2_route_part.odb ('make route ROUTE_RESUME=1' resumes it)"; exit 1 ;; \
	*) echo "route: FAIL, no route state in $(REPORTS)/5_2_route_state.txt"; exit 1 ;; \
	esac

# the last violations, repaired on the routed database and routed again, then the fill
eco: route
	$(call stage,eco,route,flow/eco.tcl,echo "$(ECO_ROUNDS) $(ECO_MODE)",5_route.odb,run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco ECO_ROUNDS=$(ECO_ROUNDS) ECO_MODE=$(ECO_MODE) do-5_route do-5_route.sdc,layout)

final: eco
	$(call stage,final,eco,flow/final_report.tcl,$(call config_lines,$(FINAL_SETTINGS)),6_final.gds,do-finish do-gds,layout)

# the final's utilization goal (Specification, Floorplan) is judged here, at its own floorplan: the
# sign-off command measures only the routed database, whose fill it records without a bound
check-floorplan: place
	$(ORFS) run SCAN_INSERTED_MAX=$(if $(filter final,$(REVISION)),56,) RUN_SCRIPT=scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=3_check_floorplan

utilization slvt-share: place
	$(ORFS) run RUN_SCRIPT=scripts/$(subst -,_,$@).tcl RUN_LOG_NAME_STEM=3_$(subst -,_,$@)

scan-flush: place
	sh scripts/scan_flush.sh $(RESULTS)/3_place.odb $(WORK_HOME)/scan_flush

# clock insertion and skew, one corner a session; SKEW_SPEF_SLOW and SKEW_SPEF_FAST give extracted parasitics
SKEW_DB ?= 6_final.odb
clock-skew:
	$(ORFS) run CORNERS=slow SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF_SLOW) RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_slow
	$(ORFS) run CORNERS=fast SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF_FAST) RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_fast

# the signal pins' layers and locations for the integration document, from the floorplan (the final
# revision copies every pin from the base)
pin-table: floorplan
	PIN_DB=$(RESULTS)/2_floorplan.odb PIN_TABLE=doc/pins.csv openroad -no_init -exit scripts/pin_table.tcl

# hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC
views: final
	$(ORFS) run CORNERS=slow VIEWS_DIR=$(abspath $(WORK_HOME))/views RUN_SCRIPT=scripts/views.tcl RUN_LOG_NAME_STEM=views_slow
	$(ORFS) run CORNERS=fast VIEWS_DIR=$(abspath $(WORK_HOME))/views RUN_SCRIPT=scripts/views.tcl RUN_LOG_NAME_STEM=views_fast

# both revisions to GDS, the base first because the final takes its pins
gds:
	$(MAKE) --no-print-directory REVISION=base final
	$(MAKE) --no-print-directory REVISION=final final

# Everything from a clean checkout to GDS, then the sign-off command and the project's own scripts,
# for the base and then the final. Each script runs even when one before it fails; the target fails
# if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory REVISION=base signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=final signoff-revision || status=1; \
	exit $$status

SIGNOFF_OUT ?= build/signoff/spu-$(REVISION)
SIGNOFF_CORES ?= $(NUM_CORES)
signoff-revision: final
	@status=0; \
	signoff run signoff/spu.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory utilization slvt-share CHECK_DB=$(abspath $(RESULTS))/6_final.odb || status=1; \
	slow=$$(find $(abspath $(SIGNOFF_OUT)) -path '*parasitics/SS.spef' | head -n 1); \
	fast=$$(find $(abspath $(SIGNOFF_OUT)) -path '*parasitics/FF.spef' | head -n 1); \
	if [ -z "$$slow" ] || [ -z "$$fast" ]; then echo "clock skew: FAIL, no extracted parasitics from the sign-off run"; status=1; \
	else $(MAKE) --no-print-directory clock-skew SKEW_DB=6_final.odb SKEW_SPEF_SLOW=$$slow SKEW_SPEF_FAST=$$fast || status=1; fi; \
	sh scripts/scan_flush.sh $(RESULTS)/6_final.odb $(WORK_HOME)/scan_flush_final || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

four-state: $(SOURCE_READY)
	sh scripts/four_state.sh $(SOURCE)/rtl $(WORK_HOME)/four_state

# Equivalence proofs of the surviving mutants, each miter also run on a deliberate fault that it must catch
MUTANT_PROOFS = result_queue_miter:entry_gate_reset_stuck result_queue_input_miter:lane1_data_when_idle \
	result_queue_input_miter:lane4_data_when_idle search_miter:job_gate_reset_stuck search_miter:pick_reset_lost
PROOF_FAULTS = result_queue_miter:entry_gate_always_open result_queue_input_miter:data_differs_when_valid \
	search_miter:job_gate_always_open
mutant-proofs:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
		sh formal/prove.sh $${proof%%:*} $${proof#*:} build/formal/$${proof%%:*}-$${proof#*:} || status=1; \
	done; \
	for fault in $(PROOF_FAULTS); do \
		sh formal/prove.sh $${fault%%:*} $${fault#*:} build/formal/$${fault%%:*}-$${fault#*:}; \
		if [ $$? -ne 1 ]; then echo "proof: $$fault was not caught"; status=1; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)
