# t2_comb_demap_pb1024 release 1.7: sign-off configuration of the 1024-pair derivative
# The derivative has release 1.5's function with a pair buffer of 1024 pairs in five 1024x32 SRAMs: the frozen
# RTL with the derivative's patch and SRAM wrapper, applied to a copy by make GRADE=pb1024 pb1024-rtl. It has
# its own outline and layout, built by make GRADE=pb1024 in build/pb1024 (specification, section "1024-pair
# derivative"). The limits are the specification's for the derivative.
include = ["signoff/t2_comb_demap_pb1024.limits.toml", "signoff/drc_$drc_rules.toml"]
name = "t2_comb_demap_pb1024"
design = "pb1024/design.json"

# DRC rule set: main, or extra with -D drc_rules=extra (the kit's extra rules too)
[vars]
drc_rules = "main"

# Built views of the derivative
[files]
synth = "build/pb1024/synth/t2_comb_demap_pb1024.v"
def = "build/pb1024/pnr/6_final.def"
gds = "build/pb1024/pnr/6_final.gds"

# Hand-off views of the derivative, committed and rebuilt from its layout by make GRADE=pb1024 views
[[rebuilt]]
committed = "views/pb1024/t2_comb_demap_pb1024.lef"
built = "build/pb1024/views/t2_comb_demap_pb1024.lef"

[[rebuilt]]
committed = "views/pb1024/t2_comb_demap_pb1024_*.lib"
built = "build/pb1024/views/t2_comb_demap_pb1024_*.lib"

# Targets of the derivative
# One frame timing design serves both receivers, so the derivative keeps release 1.5's latencies to the
# cycle: 11 cycles to the combined cells, 14 to the LLRs and 15 to a block's last LLRs, the same for every
# beat (the spreads are limits of the specification).
[[goal]]
figure = "bench_comb_latency_max"
min = 11
max = 11

[[goal]]
figure = "bench_demap_latency_max"
min = 14
max = 14

[[goal]]
figure = "bench_demap_last_latency"
min = 15
max = 15

# Pair buffer memories
# The simulation model is the kit's memory core behind a wrapper of the testbench's, which can flip bits of a
# stored word, so that the bench tests the stored seq check without reaching inside the design.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_macro_model_1024.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during placement, so the synthesized netlist has no scan."

# Update request, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["ring_chain.req"]
reason = "The ring's update request is a level that reaches clk through a two-flop synchronizer."

# Configuration, ring_clk to clk
[[crossing]]
scheme = "qualified"
from = ["ring_chain.chain*"]
reason = "The core loads the chain only in the cycle after the synchronized request rises, and the chain holds while ring_upd is high."

# Status, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_regs.status_flags*", "cfg_regs.configured"]
reason = "Each status flag, which changes only at a load, and the configured bit is a level with a two-flop synchronizer of its own in the ring_clk domain."

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan shift test_mode passes each reset straight to the flops, so the tester controls every reset pin."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Each reset asserts asynchronously and is released through a two-flop synchronizer on its own clock."
