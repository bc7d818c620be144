# Tool names and stage command lines

# Tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
SIGNOFF_TOOL := signoff
THREADS := 8

# Threads of the synthesis and layout stages, pinned for each build variant in the Makefile (section Build
# variant), so that make repeats a layout exactly; THREADS sets those of the sign-off command and the checks
FLOW_THREADS ?= 8

# Versions that stage stamps record, with the thread count of the synthesis and layout stages, so that a
# change of FLOW_THREADS redoes the stages that it can change
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version) threads=$(FLOW_THREADS)
PNR_VERSION = $(shell $(PNR_TOOL) --version) threads=$(FLOW_THREADS)

# Synthesis: file list and output folder as arguments
SYNTH_RUN = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Synthesis of one unit: unit, file list and output folder as arguments, at four threads
UNIT_SYNTH_RUN = $(SYNTH_TOOL) tools/synth_unit.tcl

# Place and route: one stage script a session, at a fixed thread count so that runs repeat
PNR_RUN = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_init -exit

# A constraint that matches nothing or does nothing fails the stage
PNR_LOG_FAULTS = STA-0138|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471

# Pictures, drawn without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit

# Four-state simulation of the testbench; X on any compared output bit fails the run
FOUR_STATE_RUN = poppy sim -f tb/files.f --timescale 1ns/1ps --top t2_comb_demap_tb

# Measurements run by hand on a layout, one thread each (make cts-trial, make clock-power, make
# clock-tree-cells; the inputs are environment variables that each script's head names)
CTS_TRIAL_RUN = $(PNR_TOOL) -threads 1 -no_init -exit scripts/cts_trial.tcl
CLOCK_POWER_RUN = $(PICTURE_TOOL) -no_splash -no_init -threads 1 -exit scripts/clock_power.tcl
CLOCK_TREE_CELLS_RUN = $(PNR_TOOL) -threads 1 -no_init -exit scripts/clock_tree_cells.tcl
