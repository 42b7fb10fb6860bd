# ==========================================================================
# image.tcl  Picture of a placed DEF
# ==========================================================================

# Run by openroad with IMAGE_DEF and IMAGE_PNG set, and extra LEF files in
# IMAGE_LEFS
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(IMAGE_LEFS)]} {
    foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)


save_image -resolution 1.0 $::env(IMAGE_PNG)
