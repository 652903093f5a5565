`verilator_config

// recorder_pkg holds the constants of every unit, so most of them are unused in this one
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/recorder_pkg.sv"

// Space is checked before every FIFO write, so write_ready is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/log/*.sv" -match "*write_ready*"

// The writer counts the words of its burst buffer itself, from registered pushes and pops
lint_off -rule PINCONNECTEMPTY -file "*rtl/log/log_writer.sv" -match "*count*"
