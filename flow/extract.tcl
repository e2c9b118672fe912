# Parasitics of a routed database, for the ECO stage

read_db $::env(EXTRACT_DB)
source flow/common.tcl

# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# write_spef only warns when nothing was extracted, for example on a database that is not routed.
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "no parasitics were extracted from $::env(EXTRACT_DB)"
}
