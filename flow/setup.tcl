# Design setup

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# technology, cells and memories
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
foreach memory $memories {
  read_lef $lef_dir/$memory.lef
}

# timing corners
# The memories have a typical view only, which stands in at both corners.
# A run of one corner names it in FLOW_CORNERS.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} continue
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}

# design
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# constraints
# The flow leaves scan_enable free, so that shift paths get hold repair. The
# views and the constraint check hold it as sign-off does (HOLD_TEST_PINS).
set ::flow_free_test_pins [expr {![info exists ::env(HOLD_TEST_PINS)]}]
read_sdc $::env(FLOW_SDC)

# parasitics estimates
source $platform_dir/setRC.tcl
# Clock nets are routed on the upper layers, so they are estimated on M5.
set_wire_rc -clock -layer M5
# The platform leaves the mesh layers without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells kept out of optimization
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* SDF*}

# routing layers, once the tracks exist
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
