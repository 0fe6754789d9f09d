# Tool bindings

# The rest of the build names only these variables, so that a change of tools
# stays inside this folder.
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

# synthesis: $(call run_synthesis,output folder,RTL files)
run_synthesis = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) --run-record $(1)/synth_record.json \
  tools/synth.tcl $(1) $(2)

# layout stage: $(call run_layout,log file,script)
run_layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) -log $(1) $(2)

# picture of a DEF, drawn without a display: $(call run_picture,log file)
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -log $(1) flow/picture.tcl

# repair after detailed routing, with the layout tool's own command
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl
