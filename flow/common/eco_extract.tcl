# ------------------------------------------------------------------
# eco_extract.tcl : Parasitics of the routed database for the ECO
# ------------------------------------------------------------------

# extract_parasitics drops the router's patch wires from the database in
# memory, so it runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
