# ALWAYS-ENABLED CLOCK GATES
# Synthesis gates clocks before ABC simplifies the logic, and a few enables
# end up tied high. OpenSTA passes no edge through an ICG whose ENA is held
# at 1, so the registers behind it would be untimed. Such a gate does
# nothing: its loads move to its input clock and the gate is removed.

set block [ord::get_db_block]
set bypassed 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm ENA]
  set enable_net [$enable getNet]
  if { $enable_net eq "NULL" } {
    continue
  }
  set tied_high 0
  foreach driver [$enable_net getITerms] {
    if { [$driver isOutputSignal] && [string match "TIEHI*" [[[$driver getInst] getMaster] getName]] } {
      set tied_high 1
    }
  }
  if { !$tied_high } {
    continue
  }

  set clock_in [[$inst findITerm CLK] getNet]
  set clock_out [[$inst findITerm GCLK] getNet]
  foreach load [$clock_out getITerms] {
    if { [$load getInst] ne $inst } {
      $load disconnect
      $load connect $clock_in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clock_out
  incr bypassed
}
puts "\[INFO IQC-0101\] always-enabled clock gates removed: $bypassed"
