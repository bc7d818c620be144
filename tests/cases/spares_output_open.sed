# Bad case of make eco-llr-check-spares-case: in a copy of release 1.8's layout netlist, the o21ai of LLR
# field 3 drives nothing, so that one used spare gate is left with its inputs moved and its output open.
s/\.Y(eco_llr_field3_b0)/.Y()/
