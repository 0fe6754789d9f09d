# Metal-only respin

# Included at the end of the top-level Makefile. The base stays as make builds
# it, and the respin is a script on the base's final database, with the RTL
# change as a patch applied to a copy of rtl/.
RESPIN := $(BUILD)/respin
RESPIN_NEW_RTL := $(filter-out $(RTL),$(shell sed -n 's|^+++ b/||p' eco/rtl.patch))
RESPIN_RTL := $(patsubst rtl/%,$(RESPIN)/rtl/%,$(RTL) $(RESPIN_NEW_RTL))
RESPIN_TB_SOURCES := $(sort $(wildcard tb/*.sv))
RESPIN_TB := $(patsubst tb/%,$(RESPIN)/tb/%,$(RESPIN_TB_SOURCES))

.PHONY: eco eco-rtl eco-tb eco-design eco-synth eco-gds eco-check eco-sticky eco-scan-shift eco-equivalence eco-frozen eco-views eco-signoff

$(STAMPS)/eco_rtl: $(RTL) eco/rtl.patch FORCE
	$(call content_stamp,)

$(STAMPS)/eco_tb: $(RESPIN_TB_SOURCES) eco/tb.patch FORCE
	$(call content_stamp,)

$(STAMPS)/eco: $(BUILD)/final.def $(BUILD)/synth.v $(BUILD)/place_reports/scan_chains.txt flow/eco.tcl \
  flow/eco_query.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(ROUTE_TIME_LIMIT))

# patched RTL copy
eco-rtl: $(RESPIN_RTL)
$(RESPIN_RTL) &: $(STAMPS)/eco_rtl
	rm -rf $(RESPIN)/rtl
	mkdir -p $(RESPIN)
	cp -r rtl $(RESPIN)/rtl
	patch -s -p1 -d $(RESPIN) < eco/rtl.patch
	@echo "eco-rtl: eco/rtl.patch applied to $(RESPIN)/rtl"

# patched testbench copy
# The bench of the base expects the base's reports and a STATUS bit 8 that
# reads 0, so the respin runs its own copy with the respin's expectations.
eco-tb: $(RESPIN_TB)
$(RESPIN_TB) &: $(STAMPS)/eco_tb
	rm -rf $(RESPIN)/tb
	mkdir -p $(RESPIN)/tb
	cp $(RESPIN_TB_SOURCES) $(RESPIN)/tb
	patch -s -p1 -d $(RESPIN) < eco/tb.patch
	@echo "eco-tb: eco/tb.patch applied to $(RESPIN)/tb"

# design description of the patched copies, for sign-off
eco-design: $(RESPIN)/design.json
$(RESPIN)/design.json: design.json $(RESPIN_RTL) $(RESPIN_TB)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = sys.argv[3:]; \
	  bench = design["bench"]; bench["files"] = [sys.argv[2] + name[2:] if name.startswith("tb/") else name \
	  for name in bench["files"]]; print(json.dumps(design, indent=2))' $< $(RESPIN)/tb $(RESPIN_RTL) > $@

# synthesis of the patched copy, for the sign-off netlist comparison
eco-synth: $(RESPIN)/synth/synth.v
$(RESPIN)/synth/synth.v: $(RESPIN_RTL) tools/synth.tcl $(FLOW_SDC) $(SETTINGS)
	@mkdir -p $(RESPIN)/synth
	$(call run_synthesis,$(RESPIN)/synth,$(RESPIN_RTL)) > $(RESPIN)/synth/synth.log 2>&1 \
	  || (tail -20 $(RESPIN)/synth/synth.log; exit 1)

# respin layout from the base
# The base's final database is edited in place of a copy, and the respin's
# layout, netlists, parasitics, chain list and timing reports go to their own
# folder.
eco: $(RESPIN)/final.def
$(RESPIN)/final.def: $(STAMPS)/eco
	@mkdir -p $(RESPIN)
	@echo "respin from $(BUILD)/final.odb"
	IN_DB=$(BUILD)/final.odb SYNTH_NETLIST=$(BUILD)/synth.v BASE_CHAINS=$(BUILD)/place_reports/scan_chains.txt \
	  OUT_DIR=$(RESPIN) REPORTS=$(RESPIN)/reports \
	  $(call run_layout,$(RESPIN)/eco.log,flow/eco.tcl)
	@cat $(RESPIN)/reports/timing.txt

eco-gds: $(RESPIN)/final.gds
$(RESPIN)/final.gds: $(RESPIN)/final.def scripts/merge_gds.py
	@echo "GDS merge of $<"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(MEMORY_PATTERN)' \
	  --out $@ > $(RESPIN)/gds.log 2>&1 || (tail -20 $(RESPIN)/gds.log; exit 1)
	@tail -2 $(RESPIN)/gds.log

# wires, timing and limits of the respin's own reports
eco-check: $(RESPIN)/final.def
	python3 scripts/flow_check.py --build $(RESPIN) --respin --pending signoff/pending

# scan shift through every chain of the respin's final netlist
eco-scan-shift: $(RESPIN)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(RESPIN)/final.odb SCAN_CHAINS=$(RESPIN)/scan_chains.txt \
	  SCAN_OUT=$(RESPIN)/scan_shift

# sticky bit against a clearing write in every nearby cycle
# The workload cannot place a saturation in the cycle of a STATUS write, so
# the register file of the patched copy gets a bench of its own.
eco-sticky: $(RESPIN_RTL) $(RESPIN_TB)
	@echo "sticky bit: $(RESPIN)/rtl/slsd_csr.sv"
	$(SIM_RUN) $(RESPIN)/rtl/slsd_pkg.sv $(RESPIN)/rtl/slsd_csr.sv $(RESPIN)/tb/slsd_sticky_tb.sv \
	  --top slsd_sticky_tb > $(RESPIN)/sticky.log 2>&1; status=$$?; grep '^sticky: \|^ERROR' $(RESPIN)/sticky.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(RESPIN)/sticky.log)" = "STICKY PASS"

# respin netlist against the patched RTL
# The checker climbs from the RTL to the netlist through the inner stages of
# the patched copy's own synthesis. The sticky bit sits in a spare flop that
# keeps its spare's name, and under that name the checker found no partner for
# it and left the bit's read data undecided. The copy of the netlist that the
# proof reads gives that flop the name that synthesis gives the RTL register.
# A name only guides the search, and the flop's next state is still proved.
$(RESPIN)/final_named.v: $(RESPIN)/final.def $(RESPIN)/synth/synth.v scripts/name_spare_flop.py
	python3 scripts/name_spare_flop.py $(RESPIN)/final.v --eco-report $(RESPIN)/reports/eco.txt \
	  --synth $(RESPIN)/synth/synth.v --register u_csr.cancel_saturation_sticky --out $@

eco-equivalence: $(RESPIN)/final_named.v $(RESPIN_RTL) $(RESPIN)/synth/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(RESPIN)/final_named.v EQUIV_RTL="$(RESPIN_RTL)" \
	  EQUIV_STAGES=$(RESPIN)/synth/stages EQUIV_DIR=$(realpath $(RESPIN))/equivalence EQUIV_THREADS=$(FLOW_THREADS)

# layers and cells against the base
eco-frozen: $(RESPIN)/final.def $(RESPIN)/design.json
	signoff run signoff/slsd_respin.toml --only frozen --out build/respin_frozen

# hand-off views of the respin
# The outline, pins and constraints are frozen, so the respin's SDC are the
# base's; its netlist, parasitics, abstract and Liberty come from its own layout.
RESPIN_VIEWS := $(RESPIN)/views
RESPIN_VIEW_FILES := $(RESPIN_VIEWS)/$(DESIGN).gds $(RESPIN_VIEWS)/$(DESIGN).lef $(RESPIN_VIEWS)/$(DESIGN).v \
  $(RESPIN_VIEWS)/$(DESIGN).spef $(foreach corner,$(CORNERS),$(RESPIN_VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(RESPIN_VIEWS)/$(DESIGN)_$(mode).sdc)

eco-views: $(RESPIN_VIEW_FILES)

$(RESPIN_VIEWS)/$(DESIGN).gds: $(RESPIN)/final.gds
	@mkdir -p $(RESPIN_VIEWS)
	cp $< $@

$(RESPIN_VIEWS)/$(DESIGN).v $(RESPIN_VIEWS)/$(DESIGN).spef: $(RESPIN_VIEWS)/$(DESIGN).%: $(RESPIN)/final.def
	@mkdir -p $(RESPIN_VIEWS)
	cp $(RESPIN)/final.$* $@

$(RESPIN_VIEWS)/$(DESIGN).lef: $(RESPIN)/final.def flow/abstract.tcl
	@mkdir -p $(RESPIN_VIEWS)
	IN_DB=$(RESPIN)/final.odb OUT_LEF=$@ $(call run_layout,$(RESPIN)/view_lef.log,flow/abstract.tcl)

$(RESPIN_VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(RESPIN_VIEWS)
	cp $< $@

$(RESPIN_VIEWS)/$(DESIGN)_%.lib: $(RESPIN)/final.def $(BUILD)/view_model.sdc flow/timing_view.tcl
	@mkdir -p $(RESPIN_VIEWS)
	IN_DB=$(RESPIN)/final.odb IN_SPEF=$(RESPIN)/final.spef FLOW_CORNERS=$* HOLD_TEST_PINS=1 \
	  FLOW_SDC=$(BUILD)/view_model.sdc OUT_LIB=$@ $(call run_layout,$(RESPIN)/view_$*.log,flow/timing_view.tcl)

# whole sign-off of the respin
eco-signoff: $(RESPIN)/final.gds $(RESPIN)/synth/synth.v $(RESPIN)/design.json
	$(MAKE) --no-print-directory eco-scan-shift eco-check eco-sticky
	signoff run signoff/slsd_respin.toml --out $(RESPIN)/signoff
