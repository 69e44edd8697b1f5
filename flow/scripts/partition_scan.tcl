source flow/scripts/partition_common.tcl

read_db $partition_build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The kit has no scan_replace mapping, so every DFFHQN flop is swapped for the
# SDFH flop of the same drive and threshold. Both have only an inverted output,
# and with SE low the SDFH stores D as the DFFHQN did. Until the chains are
# stitched after global placement, each flop shifts its own output.
set swapped 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      puts "Not a scan flop: [$inst getName] ($master_name)"
      incr plain_flops
    }
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Swapped $swapped flops for scan flops, $plain_flops other sequential cells left"

global_connect

write_db $partition_build/scan.odb
