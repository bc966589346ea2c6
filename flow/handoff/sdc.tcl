source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(DESIGN_DB)
read_timing SS $::env(MACROS)
foreach library $::env(BLOCK_LIBERTY) {
  read_liberty $library
}
read_spef $::env(SPEF)

# The ports are referred to the register nearest the mean clock arrival, which the constraints pick
# from the extracted tree at SS as sign-off does. The written file names that register.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC)
