# PNG of a saved jannu_mbist stage, from its DEF, with the macros' abstracts

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(CHAN_VIEWS)/jannu_chan.lef
read_def $::env(PICTURE_DEF)

# The grid and its pins cover the whole die and hide the cells, so this session drops their
# shapes before drawing; nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -resolution 0.1 $::env(PICTURE_PNG)
