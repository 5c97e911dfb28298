tb/rtu_tb_pkg.sv
tb/box_tester.sv
tb/l1_model.sv
tb/ray_requester.sv
tb/rtu_tb.sv
