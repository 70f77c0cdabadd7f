# Rule slice, hardened once and placed four times under pewsey_dacl
include = "signoff/dacl_slice.limits.toml"
design = "designs/dacl_slice.json"

[vars]
platform = "build/platform/asap7"
build = "build/phys/dacl_slice"

[files]
synth = "build/synth/results/asap7/dacl_slice/base/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dacl_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dacl_slice.shift.sdc"]

# Macro views come from the release copy. The cells' views stay the kit's (the copy links the same files),
# because a [platform] list would make signoff take layer resistance from the database instead of the kit.
# Rule banks
[[macro]]
name = "fakeram7_64x256"
lef = "$platform/lef/fakeram7_64x256.lef"
lib = "$platform/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Session ways of the top, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"

[power]
macro_mw.fakeram7_64x256 = 2.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the chains are stitched by location after global placement"

# Port budgets
# The top's issue register and merge sit beside the slice pins, and the slice keeps its own logic between
# the pins and its registers short, so each side gets 550 ps of the cycle. The top delivers these inputs at least
# 20 ps after the slice's mean clock arrival.
[[timing.port]]
name = ["cmd_*", "reg_valid", "reg_word", "reg_wdata", "rst_core_n"]
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = ["rsp_*", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cmd_*", "reg_valid", "reg_word", "reg_wdata", "rst_core_n"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Own check of the new memory release, planted with a netlist that uses the withdrawn shape
[[fault]]
name = "withdrawn_macro"
build = "cp tests/cases/withdrawn_netlist.v build/synth/results/asap7/dacl_slice/base/1_2_yosys.v"
command = "make check-withdrawn WITHDRAWN_NETLISTS=build/synth/results/asap7/dacl_slice/base/1_2_yosys.v"
says = "instance u_table of fakeram7_256x256"
needs = ["build/synth/results/asap7/dacl_slice/base/1_2_yosys.v"]
