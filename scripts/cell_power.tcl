# Standard-cell power of a placed DEF at the typical corner, for the IR estimate
set corners {TT}
source flow/open.tcl
read_def $::env(POWER_DEF)
read_sdc constraints/flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# No workload activity is read: inputs toggle at 10% a cycle and the activity propagates from there
set_power_activity -input -activity 0.1
report_power -corner TT -digits 4 > $::env(POWER_REPORT)
