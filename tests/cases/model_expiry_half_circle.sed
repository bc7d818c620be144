# Bad input for make model-broken: model A with the range expiry that the design review, section Third
# review, case 3-2, replaced. A range expires once the other sub-stream is less than half the seq circle
# past its end, instead of at most WINDOW numbers past it. The model must find a completion that reads a
# word not written since the restart (the specification, section Model check of the ordering rules).
s/if Dist(mt\[y\]\.f, Wrap(mt\[x\]\.hi\[e\] + 1)) >= WINDOW then/if Dist(mt[y].f, Wrap(mt[x].hi[e] + 1)) >= HALF_CIRCLE then/
