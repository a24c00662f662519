# Release 1.2's power at the fast corner (1.32 V core, 3.6 V I/O). make signoff runs
# only its power check, with its own output folder.
include = "signoff/kwango_release12.toml"

[power]
corner = "fast_1p32V_m40C"
