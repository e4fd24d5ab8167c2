rtl/common/hop_clock_gate.sv
rtl/common/hop_counter.sv
rtl/common/hop_table_ram.sv
rtl/common/hop_wheel_rf.sv
rtl/common/hop_flit_encode.sv
rtl/common/hop_flit_decode.sv
rtl/common/hop_egress.sv
rtl/port/hop_port_gated_bank.sv
rtl/port/hop_port_ingress.sv
rtl/port/hop_port_lookup.sv
rtl/port/hop_port_wheel.sv
rtl/port/hop_port_regs.sv
rtl/port/hop_port.sv
