# t2_comb_demap release 1.8: sign-off configuration of the metal-only ECO with spare cells on release 1.5's
# routed layout
# Every LLR within [-31, 31]: an LLR of -32 is given as -31 at the inputs of the llr_data output registers
# (eco/dm_llr_symmetric.patch), by six spare gates of one cluster for each LLR field (eco/llr_clamp.tcl). The
# limits are the specification's, as for releases 1.4 and 1.5.
include = ["signoff/t2_comb_demap.limits.toml", "signoff/drc_$drc_rules.toml"]
name = "t2_comb_demap-eco-llr"
design = "build/eco_llr/design.json"

# DRC rule set: main, or extra with -D drc_rules=extra (the kit's extra rules too)
[vars]
drc_rules = "main"

# Built views of the ECO
# The synthesized netlist is the patched RTL's, synthesized again with the release's script, so that equiv
# and rtl compare the layout with the changed function.
[files]
synth = "build/eco_llr/synth/t2_comb_demap.v"
def = "build/eco_llr/pnr/6_eco_llr.def"
gds = "build/eco_llr/pnr/6_eco_llr.gds"

# Metal-only change on release 1.5's routed layout
[frozen]
start = "build/eco/pnr/6_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
reason = "A metal-only ECO changes wiring alone: every cell, spare cells included, its place, the fill, the ports, their pin shapes, the outline and the clock tree stay as release 1.5 routed them."

# Hand-off views of release 1.8, committed and rebuilt from the layout by make eco-llr-views
[[rebuilt]]
committed = "views/release-1.8/t2_comb_demap.lef"
built = "build/eco_llr/views/t2_comb_demap.lef"

[[rebuilt]]
committed = "views/release-1.8/t2_comb_demap_*.lib"
built = "build/eco_llr/views/t2_comb_demap_*.lib"

# Targets of the ECO
# A metal-only change keeps every cell: none added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change keeps release 1.5's latencies to the cycle: 11 cycles to the combined cells, 14 to the LLRs and
# 15 to a block's last LLRs (the spreads are limits of the specification).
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

# Power on the workload: release 1.5's workload with the expected LLRs of the symmetric clamp (vector set
# eco_llr_workload, the same stimulus)
[power]
workload = "+test=eco_llr_workload"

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

# Configuration and flag clear mask, ring_clk to clk
[[crossing]]
scheme = "qualified"
from = ["ring_chain.chain*"]
reason = "The core loads the chain only in the cycle after the synchronized request rises, and the chain holds while ring_upd is high."

# Status, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_regs.flags*", "cfg_regs.configured"]
reason = "Each sticky flag and the configured bit is a level with a two-flop synchronizer of its own in the ring_clk domain."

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
