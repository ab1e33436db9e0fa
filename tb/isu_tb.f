+incdir+tb
tb/isu_model.sv
tb/isu_tb_pkg.sv
tb/isu_tb.sv
