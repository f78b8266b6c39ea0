rtl/rdfe_reset_sync.sv
rtl/rdfe_clock_gate.sv
rtl/rdfe_sram_256x32.sv
rtl/rdfe_tx_pipe.sv
rtl/rdfe_axi_regs.sv
rtl/rdfe_sample_writer.sv
rtl/rdfe_sample_reader.sv
rtl/rdfe_finger_engine.sv
rtl/rdfe_weight_estimator.sv
rtl/rdfe_combiner.sv
rtl/rdfe_dfe.sv
rtl/rdfe_demapper.sv
rtl/rdfe_lock_detector.sv
rtl/rdfe.sv
