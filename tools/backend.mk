# Simulator command line for the scan flush

SIM_TOOL := poppy

# Gate-level run with the kit's cell models; specify blocks are left out, so the cells switch without delay
SCAN_SIM_RUN = $(SIM_TOOL) sim -nospecify --top scan_flush_tb -D SCAN_TOP=$(TOP)
