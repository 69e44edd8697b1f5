read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_CSV) w]
set die [$block getDieArea]
puts $out "die,,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName],[$master getType],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}

close $out
