# extraction of the routed layout, from its DEF
# The router's own extraction gave up to 4% more wire capacitance than the sign-off's, which moved
# the shift mode's worst setup slack by 20 ps (run r8), so this step runs in the open tool.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $results/6_final.def

# The technology LEF gives the cut layers no resistance, so they get the platform's via values
# (ohms a cut), the ones that its timing estimates use.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
