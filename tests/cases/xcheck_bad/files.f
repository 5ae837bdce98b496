flb_top.sv
