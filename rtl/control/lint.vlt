`verilator_config

// Voted copies of tmr_reg are only needed where separate crossings or trees follow.
lint_off -rule UNUSEDSIGNAL -file "*rtl/control/*" -match "*_copy*"

// Registers narrower than the 16-bit SPI word ignore the upper data bits.
lint_off -rule UNUSEDSIGNAL -file "*config_register.sv" -match "*'data'*"

// The top bit of the shift register is never part of a field.
lint_off -rule UNUSEDSIGNAL -file "*spi_slave.sv" -match "*'shift'*"

// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*extender_pkg.sv"

// The sequencer wrapper votes the whole state but uses only the fields behind its single-net outputs.
lint_off -rule UNUSEDSIGNAL -file "*sequencer.sv" -match "*'state'*"

// The RAM style is read by synthesis alone, as an attribute of the memory.
lint_off -rule UNUSEDPARAM -file "*ram_sdp.sv" -match "*'STYLE'*"
