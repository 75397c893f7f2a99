# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, in a session of their own
# ----------------------------------------------------------------------------

# Extraction rewrites the wires it reads and drops the detailed router's
# patches, so a session that extracts never writes the database; the stage
# after it reads the SPEF written here. STAGE names the database.

source flow/lib/open.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file delete -force $build_dir/$stage.spef
write_spef $build_dir/$stage.spef
if {![file exists $build_dir/$stage.spef]} {
  utl::error FLW 95 "no parasitics were extracted from $build_dir/$stage.odb"
}
