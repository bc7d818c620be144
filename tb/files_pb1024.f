// Testbench file list of the 1024-pair derivative
+define+FUNCTIONAL
+define+PAIR_DEPTH_1024
-f build/pb1024/files.f
tb/sram_fault_pkg.sv
tb/sram_macro_model_1024.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/t2_comb_demap_tb.sv
