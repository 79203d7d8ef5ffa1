set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written
# The rtl check of sign-off pairs registers by name, so constant and equal registers must not be
# dropped or joined, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
read_sdc $::env(SYNTH_RULES)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(REPORTS)/synth_results.rpt
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_design_area > $::env(REPORTS)/synth_area.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt

write_netlist $::env(SYNTH_NETLIST)

# reference for the equivalence check, from the same sources as the netlist
write_reference -findings $::env(SYNTH_REFERENCE).findings $::env(SYNTH_REFERENCE)
