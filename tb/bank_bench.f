rtl/gmf_pkg.sv
rtl/foremast_gmf.sv
rtl/gmf_array_egress.sv
rtl/gmf_bank.sv
rtl/gmf_bank_queue.sv
rtl/gmf_clock_gate.sv
rtl/gmf_dispatch_ingress.sv
rtl/gmf_ecc_decode.sv
rtl/gmf_ecc_encode.sv
rtl/gmf_gather.sv
rtl/gmf_meta_loader.sv
rtl/gmf_reg_file.sv
rtl/gmf_reg_frontend.sv
rtl/gmf_request_station.sv
rtl/gmf_reset.sv
rtl/gmf_reset_sync.sv
rtl/gmf_response_lane.sv
rtl/gmf_scheduler.sv
rtl/gmf_sram_256x128.sv
rtl/gmf_sram_256x32.sv
rtl/gmf_sram_256x64.sv
rtl/gmf_sync.sv
rtl/gmf_tile_buffer.sv
rtl/gmf_tile_mapper.sv
rtl/gmf_write_station.sv
rtl/gmf_wsd_sequencer.sv
sim/models/gmf_sram_upset.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeram7_256x32.v
sim/models/fakeram_256x128.v
sim/models/fakeram_256x64.v
tb/gmf_ref_model.sv
tb/gmf_bank_tb.sv
