# slsd block build

include flow/config.mk
include tools/tools.mk

export PLATFORM_DIR DESIGN FLOW_THREADS START_UTILIZATION SPARE_SHARE OUTLINE_ASPECT PLACE_DENSITY ROUTE_TIME_LIMIT
export FLOW_DIR := flow
export FLOW_SDC := constraints/func.sdc

BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
RTL := rtl/slsd_pkg.sv $(filter-out rtl/slsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func shift
CORNERS := slow fast
CONSTRAINTS := $(foreach mode,$(MODES),constraints/$(mode).sdc)
MEMORIES := fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64
MEMORY_PATTERN := fake(ram|regfile)_.*
SETTINGS := flow/config.mk tools/tools.mk
LAYOUT_COMMON := flow/setup.tcl $(FLOW_SDC) $(SETTINGS)

.PHONY: all synth floorplan place cts groute route final flow-check gds views handoff handoff-check bench early signoff check-layout vt-mix spares-check own-checks throughput ci clean FORCE
all: place

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns after a real change and not after a mere touch or an identical rebuild.
# Each make writes its own temporary file, so that two makes in one build
# folder never compare a stamp that the other is still writing.
define content_stamp
@mkdir -p $(STAMPS)
@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; echo '$(1)'; } > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

$(STAMPS)/synth: $(RTL) tools/synth.tcl $(FLOW_SDC) $(SETTINGS) FORCE
	$(call content_stamp,$(RTL))

$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(START_UTILIZATION) $(SPARE_SHARE) $(OUTLINE_ASPECT))

$(STAMPS)/place: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(PLACE_DENSITY))

$(STAMPS)/cts: $(BUILD)/placed.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,)

$(STAMPS)/groute: $(BUILD)/cts.odb flow/global_route.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,)

$(STAMPS)/route: $(BUILD)/groute.odb flow/route.tcl flow/port_clock.tcl flow/reports.tcl $(ROUTE_REPAIR_HOOK) \
  $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(ROUTE_TIME_LIMIT))

$(STAMPS)/final: $(BUILD)/route.odb flow/final.tcl flow/reports.tcl flow/constraints_check.tcl $(CONSTRAINTS) \
  $(LAYOUT_COMMON) FORCE
	$(call content_stamp,)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth
	@echo "synthesis: $(words $(RTL)) RTL files"
	$(call run_synthesis,$(BUILD),$(RTL)) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	python3 scripts/cell_counts.py $(BUILD)/synth.v | tee $(BUILD)/synth_counts.txt

# floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@echo "floorplan at $(START_UTILIZATION)% over the L"
	NETLIST=$(BUILD)/synth.v OUT_DB=$@ OUT_DEF=$(BUILD)/floorplan.def \
	  $(call run_layout,$(BUILD)/floorplan.log,flow/floorplan.tcl)

# placement and scan chains
place: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(STAMPS)/place
	@echo "placement from $(BUILD)/floorplan.odb"
	IN_DB=$(BUILD)/floorplan.odb OUT_DB=$@ OUT_DEF=$(BUILD)/placed.def REPORTS=$(BUILD)/place_reports \
	  $(call run_layout,$(BUILD)/place.log,flow/place.tcl)
	IN_DEF=$(BUILD)/placed.def OUT_IMAGE=$(BUILD)/placed.png $(call run_picture,$(BUILD)/placed_picture.log)

# clock tree, hold and setup repair
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(STAMPS)/cts
	@echo "clock tree from $(BUILD)/placed.odb"
	IN_DB=$(BUILD)/placed.odb OUT_DB=$@ OUT_DEF=$(BUILD)/cts.def REPORTS=$(BUILD)/cts_reports \
	  $(call run_layout,$(BUILD)/cts.log,flow/cts.tcl)

# global routing, timing repair and antennas
groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(STAMPS)/groute
	@echo "global route from $(BUILD)/cts.odb"
	IN_DB=$(BUILD)/cts.odb OUT_DB=$@ OUT_DEF=$(BUILD)/groute.def REPORTS=$(BUILD)/groute_reports \
	  $(call run_layout,$(BUILD)/groute.log,flow/global_route.tcl)

# detailed routing, repair and fillers
route: $(BUILD)/route.odb
# Detailed routing does not start while global routing leaves overflow that
# the pending list does not name.
$(BUILD)/route.odb: $(STAMPS)/route
	python3 scripts/flow_check.py --build $(BUILD) --pending signoff/pending --only flow_check/overflow
	@echo "detailed route from $(BUILD)/groute.odb"
	IN_DB=$(BUILD)/groute.odb OUT_DB=$@ OUT_DEF=$(BUILD)/route.def REPORTS=$(BUILD)/route_reports \
	  $(call run_layout,$(BUILD)/route.log,flow/route.tcl)

# final layout, netlists, parasitics and reports
final: $(BUILD)/final.def
$(BUILD)/final.def: $(STAMPS)/final
	@echo "final layout from $(BUILD)/route.odb"
	IN_DB=$(BUILD)/route.odb OUT_DIR=$(BUILD) REPORTS=$(BUILD)/final_reports \
	  $(call run_layout,$(BUILD)/final.log,flow/final.tcl)
	@for mode in $(MODES); do \
	  echo "constraint check of mode $$mode"; \
	  IN_DB=$(BUILD)/route.odb FLOW_SDC=constraints/$$mode.sdc HOLD_TEST_PINS=1 \
	    OUT_REPORT=$(BUILD)/final_reports/constraints_$$mode.txt \
	    $(call run_layout,$(BUILD)/final_reports/constraints_$$mode.log,flow/constraints_check.tcl) || exit 1; \
	done
	IN_DEF=$@ OUT_IMAGE=$(BUILD)/final.png $(call run_picture,$(BUILD)/final_picture.log)

# flow check for CI
flow-check: $(BUILD)/final.def
	python3 scripts/flow_check.py --build $(BUILD) --modes $(MODES) --pending signoff/pending
	python3 scripts/bump_sources.py $(BUILD)/final.def --toml signoff/$(DESIGN).toml --check

# GDS merge
# The kit's memories are abstracts without a layout. They stay empty cells in
# the GDS, which sign-off takes as black boxes.
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	@echo "GDS merge of $(BUILD)/final.def"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(MEMORY_PATTERN)' \
	  --out $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@tail -2 $(BUILD)/gds.log

# hand-off views
# Each corner's Liberty comes from a run of its own, from constraints without
# the input drivers, which the model would count into every arc.
VIEWS := $(BUILD)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef: $(VIEWS)/$(DESIGN).%: $(BUILD)/final.def
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.$* $@

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(BUILD)/view_model.sdc: $(FLOW_SDC)
	grep -v set_driving_cell $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.def $(BUILD)/view_model.sdc flow/timing_view.tcl
	IN_DB=$(BUILD)/final.odb IN_SPEF=$(BUILD)/final.spef FLOW_CORNERS=$* HOLD_TEST_PINS=1 \
	  FLOW_SDC=$(BUILD)/view_model.sdc OUT_LIB=$@ $(call run_layout,$(BUILD)/view_$*.log,flow/timing_view.tcl)

# own layout check
check-layout: $(BUILD)/placed.odb
	python3 scripts/check_layout.py --def $(BUILD)/placed.def --floorplan-def $(BUILD)/floorplan.def \
	  --config flow/config.mk --setup flow/setup.tcl --chains $(BUILD)/place_reports/scan_chains.txt

# sign-off runs
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/bench
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out $(BUILD)/early

# whole sign-off
# Builds the block and its respin to GDS from this checkout, then runs every
# check of the sign-off command on each and the project's own checks. It takes
# hours and is not part of continuous integration.
signoff: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff; base_status=$$?; \
	  $(MAKE) --no-print-directory eco-signoff; respin_status=$$?; \
	  $(MAKE) --no-print-directory own-checks && test $$base_status -eq 0 && test $$respin_status -eq 0

# hand-off of both revisions
# Needs the whole sign-off run of each, whose timing and IR figures go into the
# summaries beside the threshold mix of the layout.
HANDOFF := $(BUILD)/handoff
BASE_REPORT ?= $(BUILD)/signoff/report.json
RESPIN_REPORT ?= $(BUILD)/respin/signoff/report.json
handoff: views eco-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/base $(HANDOFF)/respin
	cp $(VIEW_FILES) $(HANDOFF)/base
	cp $(BUILD)/place_reports/scan_chains.txt $(HANDOFF)/base/$(DESIGN)_scan_chains.txt
	cp $(RESPIN_VIEW_FILES) flow/eco.tcl flow/eco_query.tcl eco/rtl.patch $(HANDOFF)/respin
	cp $(RESPIN)/scan_chains.txt $(HANDOFF)/respin/$(DESIGN)_scan_chains.txt
	python3 scripts/handoff_summary.py --revision base --report $(BASE_REPORT) \
	  --def $(BUILD)/final.def --out $(HANDOFF)/base/summary.txt
	python3 scripts/handoff_summary.py --revision respin --report $(RESPIN_REPORT) \
	  --def $(RESPIN)/final.def --out $(HANDOFF)/respin/summary.txt

# read-back of the hand-off views
# Reads each revision's views as the chip will: ports, outline, the Liberty
# model at a top level and the same interfaces timed flat. It takes about
# ten minutes a revision and is not part of continuous integration.
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_REVISIONS ?= base respin
handoff-check:
	$(KLAYOUT_PYTHON) scripts/handoff_check.py --views $(HANDOFF_DIR) --revisions $(HANDOFF_REVISIONS) \
	  --out $(BUILD)/handoff_check/$(notdir $(HANDOFF_DIR)) --flat-cache $(BUILD)/handoff_check/flat \
	  --top $(DESIGN) --platform $(PLATFORM_DIR) \
	  --rtl $(RTL) --models $(sort $(wildcard tb/macros/*.sv))

# own checks
include tools/checks.mk
include tools/equivalence.mk

vt-mix: $(BUILD)/final.def
	python3 scripts/vt_mix.py $(BUILD)/final.def --units

spares-check: $(BUILD)/placed.odb
	python3 scripts/spares_check.py $(BUILD)/placed.def --platform $(PLATFORM_DIR)

own-checks: check-layout reset-check scan-shift vt-mix spares-check

# workload at several engine counts
throughput:
	scripts/throughput.sh --engines "$(sort 2 6 8 $(BUILT_ENGINES))" --jobs 4

BUILT_ENGINES = $(shell sed -n 's/.*NUM_ENGINES = \([0-9]*\);.*/\1/p' rtl/slsd_pkg.sv)

# continuous integration
# The function checks and the throughput script run beside the flow through
# the final layout; each leaves its log in the build folder and the first
# failure stops the target.
ci:
	@mkdir -p $(BUILD)
	@echo "ci: function checks and throughput in the background"
	( $(MAKE) --no-print-directory bench > $(BUILD)/ci_bench.log 2>&1; echo $$? > $(BUILD)/ci_bench.status ) & \
	( $(MAKE) --no-print-directory throughput > $(BUILD)/ci_throughput.log 2>&1; echo $$? > $(BUILD)/ci_throughput.status ) & \
	$(MAKE) --no-print-directory final; flow_status=$$?; \
	wait; \
	echo "ci: sign-off function checks"; tail -12 $(BUILD)/ci_bench.log; \
	echo "ci: throughput"; tail -8 $(BUILD)/ci_throughput.log; \
	test $$flow_status -eq 0 && test "$$(cat $(BUILD)/ci_bench.status)" = 0 && \
	  test "$$(cat $(BUILD)/ci_throughput.status)" = 0
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory equivalence; echo $$? > $(BUILD)/equivalence.status
	python3 scripts/flow_check.py --build $(BUILD) --pending signoff/pending --only flow_check/equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory eco-sticky

clean:
	rm -rf $(BUILD)

FORCE:

include eco/eco.mk
