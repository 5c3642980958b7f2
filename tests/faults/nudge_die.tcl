# Deliberate test bug: a copy of a database with the die grown on the east edge
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set growth [expr {round($::env(BREAK_DIE_NM) * $dbu / 1000.0)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $growth}] [$die yMax]]
puts "grew the die by $::env(BREAK_DIE_NM) nm to [format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]] um"
write_db $::env(BREAK_TARGET)
