--timescale 1ns/1ps
+incdir+tb
rtl/pdec_pkg.sv
rtl/cand_buf.sv
rtl/clock_gate.sv
rtl/decoder.sv
rtl/kit_register.sv
rtl/desc_queue.sv
rtl/ingest.sv
rtl/output_unit.sv
rtl/pre_crc_fetch.sv
rtl/pre_node_type.sv
rtl/pre_pe.sv
rtl/pre_penalty.sv
rtl/pre_psum.sv
rtl/predecoder.sv
rtl/rathlin_pdec.sv
rtl/reg_port.sv
rtl/regs.sv
rtl/reset_sync.sv
rtl/sched.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/sram_32x46.sv
rtl/sram_64x256.sv
rtl/sync_cell.sv
rtl/tables.sv
rtl/traceback.sv
sim/AO22x1_ASAP7_75t_R.sv
sim/AO32x1_ASAP7_75t_R.sv
sim/DFFHQNx1_ASAP7_75t_R.sv
sim/ICGx2_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x128.sv
sim/fakeram_32x46.sv
tb/rathlin_pdec_tb.sv
