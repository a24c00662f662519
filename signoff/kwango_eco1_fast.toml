# Release 1.1's power at the fast corner (1.32 V core, 3.6 V I/O), for the
# supply design. make signoff runs only its power check, with its own output
# folder; every other setting is the ECO's.
include = "signoff/kwango_eco1.toml"

[power]
corner = "fast_1p32V_m40C"
