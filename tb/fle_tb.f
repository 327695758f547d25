tb/fle_tb_pkg.sv
tb/fle_ref_model.sv
tb/fle_lookup_driver.sv
tb/fle_result_monitor.sv
tb/fle_axi_memory.sv
tb/fle_ring_driver.sv
tb/fle_tb.sv
