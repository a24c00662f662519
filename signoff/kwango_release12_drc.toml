# Release 1.2's DRC with the kit's extra rule sets (make release-drc-extra)
include = "signoff/kwango_release12_common.toml"
patience = 12

[decks]
extra_rules = true
