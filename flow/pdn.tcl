# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6 over cells and memories, and a mesh of
# M7, M8 and M9 straps that the bumps feed. Each strap layer crosses the one
# below it, since M6 and M8 both run across the block and would otherwise meet
# only where they happen to overlap. The M7 straps take the widest M7 width
# that the technology allows.
# The bumps stand 40 um apart, so most of the static drop built up in the M8
# and M9 mesh and in the M6 and M7 straps between the bumps and the two-port
# memories. M8 takes its widest strap, M8 and M9 run at half the first pitch,
# and M6 and M7 at half theirs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Widen the V6 and V7 cut pitch to the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
# Widen the V8 cut pitch, else the streamed vias break the wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# two-port memories
# A register file draws about as much as a 256x64 memory on a third of its
# width, and the core grid's M5 straps met its M4 supply pins only once or twice.
# Their own M5 straps cross every pin at a tenth of the core pitch.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# other memories
# Their supply pins run on M4 across the whole macro, and the M5 straps of the
# core grid land on them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
