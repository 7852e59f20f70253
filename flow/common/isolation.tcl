# switched outputs
# At a level with a power intent, the nets from the outputs of its switched domain to their clamps are
# marked dont_touch, so that repair leaves them alone. The mark is kept in the database and set again in
# every stage that can buffer, global placement among them, whose timing-driven pass keeps the buffers
# of its repair_design.
if {[info exists power_intent]} {
  source flow/$::env(FLOW_LEVEL)/upf.tcl
  read_power_intent $power_intent
  keep_isolation [ord::get_db_block]
}
