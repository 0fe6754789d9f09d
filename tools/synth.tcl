# Block synthesis
# Arguments: output folder, then the RTL files in compile order.

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty {*}$cell_libs

# memories last, since the first file sets the units
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_64x64.lib

# barred cells
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# netlist's own instances or the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# register rules
# Registers keep their names and their polarity, and none is joined or dropped
# as constant, so that the sign-off register match can pair them with the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# unit borders
# The units stay apart during the build and the netlist is written flat, so
# that every cell name begins with its unit's instance path.
set_keep_hierarchy slsd_crg slsd_cap slsd_rbuf slsd_search slsd_det slsd_cncl slsd_seq slsd_trk \
  slsd_rpt slsd_csr slsd_axil

read_slang -top slsd {*}$rtl_files
link_design slsd

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_wns > $out_dir/synth_timing.txt
report_tns >> $out_dir/synth_timing.txt
report_checks -path_count 20 -group_path_count 20 >> $out_dir/synth_timing.txt
report_estimate > $out_dir/synth_estimate.txt
