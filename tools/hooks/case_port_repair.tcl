# scan_en and test_mode are held by case analysis, yet need their buffer trees
repair_design -case_ports
