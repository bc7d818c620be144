# t2_comb_demap: the kit's main DRC rules
# The kit's extra DRC rules run on one core and take over an hour on this die; a release of a block of
# this size leaves them out too. Run them with -D drc_rules=extra.
[decks]
extra_rules = false
