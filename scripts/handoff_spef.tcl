# LIBRARIES AND LAYOUT
# Without the cells' Liberty the extraction cuts the wires into more and
# smaller pieces than the flow's own, so the corner's cells are read first.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# CUT RESISTANCE
source $::env(HANDOFF_SET_RC)

# EXTRACTION
# The platform's rules hold a single model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
