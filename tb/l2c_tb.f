tb/l2c_tb_model.sv
tb/l2c_tb_control.sv
tb/l2c_tb_core.sv
tb/l2c_tb_axi_memory.sv
tb/l2c_tb_apb_master.sv
tb/l2c_tb.sv
