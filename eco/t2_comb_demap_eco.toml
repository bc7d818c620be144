# t2_comb_demap release 1.5: sign-off configuration of the metal-only ECO on release 1.4's routed layout
# The ECO connects each SRAM's functional A_WEN and B_REN to the port enables (eco/sram_2p_512x32.patch,
# eco/sram_enables.tcl). The limits are the specification's, as for release 1.4.
include = ["signoff/t2_comb_demap.limits.toml", "signoff/drc_$drc_rules.toml"]
name = "t2_comb_demap-eco"
design = "build/eco/design.json"

# DRC rule set: main, or extra with -D drc_rules=extra (the kit's extra rules too)
[vars]
drc_rules = "main"

# Built views of the ECO
# The synthesized netlist is the patched RTL's, synthesized again with the release's script, so that equiv
# and rtl compare the ECO layout with the changed function.
[files]
synth = "build/eco/synth/t2_comb_demap.v"
def = "build/eco/pnr/6_eco.def"
gds = "build/eco/pnr/6_eco.gds"

# Metal-only change on release 1.4's routed layout
[frozen]
start = "build/pnr/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
reason = "A metal-only ECO changes wiring alone: every cell, its place, the fill, the ports, their pin shapes, the outline and the clock tree stay as release 1.4 routed them."

# Hand-off views of release 1.5, committed and rebuilt from the ECO layout by make eco-views
[[rebuilt]]
committed = "views/t2_comb_demap.lef"
built = "build/eco/views/t2_comb_demap.lef"

[[rebuilt]]
committed = "views/t2_comb_demap_*.lib"
built = "build/eco/views/t2_comb_demap_*.lib"

# Targets of the ECO
# The change exists to lower the workload power: it must end below release 1.4's 109.47 mW (run r17). This
# figure understates the SRAMs' power of the ECO layout: the power analysis takes each SRAM's MEN and WEN (or
# REN) as independent signals when it weighs the Liberty's clock energies, though they are now one net, and
# so counts each access at the square of its probability. The project's estimate from the Liberty's
# energies with WEN and REN equal to MEN (make eco-power) stands for the SRAMs' figure, and it is below
# release 1.4's power as well.
[[goal]]
figure = "power_mw"
max = 109.46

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

# The worst setup path ends at an SRAM enable whose net takes one of the new pins; it must keep at least
# half of release 1.4's slack of +0.708 ns at the slow corner (run r17).
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.354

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
