# ------------------------------------------------------------------
# write_parasitics.tcl : Netlist and extracted SPEF of a database
# ------------------------------------------------------------------

read_db $::env(PARASITICS_ODB)
write_verilog $::env(PARASITICS_NETLIST)

# A placed database has no wires and gets no SPEF, so that an old one
# left in place is never read with it.
file delete $::env(PARASITICS_SPEF)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "write_parasitics.tcl: $::env(PARASITICS_ODB) is not routed, no SPEF written"
  exit
}

# The layer RC commands take their units from a Liberty file. The
# extraction rules hold one corner, so one SPEF serves SS and FF.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
