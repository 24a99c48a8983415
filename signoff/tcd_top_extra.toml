# The top's layout against the kit's main and extra rule decks, on their own:
# signoff run signoff/tcd_top_extra.toml --only drc (make signoff-top-extra-drc).
# Its folder is build/signoff/tcd_top_extra, apart from the whole run's.
include = "signoff/tcd_top.common.toml"
name = "tcd_top_extra"

[decks]
extra_rules = true
