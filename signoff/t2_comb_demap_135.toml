# t2_comb_demap_135 release 1.6: sign-off configuration of the 135 MHz speed grade of release 1.5
# The grade has release 1.5's function (the frozen RTL with the ECO's SRAM enable patch, applied to a copy by
# make GRADE=135 eco-rtl), its die, pins and ports, and its own layout, built by make GRADE=135 in build/g135
# (specification, section "135 MHz speed grade"). The limits are the specification's for this grade.
include = ["signoff/t2_comb_demap_135.limits.toml", "signoff/drc_$drc_rules.toml"]
name = "t2_comb_demap_135"
design = "build/g135/design.json"

# DRC rule set: main, or extra with -D drc_rules=extra (the kit's extra rules too)
[vars]
drc_rules = "main"

# Built views of the grade
# The synthesized netlist is the patched RTL's, synthesized for the grade's clock, so that equiv and rtl
# compare the grade's layout with release 1.5's function.
[files]
synth = "build/g135/synth/t2_comb_demap.v"
def = "build/g135/pnr/6_final.def"
gds = "build/g135/pnr/6_final.gds"

# Hand-off views of the grade, committed and rebuilt from its layout by make GRADE=135 views
[[rebuilt]]
committed = "views/grade-135/t2_comb_demap.lef"
built = "build/g135/views/t2_comb_demap.lef"

[[rebuilt]]
committed = "views/grade-135/t2_comb_demap_*.lib"
built = "build/g135/views/t2_comb_demap_*.lib"

# Targets of the grade
# A drop-in keeps release 1.5's latencies to the cycle: 11 cycles to the combined cells, 14 to the LLRs and
# 15 to a block's last LLRs, the same for every beat (the spreads are limits of the specification).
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

# Power on the workload at 135 MHz: at most 126 mW by the project's estimate, which is this figure with the
# SRAM correction of make GRADE=135 grade-power (specification, section "135 MHz speed grade"). This figure
# understates the SRAMs: the power analysis takes each SRAM's MEN and WEN (or REN) as independent signals when
# it weighs the Liberty's clock energies, though they are one net in release 1.5's function, so it stays
# below the estimate and under the same bound.
[[goal]]
figure = "power_mw"
max = 126

# Workload of the power analysis
# The bench runs the core clock at its +period_ns, 8.333 ns unless told; the grade's power is taken at its own
# clock. The register ring's clock comes from the vectors, one period every six core cycles in the workload,
# which at 7.407 ns would run the ring at 44.4 ns, faster than its 50 ns. The vector set workload_135 is the
# same workload with a ring period of seven core cycles (51.9 ns).
[power]
workload = "+test=workload_135 +period_ns=7.407"

# Pair buffer memories
# The simulation model is the kit's memory core behind a wrapper of the testbench's, which can flip bits of a
# stored word, so that the bench tests the stored seq check without reaching inside the design.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_macro_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Modes
# The functional constraints of the grade set the core clock at 7.407 ns and read the 120 MHz grade's
# constraints for everything else; scan shift is the same at 25 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_135.sdc"]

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
