rtl/cfe_pkg.sv
rtl/cfe_clock_gate.sv
rtl/cfe_log.sv
rtl/cfe_log_arbiter.sv
rtl/cfe_log_clear.sv
rtl/cfe_log_control.sv
rtl/cfe_log_header.sv
rtl/cfe_log_queue.sv
rtl/cfe_log_slice.sv
rtl/cfe_log_table.sv
rtl/cfe_sram_256x128.sv
rtl/cfe_sram_256x32.sv
rtl/cfe_sram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/cfe_log_shift_tb.sv
