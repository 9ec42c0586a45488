tb/smem_ref_model.sv
tb/smem_stimulus.sv
tb/smem_tb.sv
