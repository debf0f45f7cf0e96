include = "signoff/nbe_array.limits.toml"
design = "design.json"
# The top holds twelve routed tiles, about a million cells, so every tool gets three times its usual time.
patience = 3
# cfg_clk is clk divided by two outside the block and rises with it, as the SDC times them.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/nbe_array/1_synth.v"
odb = "build/nbe_array/11_final.odb"
gds = "build/nbe_array/final.gds"

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The chains are idle in the functional mode; their ports on the south edge stand a tile row from the chain ends.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.30]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fo_data[106]", "fo_data[107]", "fo_data[108]", "fo_data[109]", "fo_data[110]", "fo_data[111]", "fo_data[112]", "fo_data[113]", "fo_data[114]", "fo_data[115]", "fo_data[116]", "fo_data[117]", "fo_data[118]", "fo_data[119]", "fo_data[120]", "fo_data[121]", "fo_data[122]", "fo_data[123]", "fo_data[124]", "fo_data[125]", "fo_data[126]"]
reason = "bits 126:106 of a force record are zero by the interface"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block answers only OKAY or SLVERR, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["id_data[13]", "id_data[14]", "id_data[15]"]
reason = "bits 15:13 of an ID word are zero by the interface and not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_config_core_reset.first_stage", "u_config_core_reset.second_stage", "u_config_reset.first_stage", "u_config_reset.second_stage"]
modes = ["func"]
reason = "the configuration reset is asynchronous at the pin and synchronized to clk and to cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "test_mode"]
modes = ["shift"]
reason = "in the shift mode test_mode bypasses the reset synchronizers and both resets are held inactive; the chains are checked by the scan shift simulation"
