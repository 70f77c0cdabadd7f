# Top-level settings that the release 1.2 top and its register port ECO share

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

# The rule banks are inside the hardened slices, whose power is their own sign-off run's. The supplies come in
# through the plan's bumps, 16 um pads at a 50 um pitch for each rail on M9: VDD pads centred on every fourth VDD
# strap (x = 10.36 um and every 50 um on), VSS pads on every fourth VSS strap 21.8 um east of them, in five rows
# from y = 25 um, each fed at three points on its strap under the pad.
[power]
macro_mw.fakeram_256x128 = 2.2
sources.VDD = [["M9", 10.36, 18], ["M9", 10.36, 25], ["M9", 10.36, 32], ["M9", 10.36, 68], ["M9", 10.36, 75],
    ["M9", 10.36, 82], ["M9", 10.36, 118], ["M9", 10.36, 125], ["M9", 10.36, 132], ["M9", 10.36, 168],
    ["M9", 10.36, 175], ["M9", 10.36, 182], ["M9", 10.36, 218], ["M9", 10.36, 225], ["M9", 10.36, 232],
    ["M9", 60.36, 18], ["M9", 60.36, 25], ["M9", 60.36, 32], ["M9", 60.36, 68], ["M9", 60.36, 75], ["M9", 60.36, 82],
    ["M9", 60.36, 118], ["M9", 60.36, 125], ["M9", 60.36, 132], ["M9", 60.36, 168], ["M9", 60.36, 175],
    ["M9", 60.36, 182], ["M9", 60.36, 218], ["M9", 60.36, 225], ["M9", 60.36, 232], ["M9", 110.36, 18],
    ["M9", 110.36, 25], ["M9", 110.36, 32], ["M9", 110.36, 68], ["M9", 110.36, 75], ["M9", 110.36, 82],
    ["M9", 110.36, 118], ["M9", 110.36, 125], ["M9", 110.36, 132], ["M9", 110.36, 168], ["M9", 110.36, 175],
    ["M9", 110.36, 182], ["M9", 110.36, 218], ["M9", 110.36, 225], ["M9", 110.36, 232], ["M9", 160.36, 18],
    ["M9", 160.36, 25], ["M9", 160.36, 32], ["M9", 160.36, 68], ["M9", 160.36, 75], ["M9", 160.36, 82],
    ["M9", 160.36, 118], ["M9", 160.36, 125], ["M9", 160.36, 132], ["M9", 160.36, 168], ["M9", 160.36, 175],
    ["M9", 160.36, 182], ["M9", 160.36, 218], ["M9", 160.36, 225], ["M9", 160.36, 232], ["M9", 210.36, 18],
    ["M9", 210.36, 25], ["M9", 210.36, 32], ["M9", 210.36, 68], ["M9", 210.36, 75], ["M9", 210.36, 82],
    ["M9", 210.36, 118], ["M9", 210.36, 125], ["M9", 210.36, 132], ["M9", 210.36, 168], ["M9", 210.36, 175],
    ["M9", 210.36, 182], ["M9", 210.36, 218], ["M9", 210.36, 225], ["M9", 210.36, 232], ["M9", 260.36, 18],
    ["M9", 260.36, 25], ["M9", 260.36, 32], ["M9", 260.36, 68], ["M9", 260.36, 75], ["M9", 260.36, 82],
    ["M9", 260.36, 118], ["M9", 260.36, 125], ["M9", 260.36, 132], ["M9", 260.36, 168], ["M9", 260.36, 175],
    ["M9", 260.36, 182], ["M9", 260.36, 218], ["M9", 260.36, 225], ["M9", 260.36, 232], ["M9", 310.36, 18],
    ["M9", 310.36, 25], ["M9", 310.36, 32], ["M9", 310.36, 68], ["M9", 310.36, 75], ["M9", 310.36, 82],
    ["M9", 310.36, 118], ["M9", 310.36, 125], ["M9", 310.36, 132], ["M9", 310.36, 168], ["M9", 310.36, 175],
    ["M9", 310.36, 182], ["M9", 310.36, 218], ["M9", 310.36, 225], ["M9", 310.36, 232], ["M9", 360.36, 18],
    ["M9", 360.36, 25], ["M9", 360.36, 32], ["M9", 360.36, 68], ["M9", 360.36, 75], ["M9", 360.36, 82],
    ["M9", 360.36, 118], ["M9", 360.36, 125], ["M9", 360.36, 132], ["M9", 360.36, 168], ["M9", 360.36, 175],
    ["M9", 360.36, 182], ["M9", 360.36, 218], ["M9", 360.36, 225], ["M9", 360.36, 232], ["M9", 410.36, 18],
    ["M9", 410.36, 25], ["M9", 410.36, 32], ["M9", 410.36, 68], ["M9", 410.36, 75], ["M9", 410.36, 82],
    ["M9", 410.36, 118], ["M9", 410.36, 125], ["M9", 410.36, 132], ["M9", 410.36, 168], ["M9", 410.36, 175],
    ["M9", 410.36, 182], ["M9", 410.36, 218], ["M9", 410.36, 225], ["M9", 410.36, 232], ["M9", 460.36, 18],
    ["M9", 460.36, 25], ["M9", 460.36, 32], ["M9", 460.36, 68], ["M9", 460.36, 75], ["M9", 460.36, 82],
    ["M9", 460.36, 118], ["M9", 460.36, 125], ["M9", 460.36, 132], ["M9", 460.36, 168], ["M9", 460.36, 175],
    ["M9", 460.36, 182], ["M9", 460.36, 218], ["M9", 460.36, 225], ["M9", 460.36, 232]]
sources.VSS = [["M9", 32.16, 18], ["M9", 32.16, 25], ["M9", 32.16, 32], ["M9", 32.16, 68], ["M9", 32.16, 75],
    ["M9", 32.16, 82], ["M9", 32.16, 118], ["M9", 32.16, 125], ["M9", 32.16, 132], ["M9", 32.16, 168],
    ["M9", 32.16, 175], ["M9", 32.16, 182], ["M9", 32.16, 218], ["M9", 32.16, 225], ["M9", 32.16, 232],
    ["M9", 82.16, 18], ["M9", 82.16, 25], ["M9", 82.16, 32], ["M9", 82.16, 68], ["M9", 82.16, 75], ["M9", 82.16, 82],
    ["M9", 82.16, 118], ["M9", 82.16, 125], ["M9", 82.16, 132], ["M9", 82.16, 168], ["M9", 82.16, 175],
    ["M9", 82.16, 182], ["M9", 82.16, 218], ["M9", 82.16, 225], ["M9", 82.16, 232], ["M9", 132.16, 18],
    ["M9", 132.16, 25], ["M9", 132.16, 32], ["M9", 132.16, 68], ["M9", 132.16, 75], ["M9", 132.16, 82],
    ["M9", 132.16, 118], ["M9", 132.16, 125], ["M9", 132.16, 132], ["M9", 132.16, 168], ["M9", 132.16, 175],
    ["M9", 132.16, 182], ["M9", 132.16, 218], ["M9", 132.16, 225], ["M9", 132.16, 232], ["M9", 182.16, 18],
    ["M9", 182.16, 25], ["M9", 182.16, 32], ["M9", 182.16, 68], ["M9", 182.16, 75], ["M9", 182.16, 82],
    ["M9", 182.16, 118], ["M9", 182.16, 125], ["M9", 182.16, 132], ["M9", 182.16, 168], ["M9", 182.16, 175],
    ["M9", 182.16, 182], ["M9", 182.16, 218], ["M9", 182.16, 225], ["M9", 182.16, 232], ["M9", 232.16, 18],
    ["M9", 232.16, 25], ["M9", 232.16, 32], ["M9", 232.16, 68], ["M9", 232.16, 75], ["M9", 232.16, 82],
    ["M9", 232.16, 118], ["M9", 232.16, 125], ["M9", 232.16, 132], ["M9", 232.16, 168], ["M9", 232.16, 175],
    ["M9", 232.16, 182], ["M9", 232.16, 218], ["M9", 232.16, 225], ["M9", 232.16, 232], ["M9", 282.16, 18],
    ["M9", 282.16, 25], ["M9", 282.16, 32], ["M9", 282.16, 68], ["M9", 282.16, 75], ["M9", 282.16, 82],
    ["M9", 282.16, 118], ["M9", 282.16, 125], ["M9", 282.16, 132], ["M9", 282.16, 168], ["M9", 282.16, 175],
    ["M9", 282.16, 182], ["M9", 282.16, 218], ["M9", 282.16, 225], ["M9", 282.16, 232], ["M9", 332.16, 18],
    ["M9", 332.16, 25], ["M9", 332.16, 32], ["M9", 332.16, 68], ["M9", 332.16, 75], ["M9", 332.16, 82],
    ["M9", 332.16, 118], ["M9", 332.16, 125], ["M9", 332.16, 132], ["M9", 332.16, 168], ["M9", 332.16, 175],
    ["M9", 332.16, 182], ["M9", 332.16, 218], ["M9", 332.16, 225], ["M9", 332.16, 232], ["M9", 382.16, 18],
    ["M9", 382.16, 25], ["M9", 382.16, 32], ["M9", 382.16, 68], ["M9", 382.16, 75], ["M9", 382.16, 82],
    ["M9", 382.16, 118], ["M9", 382.16, 125], ["M9", 382.16, 132], ["M9", 382.16, 168], ["M9", 382.16, 175],
    ["M9", 382.16, 182], ["M9", 382.16, 218], ["M9", 382.16, 225], ["M9", 382.16, 232], ["M9", 432.16, 18],
    ["M9", 432.16, 25], ["M9", 432.16, 32], ["M9", 432.16, 68], ["M9", 432.16, 75], ["M9", 432.16, 82],
    ["M9", 432.16, 118], ["M9", 432.16, 125], ["M9", 432.16, 132], ["M9", 432.16, 168], ["M9", 432.16, 175],
    ["M9", 432.16, 182], ["M9", 432.16, 218], ["M9", 432.16, 225], ["M9", 432.16, 232], ["M9", 482.16, 18],
    ["M9", 482.16, 25], ["M9", 482.16, 32], ["M9", 482.16, 68], ["M9", 482.16, 75], ["M9", 482.16, 82],
    ["M9", 482.16, 118], ["M9", 482.16, 125], ["M9", 482.16, 132], ["M9", 482.16, 168], ["M9", 482.16, 175],
    ["M9", 482.16, 182], ["M9", 482.16, 218], ["M9", 482.16, 225], ["M9", 482.16, 232]]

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
