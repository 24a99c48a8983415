# Sign-off of the top level: every check of signoff/tcd_top.common.toml.
# The kit's extra rule decks are left out of this run, as a release run leaves
# them out above 10,000 cells: on this die two of them (the 181-rule deck and
# the latch-up deck) had not ended after more than three hours on one thread
# each. signoff/tcd_top_extra.toml runs them (make signoff-top-extra-drc).
include = "signoff/tcd_top.common.toml"
name = "tcd_top"

[decks]
extra_rules = false
