tb/cells/ICGx2_ASAP7_75t_L.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram7_64x256.sv
tb/scan/l2c_scan_shift.sv
tb/scan/l2c_bank_scan_tb.sv
