# Makes the mesh stops of a copy of tb/lst_mesh_model.sv look only at the head of their list, so a
# held core stops the whole stop: port_stall's figure under a stall must fall under 90%.
s/position < (hold_back_new ? 1024 : 1)/position < 1/
