set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)/views
set_thread_count $::env(THREADS)

# ONE CORNER
# A second corner in the session would leak its clock-to-output into this
# one's arcs, so only the view's own Liberty is read.
if {$corner eq ""} {
  read_liberty $::env(STD_LIB_SLOW)
  read_liberty $::env(MACRO_LIB_SLOW)
} else {
  set suffix [string toupper $corner]
  read_liberty $::env(STD_LIB_$suffix)
  read_liberty $::env(MACRO_LIB_$suffix)
}
read_db $::env(STAGE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

if {$corner eq ""} {
  # ABSTRACT AND CONSTRAINTS
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  write_sdc $out/$::env(DESIGN).sdc
} else {
  # PARASITICS AND TIMING MODEL
  # The kit's rules hold one nominal corner, so both SPEF files carry the
  # same nominal RC.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$::env(DESIGN)_$corner.spef
  read_spef $out/$::env(DESIGN)_$corner.spef
  write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
}
