# Release 1.2's power at the slow corner (1.08 V core, 3.0 V I/O). make signoff runs
# only its power check, with its own output folder.
include = "signoff/kwango_release12.toml"

[power]
corner = "slow_1p08V_125C"
