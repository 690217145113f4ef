set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# The kit's scan flops have no twin of the plain flop's pins, so each flop is rebuilt in place.
# The reset synchronizers stay plain, to keep them off the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} continue
  if {[string match *u_reset_sync* [$inst getName]]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setOrient $orient
  incr swapped
}
puts "scan: swapped $swapped flops"
