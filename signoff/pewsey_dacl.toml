# Top level of Pewsey-DACL, with the four slices as one hardened block
include = "signoff/pewsey_dacl.limits.toml"
design = "design.json"

[vars]
platform = "build/platform/asap7"
build = "build/phys/pewsey_dacl"
slice = "build/phys/dacl_slice"
# The routed slice's abstract and views. CI's early run, which has only the placed slice, passes
# -D slice_views=build/phys/dacl_slice/dacl_slice for the placed ones.
slice_views = "build/phys/dacl_slice/6_final"

[files]
synth = "build/synth/results/asap7/pewsey_dacl/base/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pewsey_dacl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pewsey_dacl.shift.sdc"]

# Macro views come from the release copy. The cells' views stay the kit's (the copy links the same files),
# because a [platform] list would make signoff take layer resistance from the database instead of the kit.
# Session ways, two to a macro at five lanes, with the kit's model
[[macro]]
name = "fakeram_256x128"
lef = "$platform/lef/fakeram_256x128.lef"
lib = "$platform/lib/NLDM/fakeram_256x128.lib"

# Rule banks inside the slice
[[macro]]
name = "fakeram7_64x256"
lef = "$platform/lef/fakeram7_64x256.lef"
lib = "$platform/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "dacl_slice"
lef = "${slice_views}.lef"
gds = "$slice/6_final.gds"
lib = { slow = "${slice_views}_slow.lib", typical = "${slice_views}_typ.lib", fast = "${slice_views}_fast.lib" }

[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram7_64x256 = 2.5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the chains are stitched by location after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift test_mode takes the reset pins past their synchronizers, and the pins are held steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_regs.acknowledge_level", "u_regs.busy_level"]
reason = "register-port handshake levels, each through a dacl_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_address", "u_cfg_port.request_data", "u_regs.read_data"]
reason = "held still while the request or acknowledge level is up, and captured only once the synchronized level allows it"
