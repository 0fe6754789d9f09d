# Reset and scan shift simulations

# Included by the top-level Makefile after tools.mk, which names the tools, and
# after BUILD is set.
CHECKS := build/checks
CHECK_THREADS := 4
CHECK_TIME_LIMIT := 1800
RTL_FILES := rtl/slsd_pkg.sv $(filter-out rtl/slsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SIM_RUN = timeout $(CHECK_TIME_LIMIT) $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

.PHONY: reset-check reset-check-rtl reset-check-random reset-check-netlist reset-check-short \
  scan-shift scan-shift-cut

# reset check
reset-check: reset-check-rtl reset-check-random reset-check-netlist

$(CHECKS)/reset_rtl.f: $(RTL_FILES) tb/slsd_reset_tb.sv scripts/reset_check.py
	@mkdir -p $(CHECKS)
	python3 scripts/reset_check.py list --out $@

reset-check-rtl: $(CHECKS)/reset_rtl.f
	@echo "reset check: RTL from an unknown state"
	$(SIM_RUN) -f $< --top slsd_reset_tb > $(CHECKS)/reset_rtl.log 2>&1; \
	  python3 scripts/reset_check.py judge $(CHECKS)/reset_rtl.log --status $$?

RANDOM_SEEDS := 1 2 3 4
reset-check-random: $(CHECKS)/reset_rtl.f
	@for seed in $(RANDOM_SEEDS); do \
	  echo "reset check: RTL from random start state $$seed"; \
	  $(SIM_RUN) -f $< --top slsd_reset_tb --two-state=random:$$seed --two-state-module slsd \
	    > $(CHECKS)/reset_random_$$seed.log 2>&1; \
	  python3 scripts/reset_check.py judge $(CHECKS)/reset_random_$$seed.log --status $$? || exit 1; \
	done

RESET_NETLIST ?= $(BUILD)/synth.v
reset-check-netlist: $(RESET_NETLIST) tb/slsd_reset_tb.sv scripts/reset_check.py
	@mkdir -p $(CHECKS)
	@echo "reset check: $(RESET_NETLIST) from an unknown state"
	python3 scripts/reset_check.py list --netlist $(RESET_NETLIST) --platform $(PLATFORM_DIR) \
	  --out $(CHECKS)/reset_netlist.f
	$(SIM_RUN) -nospecify -f $(CHECKS)/reset_netlist.f --top slsd_reset_tb > $(CHECKS)/reset_netlist.log 2>&1; \
	  python3 scripts/reset_check.py judge $(CHECKS)/reset_netlist.log --status $$?

# The pins are held for 2 cycles, shorter than the synchronizers need, so the
# check must fail. The target passes when it does.
reset-check-short: $(CHECKS)/reset_rtl.f
	@echo "reset check: RTL with both resets held 2 cycles, expected to fail"
	$(SIM_RUN) -f $< --top slsd_reset_tb +both_cycles=2 > $(CHECKS)/reset_short.log 2>&1; \
	  python3 scripts/reset_check.py judge $(CHECKS)/reset_short.log --status $$? --expect-failure

# scan shift
# The final netlist is shifted with the placement's chain list, since no later
# stage reorders a chain. Make knows a stage by the DEF that it writes beside
# its database, so the netlist depends on that DEF.
SCAN_DB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(BUILD)/place_reports/scan_chains.txt
SCAN_OUT ?= $(CHECKS)/scan
SCAN_CUT_CHAIN := 3

$(SCAN_OUT)/netlist.v: $(SCAN_DB:.odb=.def) scripts/scan_shift.tcl
	@mkdir -p $(SCAN_OUT)
	@echo "scan shift: netlist from $(SCAN_DB)"
	IN_DB=$(SCAN_DB) OUT_NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  -log $(SCAN_OUT)/netlist.log scripts/scan_shift.tcl > /dev/null

scan-shift: $(SCAN_OUT)/netlist.v $(SCAN_CHAINS) tb/slsd_scan_tb.sv scripts/scan_shift.py
	python3 scripts/scan_shift.py prepare --netlist $< --chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR) \
	  --out $(SCAN_OUT)
	@echo "scan shift: shifting every chain of $(SCAN_DB)"
	$(SIM_RUN) -nospecify -f $(SCAN_OUT)/scan.f --top slsd_scan_tb +chains=$(SCAN_OUT)/chains.hex \
	  > $(SCAN_OUT)/shift.log 2>&1; \
	  python3 scripts/scan_shift.py judge $(SCAN_OUT)/shift.log --status $$?

# One chain is cut in a copy of the netlist, so the shift must fail on that
# chain alone. The target passes when it does.
scan-shift-cut: $(SCAN_OUT)/netlist.v $(SCAN_CHAINS) tb/slsd_scan_tb.sv scripts/scan_shift.py
	python3 scripts/scan_shift.py prepare --netlist $< --chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR) \
	  --out $(SCAN_OUT)_cut --cut $(SCAN_CUT_CHAIN)
	@echo "scan shift: chain $(SCAN_CUT_CHAIN) of $(SCAN_DB) cut, expected to fail"
	$(SIM_RUN) -nospecify -f $(SCAN_OUT)_cut/scan.f --top slsd_scan_tb +chains=$(SCAN_OUT)_cut/chains.hex \
	  > $(SCAN_OUT)_cut/shift.log 2>&1; \
	  python3 scripts/scan_shift.py judge $(SCAN_OUT)_cut/shift.log --status $$? \
	    --expect-failure $(SCAN_CUT_CHAIN)
