# Equivalence of the final netlist with the RTL

# Included by the top-level Makefile after tools.mk and after BUILD is set.
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the build folder's real path, with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
comma := ,
space := $(subst x, ,x)
EQUIV_THREADS := 6
EQUIV_BUDGET := 3600
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_RTL ?= $(RTL)
EQUIV_STAGES ?= $(BUILD)/stages
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

.PHONY: equivalence

# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them. scan_enable and test_mode are held at 0.
equivalence: $(EQUIV_NETLIST) tools/equivalence.yaml scripts/remove_ports.py
	@test -d $(EQUIV_STAGES) || (echo "equivalence: no synthesis stages in $(EQUIV_STAGES)"; exit 1)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@echo "equivalence: reference from $(words $(EQUIV_RTL)) RTL files"
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) --top $(DESIGN) --port scan_out --out $(EQUIV_DIR)/in/net.v
	sed -e "s|TOP|$(DESIGN)|g" -e "s|LIBERTY|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|" \
	  -e "s|THREADS|$(EQUIV_THREADS)|" -e "s|BUDGET|$(EQUIV_BUDGET)|" tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; echo "equivalence: exit $$status"; exit $$status
