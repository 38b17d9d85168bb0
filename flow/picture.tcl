set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal routing, without the supply grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(PICTURE_FILE)

# macros, channels and cell rows alone, without any routing
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/names false} \
  [file rootname $::env(PICTURE_FILE)]_floorplan.png
