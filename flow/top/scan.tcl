source flow/top/top_common.tcl

read_db $top_build/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en_int]
if {$scan_enable eq "NULL"} {
  error "no scan_en_int net"
}

# SCAN FLOPS
# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold, as
# in the partition. The phase generator, its retiming flops and the reset
# synchronizers in u_test_clocks stay as they are. The head and tail registers
# of the through-chains already take the chain at D, so they stay plain flops.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      puts "Not a scan flop: $name ($master_name)"
      incr kept
    }
    continue
  }
  if {[string match u_test_clocks/* $name] || [regexp {^scan_(head|tail)} $name]} {
    puts "Not a scan flop: $name ($master_name)"
    incr kept
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Swapped $swapped flops for scan flops, $kept other sequential cells left"

global_connect

write_db $top_build/2_scan.odb
