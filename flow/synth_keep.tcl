# Kept registers

# Split every kept register, and every register that drives a kept wire, into single-bit flops
# and mark each one kept. Synthesis otherwise merges equal registers, and equal bits of one
# register, so the valid_q copies would collapse into one flop.
select -set kept w:* a:keep %i %ci1 c:* a:keep %i %u t:\$*dff* %i
simplemap @kept
select -set kept w:* a:keep %i %ci1 t:\$_*DFF* %i
setattr -set keep 1 @kept
puts "Kept [llength [tee -q -s result.string select -list @kept]] single-bit flops"
select -clear
