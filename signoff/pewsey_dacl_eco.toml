# Top level of Pewsey-DACL after the register port ECO of release 1.3, on the routed release 1.2 top
name = "pewsey_dacl"
include = ["signoff/pewsey_dacl.limits.toml", "signoff/pewsey_dacl.common.toml"]
design = "designs/pewsey_dacl_eco.json"

[vars]
platform = "build/platform/asap7"
build = "build/phys/pewsey_dacl_eco"
slice = "build/phys/dacl_slice"
slice_views = "build/phys/dacl_slice/6_final"

# The equivalence reference is the patched RTL, synthesized with the release 1.2 settings
[files]
synth = "build/synth/results/asap7/pewsey_dacl_eco/base/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "build/phys/pewsey_dacl/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The three gates that the ECO replaces (the next states of request_level and cfg_ack, and the cfg_rdata enable), as
# the ECO stage lists them in reports/port_eco_changes.rpt. The fillers that made way for their successors are fill,
# which the check does not count.
except = ["_31861_", "_31863_", "_26317_"]
reason = "a functional ECO of the register port's next-state and read-enable logic on the routed release 1.2 top: three gates replaced"
