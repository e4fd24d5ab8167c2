rtl/common/hop_clock_gate.sv
rtl/common/hop_sync.sv
rtl/common/hop_reset_sync.sv
rtl/common/hop_counter.sv
rtl/common/hop_table_ram.sv
rtl/common/hop_wheel_rf.sv
rtl/common/hop_ledger_rf.sv
rtl/common/hop_flit_encode.sv
rtl/common/hop_flit_decode.sv
rtl/common/hop_egress.sv
rtl/port/hop_port_gated_bank.sv
rtl/port/hop_port_ingress.sv
rtl/port/hop_port_lookup.sv
rtl/port/hop_port_wheel.sv
rtl/port/hop_port_regs.sv
rtl/port/hop_port.sv
rtl/top/hop_gated_register.sv
rtl/top/hop_crossbar_output.sv
rtl/top/hop_crossbar.sv
rtl/top/hop_inject.sv
rtl/top/hop_eject.sv
rtl/top/hop_ledger.sv
rtl/top/hop_register_mgmt.sv
rtl/top/hop_register_core.sv
rtl/top/hop_top_registers.sv
rtl/top/hop_retimer.sv
