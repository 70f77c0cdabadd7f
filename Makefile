# Pewsey-DACL build and checks
SHELL = /bin/bash
export TMPDIR = /tmp

SLICE_NETLIST = build/synth/results/asap7/dacl_slice/base/1_2_yosys.v
TOP_NETLIST = build/synth/results/asap7/pewsey_dacl/base/1_2_yosys.v

.PHONY: platform synth-slice synth-top check-withdrawn test

# Release copy of the platform, without the withdrawn macro
platform:
	flow/scripts/setup_release.sh build/platform/asap7

# Synthesis
synth-slice: platform
	flow/scripts/synth.sh dacl_slice

synth-top: platform
	flow/scripts/synth.sh pewsey_dacl

# Release 1.3 register port ECO
# The release 1.2 RTL and benches stay as they are, so that make rebuilds the frozen layout. The ECO's RTL and test
# changes are a patch, applied here to a copy of rtl/ and tb/ (with the case files, so that the copy's bench scripts
# run in it).
ECO_SOURCE = build/eco
ECO_NETLIST = build/synth/results/asap7/pewsey_dacl_eco/base/1_2_yosys.v

.PHONY: eco-source synth-eco
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: eco/register_port.patch $(shell git ls-files rtl tb tests/cases)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $<
	touch $@

synth-eco: platform eco-source
	flow/scripts/synth.sh pewsey_dacl_eco $(ECO_NETLIST)

# Withdrawn macro
WITHDRAWN_NETLISTS ?= $(SLICE_NETLIST) $(TOP_NETLIST)
check-withdrawn: platform
	flow/scripts/check_withdrawn.py $(WITHDRAWN_NETLISTS)

# Own tests
test: check-withdrawn

# Landing checks, as CI runs them
.PHONY: ci bench xcheck
ci:
	tests/ci.sh

bench:
	tb/run_bench.sh

xcheck:
	tb/xcheck.sh

# ---------------------------------------------------------------------------------------------------------------
# Physical design, floorplan to detailed placement
# Each stage reads the previous stage's database, so make restarts at the stage whose script or input changed.

PHYS_OPENROAD = openroad -threads 4 -exit -no_init
PHYS_SCRIPTS = flow/scripts/phys
PHYS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PHYS_PLATFORM = build/platform/asap7
PHYS_LEFS = $(PHYS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(PHYS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PHYS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SLICE_PHYS = build/phys/dacl_slice
SLICE_PHYS_NETLIST ?= $(SLICE_NETLIST)
TOP_PHYS = build/phys/pewsey_dacl
TOP_PHYS_NETLIST ?= $(TOP_NETLIST)
# The register port ECO of release 1.3 is a level of its own on the routed top, and takes the top's settings
ECO_PHYS = build/phys/pewsey_dacl_eco
TOP_FILES = $(TOP_PHYS)/% $(ECO_PHYS)/%

# The slice's abstract and timing views, where the top's synthesis and layout read them
export SLICE_VIEWS = $(SLICE_PHYS)
SLICE_VIEW_FILES = $(SLICE_VIEWS)/dacl_slice.lef $(SLICE_VIEWS)/dacl_slice_slow.lib $(SLICE_VIEWS)/dacl_slice_typ.lib \
	$(SLICE_VIEWS)/dacl_slice_fast.lib

# Stage databases stay, so that a run restarts from the stage that changed
PHYS_STAGES = 3_scan.odb 3_gpl.odb 3_stitch.odb 3_dpl.odb 3_place.odb
.SECONDARY: $(foreach level,$(SLICE_PHYS) $(TOP_PHYS),$(addprefix $(level)/,$(PHYS_STAGES)))

define phys_stage
	@mkdir -p $(@D)/logs
	$(PHYS_OPENROAD) $< 2>&1 | tee $(@D)/logs/$(basename $(@F)).log; exit $${PIPESTATUS[0]}
endef

.PHONY: phys-slice phys-slice-views phys-top check-floorplan check-floorplan-slice check-floorplan-top \
	check-floorplan-bad

phys-slice: $(SLICE_PHYS)/reports/3_place_setup.rpt $(SLICE_PHYS)/3_place.png

phys-slice-views: $(SLICE_VIEW_FILES)

phys-top: $(TOP_PHYS)/reports/3_place_setup.rpt $(TOP_PHYS)/3_place.png

# Settings of both levels
build/phys/%: export PHYS_PLATFORM := $(PHYS_PLATFORM)
build/phys/%: export PHYS_VT = LVT RVT
build/phys/%: export FREE_SCAN_ENABLE = 1
build/phys/%: export PHYS_RESULTS = $(@D)
# The repair round on the routed wires, with 20 router passes in each of its rounds
build/phys/%: export PHYS_ECO = 1
build/phys/%: export PHYS_ECO_ROUTE_PASSES = 20
# A held net's load with a hold miss gets a buffer of its own, for the repair to pad, where its paths have 40 ps of
# setup slack: about 15 ps for the buffer at SS and the rest for the padding
build/phys/%: export PHYS_HOLD_BRANCH_SLACK = 40

# Slice settings
$(SLICE_PHYS)/%: export PHYS_DESIGN = dacl_slice
$(SLICE_PHYS)/%: export PHYS_NETLIST = $(SLICE_PHYS_NETLIST)
$(SLICE_PHYS)/%: export PHYS_SDC = constraints/dacl_slice.func.sdc
$(SLICE_PHYS)/%: export PHYS_MACRO_LEFS = $(PHYS_PLATFORM)/lef/fakeram7_64x256.lef
$(SLICE_PHYS)/%: export PHYS_MACRO_LIBS = $(PHYS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
$(SLICE_PHYS)/%: export PHYS_SCAN_CHAINS = clk_core clk_core clk_core clk_core
$(SLICE_PHYS)/%: export PHYS_SCAN_EXCLUDE =
# At a placement density of 0.65 the placer packed the command and key registers at 80% in the north-east corner
# below their pins while the south column stayed sparse, and detailed routing failed there. The placer raises any
# density below what the cells need of the free area to a uniform figure: 0.55 became 0.64 without the keep-outs
# over the M5 straps (below) and 0.72 with them.
$(SLICE_PHYS)/%: export PHYS_DENSITY = 0.55
$(SLICE_PHYS)/%: export PHYS_SIGNAL_LAYERS = M2-M6
$(SLICE_PHYS)/%: export PHYS_HOLD_MARGIN = 6
$(SLICE_PHYS)/%: PHYS_IMAGE_STRAPS = M5 M6
# The repair may use SLVT cells on the bank read and write paths (a quarter of the cells at most, by the
# specification). Flops and clock buffers stay LVT, the first flavour named.
$(SLICE_PHYS)/%: export PHYS_VT = LVT RVT SLVT
$(SLICE_PHYS)/%: PHYS_LEFS += $(PHYS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# Global routing repairs setup to 40 ps, since the slice lost about 30 ps from global routing to extracted wires
$(SLICE_PHYS)/%: export PHYS_GRT_SETUP_MARGIN = 40
# The slice's views carry the top's slew budget on every data input (doc/specification.rst, slice boundary)
$(SLICE_PHYS)/%: export PHYS_VIEW_INPUT_SLEW = 100
# The repair's new cells keep 0.5 um clear of the M5 straps, whose via stacks from the rails left its detailed route
# stuck on M3 in the lane column (runs/dacl_slice_eco.rst)
$(SLICE_PHYS)/%: export PHYS_ECO_KEEPOUT = M5 0.5
# No cell under the M5 strap pairs and their via stacks, 0.108 um (two sites) clear on each side: with cells among
# the stacks' M3 pads the detailed route stood at one to three violations beside a stack in the lane column for
# dozens of passes, with the strap centres off the M3 tracks and on them alike (runs/dacl_slice_boundary.rst)
$(SLICE_PHYS)/%: export PHYS_STRAP_KEEPOUT = M5 0.108
$(SLICE_PHYS)/%: export PHYS_VIEW_SOURCE = 3_place.odb
$(SLICE_PHYS)/%: export PHYS_VIEW_SDC = constraints/dacl_slice.views.sdc

# Top settings
# The top's layout reads the routed slice's abstract and views from its floorplan on. The routed abstract blocks
# more of the slice's margin than the placed one (to 0.235 um from its east edge against 2.16 um), so a top placed
# around the placed abstract would have cells under the slice's wires. SLICE_ROUTED names the folder of the
# routed slice (6_final.lef, its three timing views and the clock report), by default the slice's own.
SLICE_ROUTED ?= $(SLICE_PHYS)
SLICE_ROUTED_VIEWS = $(SLICE_ROUTED)/6_final.lef $(SLICE_ROUTED)/6_final_slow.lib $(SLICE_ROUTED)/6_final_typ.lib \
	$(SLICE_ROUTED)/6_final_fast.lib
$(TOP_FILES): export PHYS_DESIGN = pewsey_dacl
$(TOP_FILES): export PHYS_NETLIST = $(TOP_PHYS_NETLIST)
$(TOP_FILES): export PHYS_SDC = constraints/pewsey_dacl.func.sdc
$(TOP_FILES): export PHYS_MACRO_LEFS = $(PHYS_PLATFORM)/lef/fakeram_256x128.lef \
	$(PHYS_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_ROUTED)/6_final.lef
$(TOP_FILES): export PHYS_MACRO_LIBS = $(PHYS_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
	$(PHYS_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	ss=$(SLICE_ROUTED)/6_final_slow.lib tt=$(SLICE_ROUTED)/6_final_typ.lib ff=$(SLICE_ROUTED)/6_final_fast.lib
$(TOP_FILES): export PHYS_NORTH_PINS = flow/pins/north.txt
$(TOP_FILES): export PHYS_SCAN_CHAINS = clk_core clk_core clk_core clk_core clk_cfg
$(TOP_FILES): export PHYS_SCAN_EXCLUDE = *u_core_reset.* *u_cfg_reset.* *u_request_sync.* *u_acknowledge_sync.* \
	*u_busy_sync.*
$(TOP_FILES): export PHYS_DENSITY = 0.65
# The request pins reach the session macros' addresses through the hash in the same cycle, between a port budget
# and the macros' setup and hold times of 50 ps, and the repair may use SLVT cells there (a quarter of the cells
# at most, by the specification). Flops and clock buffers stay LVT, the first flavour named.
$(TOP_FILES): export PHYS_VT = LVT RVT SLVT
$(TOP_FILES): PHYS_LEFS += $(PHYS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# Clock buffers every 100 um on the trunk and the H-tree and at most 50 um apart in the register tree, and each
# session macro on a buffer of its own, tapped beside its stand-in's leaf
$(TOP_FILES): export PHYS_CLOCK_STEP = 100
$(TOP_FILES): export PHYS_CTS_BUFFER_DISTANCE = 50
$(TOP_FILES): export PHYS_MACRO_CLOCK_AT = sibling
# Hold repair leaves the request pins' own nets alone, and the nets of the buffers that the repair stage puts
# at the ports, so that it pads the hash's short paths further on
$(TOP_FILES): export PHYS_HOLD_HELD_NETS = req_data* req_valid port_net*
# The session macros' address nets are shared by the hash's long paths, so hold padding goes on the select's other
# inputs and its select lines, ahead of the select
$(TOP_FILES): export PHYS_HOLD_HELD_PINS = *u_ways.g_pair.u_ram/addr_in*
# and the whole hash and select ahead of them, so that each request pin's path is padded on its own branch
$(TOP_FILES): export PHYS_HOLD_CONE_PINS = *u_ways.g_pair.u_ram/addr_in*
# Spine repeaters at placement, on the resistance of M2, the most resistive layer the router may give the spine
$(TOP_FILES): export PHYS_SPINE_LAYER = M2
$(TOP_FILES): export PHYS_SPINE_BLOCK = dacl_slice
$(TOP_FILES): export PHYS_SPINE_CLOCK_PIN = clk_core
# Clock leaves over 70 ps at SS get a larger buffer after global routing, for the 60 ps bound at TT
$(TOP_FILES): export PHYS_CLOCK_LEAF_SLEW = 70
$(TOP_FILES): export PHYS_SIGNAL_LAYERS = M2-M7
$(TOP_FILES): export PHYS_HOLD_MARGIN = 0
# The repair round after routing repairs to 10 ps of setup and 10% of slew and capacitance. The slice's round with
# these margins changed more cells and its detailed route did not settle (runs/dacl_slice_keepout.rst), so the slice
# repairs to the limits.
$(TOP_FILES): export PHYS_ECO_SETUP_MARGIN = 10
$(TOP_FILES): export PHYS_ECO_SLEW_MARGIN = 10
# Register inputs (scan links, and data inputs with more than PHYS_HOLD_BRANCH_SLACK of setup) with less than 2 ps of
# hold on the extracted wires are padded in each repair round. The new routes of a round moved two untouched scan
# links of the top by up to 0.56 ps at FF (runs/repair_rounds.rst, release 1.1), and a third round with the margin
# on scan links alone left a data input at +0.20 ps. The slice, signed off with no input under 0 ps in its rounds,
# keeps a margin of 0.
$(TOP_FILES): export PHYS_ECO_LINK_HOLD_MARGIN = 2
$(TOP_FILES): PHYS_IMAGE_STRAPS = M8 M9

# Slice floorplan
$(SLICE_PHYS)/2_floorplan.odb: $(PHYS_SCRIPTS)/slice_floorplan.tcl $(PHYS_SCRIPTS)/load.tcl $(SLICE_PHYS_NETLIST) \
		constraints/dacl_slice.func.sdc
	$(phys_stage)

$(SLICE_PHYS)/2_macros.odb: $(PHYS_SCRIPTS)/slice_macros.tcl $(PHYS_SCRIPTS)/hold_reserve.tcl \
		$(SLICE_PHYS)/2_floorplan.odb
	$(phys_stage)

$(SLICE_PHYS)/2_pins.odb: $(PHYS_SCRIPTS)/slice_pins.tcl $(PHYS_SCRIPTS)/edge_pins.tcl $(SLICE_PHYS)/2_macros.odb
	$(phys_stage)

$(SLICE_PHYS)/2_pdn.odb: $(PHYS_SCRIPTS)/slice_pdn.tcl $(PHYS_SCRIPTS)/keepouts.tcl $(SLICE_PHYS)/2_pins.odb
	$(phys_stage)

# Top floorplan
$(TOP_PHYS)/2_floorplan.odb: $(PHYS_SCRIPTS)/top_floorplan.tcl $(PHYS_SCRIPTS)/load.tcl $(TOP_PHYS_NETLIST) \
		constraints/pewsey_dacl.func.sdc $(SLICE_ROUTED_VIEWS)
	$(phys_stage)

$(TOP_PHYS)/2_macros.odb: $(PHYS_SCRIPTS)/top_macros.tcl $(PHYS_SCRIPTS)/hold_reserve.tcl $(TOP_PHYS)/2_floorplan.odb
	$(phys_stage)

$(TOP_PHYS)/2_pins.odb: $(PHYS_SCRIPTS)/top_pins.tcl $(PHYS_SCRIPTS)/edge_pins.tcl flow/pins/north.txt \
		$(TOP_PHYS)/2_macros.odb
	$(phys_stage)

$(TOP_PHYS)/2_pdn.odb: $(PHYS_SCRIPTS)/top_pdn.tcl $(TOP_PHYS)/2_pins.odb
	$(phys_stage)

# Placement, the same at both levels
build/phys/%/3_scan.odb: $(PHYS_SCRIPTS)/scan_swap.tcl build/phys/%/2_pdn.odb
	$(phys_stage)

build/phys/%/3_gpl.odb: $(PHYS_SCRIPTS)/global_place.tcl build/phys/%/3_scan.odb
	$(phys_stage)

build/phys/%/3_stitch.odb: $(PHYS_SCRIPTS)/scan_stitch.tcl build/phys/%/3_gpl.odb
	$(phys_stage)

build/phys/%/3_dpl.odb: $(PHYS_SCRIPTS)/place.tcl $(PHYS_SCRIPTS)/port_buffers.tcl $(PHYS_SCRIPTS)/spine.tcl \
		build/phys/%/3_stitch.odb
	$(phys_stage)

build/phys/%/3_place.odb: $(PHYS_SCRIPTS)/hold.tcl $(PHYS_SCRIPTS)/hold_repair.tcl build/phys/%/3_dpl.odb
	$(phys_stage)

build/phys/%/reports/3_place_setup.rpt: $(PHYS_SCRIPTS)/report_place.tcl build/phys/%/3_place.odb
	@mkdir -p build/phys/$*/logs
	PHYS_RESULTS=build/phys/$* $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/3_report.log; exit $${PIPESTATUS[0]}

build/phys/%/3_place.png: $(PHYS_SCRIPTS)/image.py build/phys/%/3_place.odb
	$(PHYS_PYTHON) $< $(@D)/3_place.def $@ $(addprefix --lef ,$(PHYS_LEFS) $(PHYS_MACRO_LEFS)) \
		--straps $(PHYS_IMAGE_STRAPS)

# Slice views for the top: the abstract comes with the slow view, and each corner has a session of its own
$(SLICE_VIEWS)/dacl_slice.lef $(SLICE_VIEWS)/dacl_slice_slow.lib &: $(PHYS_SCRIPTS)/slice_views.tcl \
		$(SLICE_PHYS)/3_place.odb constraints/dacl_slice.views.sdc
	@mkdir -p $(SLICE_PHYS)/logs
	PHYS_VIEW_CORNER=ss $(PHYS_OPENROAD) $< 2>&1 | tee $(SLICE_PHYS)/logs/views_ss.log; exit $${PIPESTATUS[0]}

$(SLICE_VIEWS)/dacl_slice_typ.lib: $(PHYS_SCRIPTS)/slice_views.tcl $(SLICE_PHYS)/3_place.odb \
		constraints/dacl_slice.views.sdc
	@mkdir -p $(SLICE_PHYS)/logs
	PHYS_VIEW_CORNER=tt $(PHYS_OPENROAD) $< 2>&1 | tee $(SLICE_PHYS)/logs/views_tt.log; exit $${PIPESTATUS[0]}

$(SLICE_VIEWS)/dacl_slice_fast.lib: $(PHYS_SCRIPTS)/slice_views.tcl $(SLICE_PHYS)/3_place.odb \
		constraints/dacl_slice.views.sdc
	@mkdir -p $(SLICE_PHYS)/logs
	PHYS_VIEW_CORNER=ff $(PHYS_OPENROAD) $< 2>&1 | tee $(SLICE_PHYS)/logs/views_ff.log; exit $${PIPESTATUS[0]}

# Floorplan and scan targets of each placed level
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_PHYS)/3_place.odb
	FLOORPLAN_LEVEL=dacl_slice FLOORPLAN_DIR=$(SLICE_PHYS) $(PHYS_OPENROAD) tests/floorplan/check_floorplan.tcl

check-floorplan-top: $(TOP_PHYS)/3_place.odb
	FLOORPLAN_LEVEL=pewsey_dacl FLOORPLAN_DIR=$(TOP_PHYS) $(PHYS_OPENROAD) tests/floorplan/check_floorplan.tcl

include flow/route.mk

# The floorplan check must fail on a placed slice with a bank turned away, a pin off its edge and a chain cut open
check-floorplan-bad: $(SLICE_PHYS)/3_place.odb
	rm -rf build/phys/bad_slice
	mkdir -p build/phys/bad_slice
	cp $(SLICE_PHYS)/2_floorplan.odb $(SLICE_PHYS)/3_place.odb build/phys/bad_slice/
	FLOORPLAN_DIR=build/phys/bad_slice $(PHYS_OPENROAD) tests/cases/floorplan_bad_slice.tcl
	! FLOORPLAN_LEVEL=dacl_slice FLOORPLAN_DIR=build/phys/bad_slice $(PHYS_OPENROAD) \
		tests/floorplan/check_floorplan.tcl > build/phys/bad_slice/check.log
	cat build/phys/bad_slice/check.log
	grep -q "^FAIL macro_orientation" build/phys/bad_slice/check.log
	grep -q "^FAIL pin_sides" build/phys/bad_slice/check.log
	grep -q "^FAIL chain_1" build/phys/bad_slice/check.log

# CI: the slice through placement with its floorplan check and early sign-off, and the top's early sign-off on its
# synthesized netlist
.PHONY: ci-phys
ci-phys:
	$(MAKE) platform
	$(MAKE) synth-slice
	$(MAKE) $(SLICE_PHYS)/3_place.odb
	$(MAKE) check-floorplan-slice check-floorplan-bad
	signoff run signoff/dacl_slice.toml --early $(SLICE_PHYS)/3_place.odb --out build/ci/slice_early
	$(MAKE) phys-slice-views
	$(MAKE) synth-top
	signoff run signoff/pewsey_dacl.toml --early $(TOP_NETLIST) --out build/ci/top_early \
		-D slice_views=$(SLICE_VIEWS)/dacl_slice
include flow/checks.mk

# Whole sign-off of both levels from a clean checkout, slice first, then the project's own checks and a summary.
# Both levels run with the release bars.
# A failed sign-off run stops nothing, so that the summary lists every level and check; its status is the target's.
# Since release 1.3 the top is the register port ECO on the release 1.2 top that the same run builds, signed off
# with the ECO's configuration into the top's usual folder, where the own checks read it.
SIGNOFF_CHECK_REPORTS = withdrawn slvt_share floorplan_figures scan_shift_dacl_slice scan_shift_pewsey_dacl \
	$(addprefix flat_timing_,$(FLAT_RUNS))

.PHONY: signoff signoff-slice-run signoff-top-layout
signoff:
	$(MAKE) platform
	$(MAKE) synth-slice
	$(MAKE) synth-top
	$(MAKE) synth-eco
	$(MAKE) route-slice handoff-slice
	@# The slice's sign-off run and the top's layout over the routed slice go side by side
	$(MAKE) -j2 signoff-slice-run signoff-top-layout
	-signoff run signoff/pewsey_dacl_eco.toml --release --out build/signoff/pewsey_dacl
	-$(MAKE) -k checks CHECK_STAGE=signoff
	mkdir -p build/checks/signoff
	if $(MAKE) check-withdrawn WITHDRAWN_NETLISTS="build/signoff/dacl_slice/layout/final.v \
		build/signoff/pewsey_dacl/layout/final.v" > build/checks/signoff/withdrawn.rpt 2>&1; \
		then echo "withdrawn-shape check passed"; else echo "withdrawn-shape check failed"; fi \
		>> build/checks/signoff/withdrawn.rpt
	$(PHYS_PYTHON) signoff/scripts/summary.py --level build/signoff/dacl_slice/report.json \
		--level build/signoff/pewsey_dacl/report.json \
		$(addprefix --check build/checks/signoff/,$(addsuffix .rpt,$(SIGNOFF_CHECK_REPORTS))) \
		--output build/signoff/summary.txt

signoff-slice-run:
	-signoff run signoff/dacl_slice.toml --release --out build/signoff/dacl_slice

# Once the top is routed, its stream, reports and hand-off and the ECO's stages go side by side
signoff-top-layout:
	$(MAKE) $(TOP_PHYS)/6_final.odb
	$(MAKE) -j3 route-top handoff-top route-eco handoff-eco
