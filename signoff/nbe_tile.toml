include = "signoff/nbe_tile.limits.toml"
design = "designs/nbe_tile.json"

[files]
synth = "build/nbe_tile/1_synth.v"
odb = "build/nbe_tile/11_final.odb"
gds = "build/nbe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"

# PORTS
# The tile's own budgets: the spine's launch and stall registers take 450 ps of the input paths, and the adder tree and drain take 500 ps of the output paths.
[[timing.port]]
name = ["rst_n", "stall", "bc_*", "sf_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pf_*", "sf_valid", "sf_data*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# The chains are idle in the functional mode; their ports keep the budgets of the broadcast and the pair force.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
