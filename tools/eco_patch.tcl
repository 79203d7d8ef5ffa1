set_thread_count 1

# the spare cells only
foreach lib $::env(ECO_PATCH_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(ECO_PATCH_CELLS)

read_rtl -top eco_patch {*}$::env(ECO_PATCH_FILES)
synthesize
report_cell_usage
write_netlist $::env(ECO_PATCH_NETLIST)
