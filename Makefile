# slsd block build

include flow/config.mk
include tools/tools.mk

export PLATFORM_DIR DESIGN FLOW_THREADS START_UTILIZATION SPARE_SHARE OUTLINE_ASPECT PLACE_DENSITY
export FLOW_DIR := flow
export FLOW_SDC := constraints/func.sdc

BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
RTL := rtl/slsd_pkg.sv $(filter-out rtl/slsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
SETTINGS := flow/config.mk tools/tools.mk
LAYOUT_COMMON := flow/setup.tcl $(FLOW_SDC) $(SETTINGS)

.PHONY: all synth floorplan place cts bench early check-layout vt-mix spares-check own-checks throughput ci clean FORCE
all: place

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns after a real change and not after a mere touch or an identical rebuild.
define content_stamp
@mkdir -p $(STAMPS)
@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' > $@.new
@echo '$(1)' >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL) tools/synth.tcl $(FLOW_SDC) $(SETTINGS) FORCE
	$(call content_stamp,$(RTL))

$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(START_UTILIZATION) $(SPARE_SHARE) $(OUTLINE_ASPECT))

$(STAMPS)/place: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(PLACE_DENSITY))

$(STAMPS)/cts: $(BUILD)/placed.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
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

# own layout check
check-layout: $(BUILD)/placed.odb
	python3 scripts/check_layout.py --def $(BUILD)/placed.def --floorplan-def $(BUILD)/floorplan.def \
	  --config flow/config.mk --setup flow/setup.tcl --chains $(BUILD)/place_reports/scan_chains.txt

# sign-off runs
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/bench
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out $(BUILD)/early

# own checks
include tools/checks.mk

vt-mix: $(BUILD)/placed.odb
	python3 scripts/vt_mix.py $(BUILD)/placed.def --units

spares-check: $(BUILD)/placed.odb
	python3 scripts/spares_check.py $(BUILD)/placed.def --platform $(PLATFORM_DIR)

own-checks: check-layout reset-check scan-shift vt-mix spares-check

# workload at several engine counts
throughput:
	scripts/throughput.sh --engines "$(sort 2 6 8 $(BUILT_ENGINES))" --jobs 4

BUILT_ENGINES = $(shell sed -n 's/.*NUM_ENGINES = \([0-9]*\);.*/\1/p' rtl/slsd_pkg.sv)

# continuous integration
# The function checks and the throughput script run beside the flow; each
# leaves its log in the build folder and the first failure stops the target.
ci:
	@mkdir -p $(BUILD)
	@echo "ci: function checks and throughput in the background"
	( $(MAKE) --no-print-directory bench > $(BUILD)/ci_bench.log 2>&1; echo $$? > $(BUILD)/ci_bench.status ) & \
	( $(MAKE) --no-print-directory throughput > $(BUILD)/ci_throughput.log 2>&1; echo $$? > $(BUILD)/ci_throughput.status ) & \
	$(MAKE) --no-print-directory cts; flow_status=$$?; \
	wait; \
	echo "ci: sign-off function checks"; tail -12 $(BUILD)/ci_bench.log; \
	echo "ci: throughput"; tail -8 $(BUILD)/ci_throughput.log; \
	test $$flow_status -eq 0 && test "$$(cat $(BUILD)/ci_bench.status)" = 0 && \
	  test "$$(cat $(BUILD)/ci_throughput.status)" = 0
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory own-checks

clean:
	rm -rf $(BUILD)

FORCE:
