# Release 1.1's power at the slow corner (1.08 V core, 3.0 V I/O, 125 C),
# for the leakage of a hot die. make signoff runs only its power check, with
# its own output folder; every other setting is the ECO's.
include = "signoff/kwango_eco1.toml"

[power]
corner = "slow_1p08V_125C"
