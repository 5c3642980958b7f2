# Deliberate test bug: a database copy with the dac_valid register renamed
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]

# Rename the register that drives dac_valid
set flop [$block findInst {u_input.dac_valid$_DFF_P_}]
if {$flop eq "NULL"} {
  error "no u_input.dac_valid register in $::env(BREAK_SOURCE)"
}
$flop rename {u_input.dac_valid_moved$_DFF_P_}
puts "renamed u_input.dac_valid\$_DFF_P_ to [$flop getName]"

write_db $::env(BREAK_TARGET)
