source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# BOXES
# One line per instance and signal pin: master (or "pin"), then the box in
# database units.
set file [open $build/$stage.boxes w]
puts $file "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $file "core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
