[tasks]
check
fault

[options]
check: mode prove
check: depth 2
fault: mode bmc
fault: depth 3

[engines]
smtbmc yices

[script]
check: read_slang gated_register_enable.sv core_regs.sv counter_step.sv --top counter_step
fault: read_slang -DANY_START gated_register_enable.sv core_regs.sv counter_step.sv --top counter_step
prep -top counter_step
# the bad input: the carry into bits 24 and up of one counter held at 0
fault: connect -unset u_regs.port_counters[3].counter[7].groups_below[6]
fault: connect -set u_regs.port_counters[3].counter[7].groups_below[6] 1'b0

[files]
gated_register_enable.sv
../../rtl/core_regs.sv
counter_step.sv
