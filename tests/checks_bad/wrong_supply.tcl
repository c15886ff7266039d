# Bad input for scripts/check_floorplan.py: one estimator cell moved to the
# always-on supply. IQC_ODB is read, IQC_BAD_ODB written; the check on the
# copy must fail with "is on VDD, not VDD_EST".
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
foreach inst [[$block findGroup PD_EST] getInsts] {
  if { ![$inst isFixed] && [$inst findITerm VDD] ne "NULL" } {
    break
  }
}
puts "[$inst getName] moved to VDD"
[$inst findITerm VDD] connect [$block findNet VDD]
write_db $::env(IQC_BAD_ODB)
