# Constraints of one mode, written out resolved

# The mode files measure the mean clock arrival on this layout to place the
# port budgets, so they are read with both sign-off corners and the
# parasitics, and write_sdc records the register it picked as the reference.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(VIEWS_DB)
read_spef -corner ss $::env(VIEWS_SPEF)
read_spef -corner ff $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUT)/$::env(VIEWS_DESIGN)_$::env(VIEWS_MODE).sdc
