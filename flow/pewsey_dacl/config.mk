# Top level: session lookup, descriptors, issue and merge around four dacl_slice blocks
export DESIGN_NAME = pewsey_dacl
export PLATFORM = asap7
export PLATFORM_DIR = build/platform/asap7

# RTL as the design's JSON lists it
export VERILOG_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
export SDC_FILE = constraints/pewsey_dacl.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# The flow times scan_en free, so that shift paths get hold repair too
export FREE_SCAN_ENABLE = 1

# Session ways, from the release copy
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The slice's RTL is read for its ports, and the reader wants every module under it defined, so the rule bank
# macro comes in as a Liberty cell too.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Hardened slice
# Synthesis keeps dacl_slice as a black box from its RTL ports. Its abstract and timing views join at the floorplan.
export SYNTH_BLACKBOXES = dacl_slice
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_canonicalize.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# The stock full-adder map and the generic ABC pass inside Yosys's synth are skipped, so that the one
# timing-driven ABC run at 909 ps maps all the logic.
# State registers keep the RTL's encoding (-nofsm): the FSM pass had recoded the slice's first-event lane
# register into other bits, and the sign-off check against the RTL found no partner for them.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm
