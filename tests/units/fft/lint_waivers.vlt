`verilator_config
// Bit 38 of a twiddle table word is always 0 and is never read back
lint_off -rule UNUSEDSIGNAL -file "*rtl/twiddle.sv" -match "*table_read_data*"
