# LIBRARIES
# The flow's technology LEF holds the via rules that its DEF names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# LAYOUT
read_def $::env(PICTURE_DEF)

# PICTURE
# Batch mode draws every layer, the grid straps on Metal5 and TopMetal1 too, since
# the display controls work only in the interactive viewer.
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
