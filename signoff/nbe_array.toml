include = "signoff/nbe_array.limits.toml"
design = "design.json"

[files]
synth = "build/nbe_array/1_synth.v"
odb = "build/nbe_array/11_final.odb"
gds = "build/nbe_array/final.gds"

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[mode]]
name = "func"
sdc = ["constraints/nbe_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbe_array.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"

[[macro]]
name = "nbe_tile"
lef = "build/nbe_tile/views/nbe_tile.lef"
gds = "build/nbe_tile/final.gds"
lib = { slow = "build/nbe_tile/views/nbe_tile_slow.lib", typical = "build/nbe_tile/views/nbe_tile_typical.lib", fast = "build/nbe_tile/views/nbe_tile_fast.lib" }
