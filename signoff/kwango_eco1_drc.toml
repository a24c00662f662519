# The kit's extra DRC rule sets on the filled GDS of Release 1.1, beside
# its main and density decks. make drc-extra runs only the drc check of this
# configuration, with its own output folder; every other setting is the
# ECO's. The sign-off command runs at most four decks at a time on a die of
# over 1 mm2, each on one core, and gives a deck 180 minutes times the
# patience: 12 here, so that no set is cut by a time-out.
include = "signoff/kwango_eco1_common.toml"
patience = 12

[decks]
extra_rules = true
