# t2_comb_demap: sign-off configuration of the implementation
include = ["signoff/t2_comb_demap.limits.toml", "signoff/drc_$drc_rules.toml"]
design = "design.json"

# DRC rule set: main, or extra with -D drc_rules=extra (the kit's extra rules too)
[vars]
drc_rules = "main"

# Built views
[files]
synth = "build/synth/t2_comb_demap.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Hand-off views, committed and rebuilt by make views (flow/views.tcl)
[[rebuilt]]
committed = "views/t2_comb_demap.lef"
built = "build/views/t2_comb_demap.lef"

[[rebuilt]]
committed = "views/t2_comb_demap_*.lib"
built = "build/views/t2_comb_demap_*.lib"

# Latencies: the interface specification's, the same in every configuration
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
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_macro_model.sv",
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
