`verilator_config

coverage_off -file "tb/*"
coverage_off -file "sim/*"
