source flow/common/signoff_extraction.tcl

# the hand-off parasitics are sign-off's extraction of the final layout
signoff_extraction $::env(RESULTS_DIR)/final.def $::env(RESULTS_DIR)/extracted.spef $::env(REPORTS_DIR)/extract_openroad.log
