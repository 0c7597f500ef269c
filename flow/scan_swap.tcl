# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes the scan flop of the same drive and edge. The kit's
# scan flops have QN only, like the flops that synthesis may use, so the
# data polarity stays. SE joins scan_en now, and SI waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [$master getName] -> edge drive flavor]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]

  # Move the connections to a new instance and give it the old name
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Stop at any flop that has no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DL)} $master]} {
    utl::error FLW 910 "$master [$inst getName] has no scan twin."
  }
}
puts "Scan swap: $swapped flops"
