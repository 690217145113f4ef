# Deliberate test bug: turns every RVT and LVT cell of the loaded database into its SLVT twin, for the SLVT share check to catch.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_everywhere: $swapped cells swapped to SLVT"
