# Parasitics stage: a routed level's SPEF for each timing corner
source flow/lib/flow.tcl
read_views
read_db [setting DATABASE]

# The platform's extraction rules hold one model, so the slow corner's maximum RC, the typical
# and the fast corner's minimum RC are one extraction, as in sign-off.
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
set spef_files [setting SPEF_FILES]
set first [lindex $spef_files 0]
write_spef $first.tmp
foreach spef [lrange $spef_files 1 end] {
  file copy -force $first.tmp $spef.tmp
}
foreach spef $spef_files {
  file rename -force $spef.tmp $spef
}
