# Metal-only respin

# Included at the end of the top-level Makefile. The base stays as make builds
# it, and the respin is a script on the base's final database, with the RTL
# change as a patch applied to a copy of rtl/.
RESPIN := $(BUILD)/respin
RESPIN_RTL := $(patsubst rtl/%,$(RESPIN)/rtl/%,$(RTL))

.PHONY: eco eco-rtl eco-design eco-synth eco-gds eco-equivalence eco-frozen

$(STAMPS)/eco_rtl: $(RTL) eco/rtl.patch FORCE
	$(call content_stamp,)

$(STAMPS)/eco: $(BUILD)/final.def flow/eco.tcl flow/eco_query.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(ROUTE_TIME_LIMIT))

# patched RTL copy
eco-rtl: $(RESPIN_RTL)
$(RESPIN_RTL) &: $(STAMPS)/eco_rtl
	rm -rf $(RESPIN)/rtl
	mkdir -p $(RESPIN)
	cp -r rtl $(RESPIN)/rtl
	patch -s -p1 -d $(RESPIN) < eco/rtl.patch
	@echo "eco-rtl: eco/rtl.patch applied to $(RESPIN)/rtl"

# design description of the patched copy, for sign-off
eco-design: $(RESPIN)/design.json
$(RESPIN)/design.json: design.json $(RESPIN_RTL)
	sed 's|"rtl/|"$(RESPIN)/rtl/|' $< > $@

# synthesis of the patched copy, for the sign-off netlist comparison
eco-synth: $(RESPIN)/synth/synth.v
$(RESPIN)/synth/synth.v: $(RESPIN_RTL) tools/synth.tcl $(FLOW_SDC) $(SETTINGS)
	@mkdir -p $(RESPIN)/synth
	$(call run_synthesis,$(RESPIN)/synth,$(RESPIN_RTL)) > $(RESPIN)/synth/synth.log 2>&1 \
	  || (tail -20 $(RESPIN)/synth/synth.log; exit 1)

# respin layout from the base
# The base's final database is edited in place of a copy, and the respin's
# layout, netlists, parasitics and timing reports go to their own folder.
eco: $(RESPIN)/final.def
$(RESPIN)/final.def: $(STAMPS)/eco
	@mkdir -p $(RESPIN)
	@echo "respin from $(BUILD)/final.odb"
	IN_DB=$(BUILD)/final.odb OUT_DIR=$(RESPIN) REPORTS=$(RESPIN)/reports \
	  $(call run_layout,$(RESPIN)/eco.log,flow/eco.tcl)
	@cat $(RESPIN)/reports/timing.txt

eco-gds: $(RESPIN)/final.gds
$(RESPIN)/final.gds: $(RESPIN)/final.def scripts/merge_gds.py
	@echo "GDS merge of $<"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(MEMORY_PATTERN)' \
	  --out $@ > $(RESPIN)/gds.log 2>&1 || (tail -20 $(RESPIN)/gds.log; exit 1)
	@tail -2 $(RESPIN)/gds.log

# respin netlist against the patched RTL
# The base's synthesis stages only guide the search, so they serve here too.
eco-equivalence: $(RESPIN)/final.def $(RESPIN_RTL)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(RESPIN)/final.v EQUIV_RTL="$(RESPIN_RTL)" \
	  EQUIV_DIR=$(realpath $(RESPIN))/equivalence EQUIV_THREADS=$(FLOW_THREADS)

# layers and cells against the base
eco-frozen: $(RESPIN)/final.def $(RESPIN)/design.json
	signoff run signoff/slsd_respin.toml --only frozen --out build/respin_frozen
