# Release 1.1: the sign-off run of the ECO of the read-and-clear page on
# the routed database of Release 1.0, judged against the same limits
include = "signoff/kwango_eco1_common.toml"
patience = 4

# The kit's extra rule sets run single-threaded on the flat die, and three
# of the six had not ended after two hours on Release 1.0's layout, which
# the ECO keeps. Above 10,000 cells a release leaves them out, and so does
# this run; kwango_eco1_drc.toml runs them on their own.
[decks]
extra_rules = false

