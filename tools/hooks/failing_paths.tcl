# failing endpoints by register, with the share of logic, wire and skew
report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/placed_failing.tsv
