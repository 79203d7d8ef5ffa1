# a picture of a stage's DEF, drawn by openroad
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 $::env(PICTURE_PNG)
