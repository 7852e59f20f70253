# switched outputs
# At a level with a power intent, the nets from the outputs of its switched domain to their clamps are
# marked dont_touch, which repair_design, repair_timing and hold repair leave alone. The mark is kept in
# the database and set again in every stage that can buffer. Timing-driven global placement keeps the
# buffers of its repair_design, and without the mark it had put 14 on outputs of partition 7.
if {[info exists power_intent]} {
  source flow/$::env(FLOW_LEVEL)/upf.tcl
  read_power_intent $power_intent
  keep_isolation [ord::get_db_block]
}
