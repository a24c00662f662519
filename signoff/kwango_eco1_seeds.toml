# The read_clear run of Release 1.1's testbench at more seeds and at a 10 ns
# core clock, as a second bench beside the design's own. The sign-off
# command runs an extra bench in its coverage and mutant checks, not in its
# bench check, and its coverage check fails unless every run of each bench
# passes. make eco-read-clear-seeds runs only that check of this
# configuration, with its own output folder; every other setting is the
# ECO's.
include = "signoff/kwango_eco1.toml"

[[extra_bench]]
top = "kwango_tb"
files = ["build/eco1/src/model/kwango_ref_pkg.sv", "build/eco1/src/tb/kwango_tb_pkg.sv", "build/eco1/src/tb/cell_bus_sender.sv",
         "build/eco1/src/tb/packet_bus_receiver.sv", "build/eco1/src/tb/spi_master.sv", "build/eco1/src/tb/kwango_tb.sv"]
plusargs = ["+test=read_clear +seed=2", "+test=read_clear +seed=3", "+test=read_clear +seed=4",
            "+test=read_clear +period_ns=10"]
