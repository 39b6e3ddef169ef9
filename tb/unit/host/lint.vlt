`verilator_config
lint_off -file "*/DP16KD.v"
