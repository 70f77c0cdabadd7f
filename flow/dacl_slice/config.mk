# Rule slice, hardened once and placed four times under pewsey_dacl
export DESIGN_NAME = dacl_slice
export PLATFORM = asap7
export PLATFORM_DIR = build/platform/asap7

# RTL as the design's JSON lists it
export VERILOG_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/dacl_slice.json"))["files"])')
export SDC_FILE = constraints/dacl_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# The flow times scan_en free, so that shift paths get hold repair too
export FREE_SCAN_ENABLE = 1

# Rule banks, from the release copy
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
