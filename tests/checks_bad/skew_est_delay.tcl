# Deliberate test bug: a chain of buffers between the estimator's clock gate
# and its clock net delays every estimator register.

set buffers 6
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set gate [$block findInst u_est_cg/u_icg]
if { $gate eq "NULL" } {
  error "u_est_cg/u_icg not found"
}
set output [$gate findITerm GCLK]
set clock_net [$output getNet]
set location [$gate getLocation]
$output disconnect

set net [odb::dbNet_create $block skew_test_net_0]
$net setSigType CLOCK
$output connect $net
for { set index 0 } { $index < $buffers } { incr index } {
  set buffer [odb::dbInst_create $block $master skew_test_buffer_$index]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if { $index == $buffers - 1 } {
    set net $clock_net
  } else {
    set net [odb::dbNet_create $block skew_test_net_[expr {$index + 1}]]
    $net setSigType CLOCK
  }
  [$buffer findITerm Y] connect $net
}
write_db $::env(IQC_OUT)
