set_false_path -from [get_ports req_data_missing]
