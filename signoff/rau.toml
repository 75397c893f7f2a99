# ----------------------------------------------------------------------------
# rau.toml
# Sign-off configuration of the RAU block
# ----------------------------------------------------------------------------

include = "signoff/rau.limits.toml"
design  = "design.json"

[files]
synth = "build/rau/synth.v"
odb   = "build/rau/final.odb"
gds   = "build/rau/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rau_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 208.6
max    = 208.7

[[goal]]
figure = "die_height_um"
min    = 272.1
max    = 272.2
