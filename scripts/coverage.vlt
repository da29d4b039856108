`verilator_config

coverage_off -file "tb/*"
coverage_off -file "sim/*"

// The encoder serves the codec bench only and is not part of the image.
coverage_off -file "rtl/lane/enc_8b10b.sv"
