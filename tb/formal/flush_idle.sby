[tasks]
check
fault

[options]
mode bmc
depth 60

[engines]
smtbmc yices

[script]
check: read_slang sync_2ff.sv clock_gate.sv gated_register_enable.sv core_reader.sv flush_idle.sv --top flush_idle
fault: read_slang -DEITHER_CLASS sync_2ff.sv clock_gate.sv gated_register_enable.sv core_reader.sv flush_idle.sv --top flush_idle
prep -top flush_idle

[files]
gated_register_enable.sv
../../rtl/sync_2ff.sv
../../rtl/clock_gate.sv
../../rtl/core_reader.sv
flush_idle.sv
