# Bad input for make equiv-case: the synthesized netlist with one gate of the combiner broken. The XNOR
# that forms cmb_datapath.sum_i[12] reads its A input on both pins, so the bit is always 1. The reference
# job must end NOT-EQUIVALENT (exit 1) on this copy.
/^  sg13g2_xnor2_1 _058334_ (/,/);/ s/\.B(_001645_)/.B(_001648_)/
