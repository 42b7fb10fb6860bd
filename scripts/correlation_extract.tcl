# ==========================================================================
# correlation_extract.tcl  Routed lane extraction as release 2.2's flow did
# ==========================================================================

# Every stage of the flow reads the platform's RC settings, which set the
# database's cut resistances as well, so the routed database carries them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(CORR_ODB)
foreach layer {Via1 Via4 TopVia1} {
    puts "correlation: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CORR_SPEF)
