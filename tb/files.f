+define+FUNCTIONAL
tb/corr_tb_pkg.sv
tb/corr_top_tb.sv
