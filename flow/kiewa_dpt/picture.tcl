# ==========================================================================
# picture.tcl  Placement, grid and congestion pictures of the top
# ==========================================================================

# Run by openroad with PICTURE_DEF and PICTURE_DIR set
source flow/kiewa_dpt/setup.tcl
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_cell.lef
read_lef $lane_lef
read_def $::env(PICTURE_DEF)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir

save_image -resolution 2.0 $picture_dir/placement.png

save_image -resolution 2.0 \
    -display_option {Nets/Signal false} \
    -display_option {Instances/StdCells/* false} \
    $picture_dir/grid.png

# Congestion after a global route with the flow's own settings
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
routing_adjustments
global_route -allow_congestion -congestion_iterations 50
save_image -resolution 2.0 \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $picture_dir/congestion.png
