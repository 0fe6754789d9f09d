# Scan flop swap

# Every plain flop becomes the kit's scan flop of the same drive and threshold,
# but the reset synchronizers and the spare flops, which shift nothing.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan_enable net to drive the scan flops"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[string match u_crg.* $name] || [string match spare* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # The scan flop has two more pins, so a new instance takes the old one's
  # nets, and then its name.
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# leftover plain flops
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match u_crg.* [$inst getName]] \
      && ![string match spare* [$inst getName]]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped, $kept left plain"
