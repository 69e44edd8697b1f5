# The top's chain check must reject a chain that passes between the core and
# ring trees without its lockup latch, so the latch is taken out here.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_tree_* [$inst getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch between the core and ring trees"
}

set data_net [[$latch findITerm D] getNet]
set output_net [[$latch findITerm Q] getNet]
foreach iterm [$output_net getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $data_net
  }
}
puts "Removed [$latch getName]"
odb::dbInst_destroy $latch
odb::dbNet_destroy $output_net

write_db $::env(FAULT_OUTPUT)
