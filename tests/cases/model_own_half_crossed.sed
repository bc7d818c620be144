# Bad input for make model-broken: model B with the completing beat's own half taken for the other
# sub-stream, so that the combiner reads an index-1 half from the capture flops that the SRAM read did
# not bring. The model must find a completion that uses a half not written for it.
s/if i = 1 & own\[x\] then/if i = 1 \& own[1 - x] then/
