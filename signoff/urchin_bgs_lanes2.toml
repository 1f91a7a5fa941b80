include = ["signoff/urchin_bgs.limits.toml"]
design = "designs/urchin_bgs_lanes2.json"
name = "urchin_bgs-lanes2"

# The top's RTL and bench, base revision, built with BGS_LANES 2 (the
# specification, Tile). Only the design and bench checks are run on it, in
# make ci: the layout is built with LANES 1, so no other check has files.

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
