read_db $::env(IFR_SAMPLE_IN)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(IFR_SAMPLE_OUT)
