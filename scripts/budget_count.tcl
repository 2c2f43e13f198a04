# each bank port's hold figure on a final layout, counted as the top's budget stage counts it, with no repair
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB_FILE)
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(L2F_SDC)
set_propagated_clock [all_clocks]
set ::env(BANK_BUDGET_COUNT_ONLY) 1
source [file join [file dirname [info script]] .. flow l2f_top bank_budgets.tcl]
