# Bad input for make grade-lef-check-case: the block's LEF abstract with the pin cin_chan[0] moved 10 um
# north along the west edge, between cin_chan[2] and cin_chan[3]. The comparison of the grade's abstract
# with release 1.5's must report the pin's rectangle as changed.
/^  PIN cin_chan\[0\]$/,/^  END cin_chan\[0\]$/s/RECT  0 22\.16 0\.72 22\.36 ;/RECT  0 32.16 0.72 32.36 ;/
