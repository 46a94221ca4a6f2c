set_thread_count $::env(THREADS)

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(STD_LIB_SLOW)
read_liberty -corner slow $::env(MACRO_LIB_SLOW)
read_liberty -corner fast $::env(STD_LIB_FAST)
read_liberty -corner fast $::env(MACRO_LIB_FAST)

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(MACRO_LEF)
  read_verilog $stage_input
  link_design $::env(DESIGN)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
