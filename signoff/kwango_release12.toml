# Release 1.2, the whole run. The kit's extra rule sets run single-threaded
# on the flat die and take hours, so this run leaves them out, and
# signoff/kwango_release12_drc.toml runs them on their own.
include = "signoff/kwango_release12_common.toml"
patience = 4

[decks]
extra_rules = false
