# A copy of the top with a buffer between partition 4's rl_valid and its clamp gate. The isolation check
# must fail on it and name the buffer.
set database [expr {[info exists ::env(ISOLATION_DATABASE)] ? $::env(ISOLATION_DATABASE) : "build/pollux_rob/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
source flow/pollux_rob/config.tcl
source flow/pollux_rob/upf.tcl
read_power_intent $power_intent

# buffer on the net, beside the gate
set output [[$block findInst u_part4] findITerm rl_valid]
set net [$output getNet]
set gate {}
foreach iterm [$net getITerms] {
  if {$iterm ne $output} {
    set gate $iterm
  }
}
if {$gate eq ""} {
  error "isolation-bad: u_part4/rl_valid has no load"
}
# the flow's dont_touch mark keeps the net from being cut, so it is lifted on this one
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] isolation_bad_buffer]
lassign [[$gate getInst] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block isolation_bad_net]
$gate disconnect
$gate connect $buffered
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered
file mkdir build/check_isolation
write_db build/check_isolation/[file rootname [file tail $database]]_bad.odb

if {[catch {check_isolation $block} message]} {
  puts "isolation-bad: the check failed as it must: $message"
  exit 0
}
puts "isolation-bad: the isolation check passed a buffer ahead of a clamp"
exit 1
