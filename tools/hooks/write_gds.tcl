# stream out with the cells' layouts; the SRAMs have an abstract only
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(GDS_FILES) -allow_empty {fakeram.*} $::env(RESULTS_DIR)/final.gds
