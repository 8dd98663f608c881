# Dry run of E1 on the derivative's placed database, before its base is final: the edit applied in a
# scratch session and the netlist written for the proof against E1's RTL
set corners {SS}
set database $::env(E1_DRY_DB)
source flow/open.tcl
set eco_block [ord::get_db_block]
source $::env(E1_PATCH)
source flow/e1/edit.tcl
write_verilog $::env(E1_DRY_NETLIST)
