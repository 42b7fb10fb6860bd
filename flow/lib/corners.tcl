# ==========================================================================
# corners.tcl  Saved stage with its slow and fast timing corners
# ==========================================================================

# Clock tree and routing repair setup at the slow corner and hold at both.
# Each corner takes its own cell and macro views, and the constraints are
# read once for the two.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $stage_input

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
