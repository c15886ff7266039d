# Bad input for scripts/check_floorplan.py: an always-on buffer put between
# a PD_EST output and its clamp. IQC_ODB is read, IQC_BAD_ODB written; the
# check on the copy must fail with "reads PD_EST net".
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set clamp [$block findInst {u_iso/u_status.g_bit\[0\].u_clamp}]
if { $clamp eq "NULL" } {
  foreach inst [$block getInsts] {
    if { [string match {u_iso/*u_clamp} [$inst getName]] } {
      set clamp $inst
      break
    }
  }
}
set input [$clamp findITerm A]
set net [$input getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_isolation_buffer]
set repeated [odb::dbNet_create $block bad_isolation_net]
$input disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $repeated
$input connect $repeated
set box [$clamp getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
puts "[$buffer getName] put between [$net getName] and [$clamp getName]"
write_db $::env(IQC_BAD_ODB)
