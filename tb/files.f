tb/lst_ref_pkg.sv
tb/lst_mesh_model.sv
tb/lst_cxl_model.sv
tb/lst_tb.sv
