# Clock tree, routing, finishing and hand-off views, after detailed placement
# Stages read and write databases in the same build/phys/<level>/ folders as placement. Detailed routing and the
# repair rounds get 12 threads (8 up to commit 34dc5b5), every other stage the 4 of PHYS_OPENROAD. The counts are
# fixed, so that a run repeats.

ROUTE_OPENROAD = openroad -threads 12 -exit -no_init
ROUTE_KLAYOUT = klayout
ROUTE_TIME = /usr/bin/time -f "elapsed %e s, peak memory %M kB"
HANDOFF = build/handoff
PHYS_NORTH_PINS_FILE = flow/pins/north.txt

# Stage outputs stay, so that a run restarts from the stage that changed
.PRECIOUS: build/phys/%/4_1_cts.odb build/phys/%/4_cts.odb build/phys/%/5_grt.odb build/phys/%/5_route.odb \
	build/phys/%/5_route.spef build/phys/%/5_eco.odb build/phys/%/5_eco.spef build/phys/%/5_eco2.odb \
	build/phys/%/5_eco2.spef build/phys/%/5_eco3.odb \
	build/phys/%/6_final.odb build/phys/%/6_final.def \
	build/phys/%/6_final.v build/phys/%/6_final_ss.spef build/phys/%/6_final_tt.spef build/phys/%/6_final_ff.spef \
	build/phys/%/6_final.gds build/phys/%/klayout.lyt build/phys/%/6_final.lef build/phys/%/6_final_slow.lib \
	build/phys/%/6_final_typ.lib build/phys/%/6_final_fast.lib $(ECO_PHYS)/6_final_patch.odb \
	$(ECO_PHYS)/6_final_patch.def $(ECO_PHYS)/6_final_routed.odb

# Runs a stage script, its log named by the second argument
define route_stage
	@mkdir -p $(@D)/logs
	$(ROUTE_TIME) $(1) $< 2>&1 | tee $(@D)/logs/$(2).log; exit $${PIPESTATUS[0]}
endef

.PHONY: route-slice route-top clock-report-slice clock-report-top handoff handoff-slice handoff-top

route-slice: $(SLICE_PHYS)/6_final.gds $(SLICE_PHYS)/reports/6_final_ss.rpt $(SLICE_PHYS)/reports/6_final_ff.rpt \
	$(SLICE_PHYS)/reports/clock_6_final_ss.rpt

route-top: $(TOP_PHYS)/6_final.gds $(TOP_PHYS)/reports/6_final_ss.rpt $(TOP_PHYS)/reports/6_final_ff.rpt \
	$(TOP_PHYS)/reports/clock_6_final_ss.rpt

# Settings of both levels
build/phys/%: export ROUTE_FILL = FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_
build/phys/%: export ROUTE_GDS = $(foreach vt,$(PHYS_VT),$(PHYS_PLATFORM)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
$(TOP_FILES): export ROUTE_GDS = $(foreach vt,$(PHYS_VT),$(PHYS_PLATFORM)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
	$(SLICE_ROUTED)/6_final.gds
# The views' SDC leaves the clock pins undriven
$(TOP_FILES): export PHYS_VIEW_SDC = constraints/pewsey_dacl.views.sdc
# Each slice adds its own insertion delay under its clock pin, as measured on the routed slice
$(TOP_FILES): export PHYS_BLOCK_LATENCY = dacl_slice=$(SLICE_ROUTED)/reports/clock_latency_6_final_clk_core.txt

# Clock tree and repair on it
# The top has a placed trunk and branches to the slices, balanced against the slices' own latency
$(TOP_PHYS)/4_1_cts.odb: $(PHYS_SCRIPTS)/top_cts.tcl $(PHYS_SCRIPTS)/clock_macros.tcl $(TOP_PHYS)/3_place.odb \
		$(SLICE_ROUTED)/reports/clock_6_final_ss.rpt
	$(call route_stage,$(PHYS_OPENROAD),4_1_cts)

build/phys/%/4_1_cts.odb: $(PHYS_SCRIPTS)/cts.tcl $(PHYS_SCRIPTS)/clock_macros.tcl build/phys/%/3_place.odb
	$(call route_stage,$(PHYS_OPENROAD),4_1_cts)

build/phys/%/4_cts.odb: $(PHYS_SCRIPTS)/post_cts.tcl $(PHYS_SCRIPTS)/hold_repair.tcl build/phys/%/4_1_cts.odb
	$(call route_stage,$(PHYS_OPENROAD),4_cts)

# Routing
build/phys/%/5_grt.odb: $(PHYS_SCRIPTS)/global_route.tcl $(PHYS_SCRIPTS)/hold_repair.tcl $(PHYS_SCRIPTS)/spine.tcl \
		build/phys/%/4_cts.odb
	$(call route_stage,$(PHYS_OPENROAD),5_grt)

build/phys/%/5_route.odb: $(PHYS_SCRIPTS)/detail_route.tcl $(PHYS_SCRIPTS)/route_check.tcl build/phys/%/5_grt.odb
	$(call route_stage,$(ROUTE_OPENROAD),5_route)

# Repair on the routed wires, and a detailed route of what it changed. The routed wires are extracted first, in a
# session of their own.
build/phys/%/5_route.spef: $(PHYS_SCRIPTS)/extract.tcl build/phys/%/5_route.odb
	PHYS_EXTRACT_STAGE=5_route $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/5_extract.log; \
		exit $${PIPESTATUS[0]}

# A repair round: the stage's script is the first prerequisite, the round reads stage $(1) with its SPEF and writes
# stage $(2). A route that stopped at a pin without an access point (FLW-0074) resumes in a new session, three times
# at most.
define eco_round
	@mkdir -p $(@D)/logs
	log=$(@D)/logs/$(2).log; \
	PHYS_ECO_IN=$(1) PHYS_ECO_OUT=$(2) PHYS_ECO_LOG=$$log $(ROUTE_TIME) $(ROUTE_OPENROAD) $< 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	for attempt in 1 2 3; do \
		grep -q "FLW-0074" $$log || break; \
		log=$(@D)/logs/$(2)_resume$$attempt.log; \
		PHYS_ECO_IN=$(1) PHYS_ECO_OUT=$(2) PHYS_ECO_RESUME=1 PHYS_ECO_LOG=$$log $(ROUTE_TIME) $(ROUTE_OPENROAD) $< \
			2>&1 | tee $$log; \
		status=$${PIPESTATUS[0]}; \
	done; \
	exit $$status
endef

ECO_PREREQUISITES = $(PHYS_SCRIPTS)/hold_repair.tcl $(PHYS_SCRIPTS)/port_buffers.tcl $(PHYS_SCRIPTS)/keepouts.tcl \
	$(PHYS_SCRIPTS)/route_check.tcl

build/phys/%/5_eco.odb: $(PHYS_SCRIPTS)/eco.tcl $(ECO_PREREQUISITES) build/phys/%/5_route.odb build/phys/%/5_route.spef
	$(call eco_round,5_route,5_eco)

# The second round repairs on the extracted wires of the first. The repair times the nets around the cells that it
# tries on placement estimates, which replace their extracted parasitics: on the top of commit 25257a5 the first
# round's hold repair saw +0.19 ps on a scan link whose extracted wires gave -5.5 ps at FF, and left it as it was
# (runs/repair_rounds.rst). A round on wires that meet every limit writes the database unchanged.
build/phys/%/5_eco.spef: $(PHYS_SCRIPTS)/extract.tcl build/phys/%/5_eco.odb
	PHYS_EXTRACT_STAGE=5_eco $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/5_eco_extract.log; \
		exit $${PIPESTATUS[0]}

build/phys/%/5_eco2.odb: $(PHYS_SCRIPTS)/eco.tcl $(ECO_PREREQUISITES) build/phys/%/5_eco.odb build/phys/%/5_eco.spef
	$(call eco_round,5_eco,5_eco2)

# The third round takes what the second round's new routes moved: on the top of commit 897043e two scan links that
# the second round left at +0.07 and +0.29 ps of hold at FF ended at -0.49 and -0.27 ps (runs/repair_rounds.rst).
build/phys/%/5_eco2.spef: $(PHYS_SCRIPTS)/extract.tcl build/phys/%/5_eco2.odb
	PHYS_EXTRACT_STAGE=5_eco2 $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/5_eco2_extract.log; \
		exit $${PIPESTATUS[0]}

build/phys/%/5_eco3.odb: $(PHYS_SCRIPTS)/eco.tcl $(ECO_PREREQUISITES) build/phys/%/5_eco2.odb build/phys/%/5_eco2.spef
	$(call eco_round,5_eco2,5_eco3)

# Fill and the final database, written before any extraction
build/phys/%/6_final.odb build/phys/%/6_final.def &: $(PHYS_SCRIPTS)/finish.tcl $(PHYS_SCRIPTS)/keepouts.tcl \
		build/phys/%/5_eco3.odb
	$(call route_stage,$(PHYS_OPENROAD),6_final)

# Netlist and parasitics
build/phys/%/6_final.v build/phys/%/6_final_ss.spef build/phys/%/6_final_tt.spef build/phys/%/6_final_ff.spef &: \
		$(PHYS_SCRIPTS)/write_final.tcl build/phys/%/6_final.odb
	$(call route_stage,$(PHYS_OPENROAD),6_write)

# Final timing and the clock tree, one corner a session
build/phys/%/reports/6_final_ss.rpt: $(PHYS_SCRIPTS)/report_final.tcl build/phys/%/6_final_ss.spef
	@mkdir -p $(@D) build/phys/$*/logs
	PHYS_RESULTS=build/phys/$* PHYS_REPORT_CORNER=ss $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_report_ss.log; exit $${PIPESTATUS[0]}

build/phys/%/reports/6_final_ff.rpt: $(PHYS_SCRIPTS)/report_final.tcl build/phys/%/6_final_ff.spef
	@mkdir -p $(@D) build/phys/$*/logs
	PHYS_RESULTS=build/phys/$* PHYS_REPORT_CORNER=ff $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_report_ff.log; exit $${PIPESTATUS[0]}

# The register port's crossings, on the top and its ECO
build/phys/%/reports/6_final_crossing_ss.rpt: $(PHYS_SCRIPTS)/crossing_report.tcl build/phys/%/6_final_ss.spef
	@mkdir -p $(@D) build/phys/$*/logs
	PHYS_RESULTS=build/phys/$* $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_report_crossing.log; \
		exit $${PIPESTATUS[0]}

build/phys/%/reports/clock_6_final_ss.rpt: $(PHYS_SCRIPTS)/clock_report.tcl build/phys/%/6_final_ss.spef
	@mkdir -p $(@D)
	PHYS_RESULTS=build/phys/$* PHYS_REPORT_STAGE=6_final PHYS_REPORT_CORNER=ss $(PHYS_OPENROAD) $< > /dev/null

build/phys/%/reports/clock_4_cts_ss.rpt: $(PHYS_SCRIPTS)/clock_report.tcl build/phys/%/4_cts.odb
	@mkdir -p $(@D)
	PHYS_RESULTS=build/phys/$* PHYS_REPORT_STAGE=4_cts PHYS_REPORT_CORNER=ss $(PHYS_OPENROAD) $< > /dev/null

clock-report-slice: $(SLICE_PHYS)/reports/clock_4_cts_ss.rpt
	@cat $<

clock-report-top: $(TOP_PHYS)/reports/clock_4_cts_ss.rpt
	@cat $<

# Stream
# The technology file names its LEFs relative to the DEF's folder. Streamed from anywhere else, the GDS would lose
# its vias with a warning only, so the file is made for the folder of the DEF.
# KLayout also reads every LEF in the DEF's folder unless told not to, and the slice's folder holds both of its
# abstracts (placed and routed), which stopped the stream on a duplicate MACRO.
build/phys/%/klayout.lyt: $(PHYS_PLATFORM)/KLayout/asap7.lyt
	$(PHYS_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PHYS_LEFS) $(PHYS_MACRO_LEFS) --reference-dir $(@D)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $@
	grep -q '<read-lef-with-def>false</read-lef-with-def>' $@

# The fakeram macros have no layout, so their cells stay empty in the stream. The top's stream merges the routed
# slice's.
$(TOP_PHYS)/6_final.gds: $(SLICE_ROUTED)/6_final.gds
build/phys/%/6_final.gds: build/phys/%/6_final.def build/phys/%/klayout.lyt
	@mkdir -p $(@D)/logs
	GDS_ALLOW_EMPTY='fakeram.*' $(ROUTE_TIME) $(ROUTE_KLAYOUT) -zz -rd design_name=$(PHYS_DESIGN) -rd in_def=$< \
		-rd in_files="$(ROUTE_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/6_gds.log; \
		exit $${PIPESTATUS[0]}

# Views of the routed block, one corner a session
build/phys/%/6_final.lef build/phys/%/6_final_slow.lib &: $(PHYS_SCRIPTS)/views.tcl build/phys/%/6_final_ss.spef
	PHYS_VIEW_CORNER=ss $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_views_ss.log; exit $${PIPESTATUS[0]}

build/phys/%/6_final_typ.lib: $(PHYS_SCRIPTS)/views.tcl build/phys/%/6_final_tt.spef
	PHYS_VIEW_CORNER=tt $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_views_tt.log; exit $${PIPESTATUS[0]}

build/phys/%/6_final_fast.lib: $(PHYS_SCRIPTS)/views.tcl build/phys/%/6_final_ff.spef
	PHYS_VIEW_CORNER=ff $(PHYS_OPENROAD) $< 2>&1 | tee build/phys/$*/logs/6_views_ff.log; exit $${PIPESTATUS[0]}

# The three timing views must have the same pins and arc types
build/phys/%/reports/6_final_views.rpt: $(PHYS_SCRIPTS)/view_arcs.py build/phys/%/6_final_slow.lib \
		build/phys/%/6_final_typ.lib build/phys/%/6_final_fast.lib
	@mkdir -p $(@D)
	$(PHYS_PYTHON) $^ --report $@

# and the comparison must fail on a typical view that lacks an input's setup and hold arcs
.PHONY: check-view-arcs-bad
check-view-arcs-bad:
	mkdir -p build/phys/bad_views
	! $(PHYS_PYTHON) $(PHYS_SCRIPTS)/view_arcs.py tests/cases/view_arcs_slow.lib tests/cases/view_arcs_typ.lib \
		tests/cases/view_arcs_fast.lib --report build/phys/bad_views/view_arcs.rpt
	grep -q "^FAIL pin scan_in: setup_rising arc from clk in the slow view only" build/phys/bad_views/view_arcs.rpt

# The views' block check must fail on a session macro linked without its Liberty
.PHONY: check-views-bad
check-views-bad: platform
	mkdir -p build/phys/bad_views
	! PHYS_PLATFORM=$(PHYS_PLATFORM) PHYS_RESULTS=build/phys/bad_views PHYS_VT=RVT PHYS_MACRO_LIBS= \
		$(PHYS_OPENROAD) tests/cases/block_without_lib.tcl > build/phys/bad_views/check.log 2>&1
	tail -1 build/phys/bad_views/check.log
	grep -q "FLW-0100" build/phys/bad_views/check.log

# Hand-off: GDS, abstract, timing views, netlist, parasitics and constraints of each level under its own name
HANDOFF_VIEWS = .gds .lef _slow.lib _typ.lib _fast.lib .v _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc

# Each level's files go under the level's folder name ($(2)), named for its design ($(1))
define handoff_level
$(HANDOFF)/$(2)/$(1)%: build/phys/$(2)/6_final%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(1)%.sdc: constraints/$(1)%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_level,dacl_slice,dacl_slice))
$(eval $(call handoff_level,pewsey_dacl,pewsey_dacl))
$(eval $(call handoff_level,pewsey_dacl,pewsey_dacl_eco))

handoff-slice: $(addprefix $(HANDOFF)/dacl_slice/dacl_slice,$(HANDOFF_VIEWS)) $(SLICE_PHYS)/reports/6_final_views.rpt

# The north edge's pin order, west to east, for the parser and the policer
$(HANDOFF)/pewsey_dacl/pewsey_dacl_north_pins.txt: $(PHYS_NORTH_PINS_FILE)
	@mkdir -p $(@D)
	cp $< $@

handoff-top: $(addprefix $(HANDOFF)/pewsey_dacl/pewsey_dacl,$(HANDOFF_VIEWS)) \
	$(HANDOFF)/pewsey_dacl/pewsey_dacl_north_pins.txt $(TOP_PHYS)/reports/6_final_views.rpt

handoff: handoff-slice handoff-top

# Register port ECO of release 1.3
# The stage reads the routed top's final database and writes this level's own, and the rules above make its netlist,
# parasitics, reports, stream, views and hand-off. Its route runs on 4 threads, like the other stages. A copy of a
# routed top is taken as it is with 'make -o $(TOP_PHYS)/6_final.odb'.
.PHONY: route-eco handoff-eco check-eco-xor-bad
$(ECO_PHYS)/%: ROUTE_OPENROAD = $(PHYS_OPENROAD)

# Three sessions: the patch, the route of the changed nets alone in a scratch session from the patch's DEF, where
# every other net is held as special wiring, and the finish.
$(ECO_PHYS)/6_final_patch.odb $(ECO_PHYS)/6_final_patch.def &: $(PHYS_SCRIPTS)/port_eco.tcl \
		$(PHYS_SCRIPTS)/port_eco_procs.tcl $(TOP_PHYS)/6_final.odb
	@mkdir -p $(@D)/logs
	PHYS_ECO_IN=$(TOP_PHYS)/6_final.odb PHYS_ECO_OUT=6_final $(ROUTE_TIME) $(ROUTE_OPENROAD) $< 2>&1 | \
		tee $(@D)/logs/6_final_patch.log; exit $${PIPESTATUS[0]}

$(ECO_PHYS)/6_final_routed.odb: $(PHYS_SCRIPTS)/port_eco_route.tcl $(ECO_PHYS)/6_final_patch.odb \
		$(ECO_PHYS)/6_final_patch.def
	PHYS_ECO_OUT=6_final $(ROUTE_TIME) $(ROUTE_OPENROAD) $< 2>&1 | tee $(@D)/logs/6_final_route.log; \
		exit $${PIPESTATUS[0]}

$(ECO_PHYS)/6_final.odb $(ECO_PHYS)/6_final.def &: $(PHYS_SCRIPTS)/port_eco_finish.tcl \
		$(PHYS_SCRIPTS)/port_eco_procs.tcl $(ECO_PHYS)/6_final_routed.odb
	PHYS_ECO_OUT=6_final $(ROUTE_TIME) $(ROUTE_OPENROAD) $< 2>&1 | tee $(@D)/logs/6_final_finish.log; \
		exit $${PIPESTATUS[0]}

$(ECO_PHYS)/6_final.gds: $(SLICE_ROUTED)/6_final.gds

# Layout difference against the top, layer by layer. The stage writes the outline of the change: its old and new
# gates and every cell and pin on the nets that it routed again. Every difference must lie within ECO_XOR_MARGIN of
# that outline, which leaves room for the router's detours.
ECO_XOR_MARGIN = 5
ECO_XOR = $(PHYS_PYTHON) $(PHYS_SCRIPTS)/gds_xor.py --top pewsey_dacl --margin $(ECO_XOR_MARGIN) \
	--names $(PHYS_PLATFORM)/KLayout/asap7.lyp

$(ECO_PHYS)/reports/6_final_xor.rpt: $(PHYS_SCRIPTS)/gds_xor.py $(TOP_PHYS)/6_final.gds $(ECO_PHYS)/6_final.gds
	$(ECO_XOR) $(TOP_PHYS)/6_final.gds $(ECO_PHYS)/6_final.gds --box $$(cat $(ECO_PHYS)/reports/port_eco_outline.txt) \
		--report $@

route-eco: $(ECO_PHYS)/6_final.gds $(ECO_PHYS)/reports/6_final_ss.rpt $(ECO_PHYS)/reports/6_final_ff.rpt \
	$(ECO_PHYS)/reports/clock_6_final_ss.rpt $(ECO_PHYS)/reports/6_final_xor.rpt \
	$(ECO_PHYS)/reports/6_final_crossing_ss.rpt $(TOP_PHYS)/reports/6_final_crossing_ss.rpt

handoff-eco: $(addprefix $(HANDOFF)/pewsey_dacl_eco/pewsey_dacl,$(HANDOFF_VIEWS)) \
	$(HANDOFF)/pewsey_dacl_eco/pewsey_dacl_north_pins.txt $(ECO_PHYS)/reports/6_final_views.rpt

$(HANDOFF)/pewsey_dacl_eco/pewsey_dacl_north_pins.txt: $(PHYS_NORTH_PINS_FILE)
	@mkdir -p $(@D)
	cp $< $@

# The layout difference must fail on the ECO's stream with one M4 shape added far from the change
check-eco-xor-bad: $(ECO_PHYS)/reports/6_final_xor.rpt
	rm -rf build/phys/bad_xor
	mkdir -p build/phys/bad_xor
	$(PHYS_PYTHON) tests/cases/gds_far_shape.py $(ECO_PHYS)/6_final.gds build/phys/bad_xor/6_final.gds \
		--top pewsey_dacl --box $$(cat $(ECO_PHYS)/reports/port_eco_outline.txt)
	! $(ECO_XOR) $(TOP_PHYS)/6_final.gds build/phys/bad_xor/6_final.gds \
		--box $$(cat $(ECO_PHYS)/reports/port_eco_outline.txt) --report build/phys/bad_xor/xor.rpt
	tail -1 build/phys/bad_xor/xor.rpt
	grep -q "^layout difference failed" build/phys/bad_xor/xor.rpt

# The ECO stage must fail on a top whose read data enable is not release 1.2's. The synthesized top and the placed
# slice's views do, as in CI.
ECO_BAD_ENABLE = build/phys/bad_enable
ECO_BAD_ENV = PHYS_PLATFORM=$(PHYS_PLATFORM) PHYS_RESULTS=$(ECO_BAD_ENABLE) PHYS_VT="LVT RVT SLVT" \
	PHYS_DESIGN=pewsey_dacl PHYS_NETLIST=$(TOP_NETLIST) PHYS_SDC=constraints/pewsey_dacl.func.sdc \
	PHYS_MACRO_LEFS="$(PHYS_PLATFORM)/lef/fakeram_256x128.lef $(PHYS_PLATFORM)/lef/fakeram_256x64.lef \
	$(SLICE_VIEWS)/dacl_slice.lef" PHYS_MACRO_LIBS="$(PHYS_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
	$(PHYS_PLATFORM)/lib/NLDM/fakeram_256x64.lib ss=$(SLICE_VIEWS)/dacl_slice_slow.lib \
	ff=$(SLICE_VIEWS)/dacl_slice_fast.lib" PHYS_SIGNAL_LAYERS=M2-M7
.PHONY: check-eco-enable-bad
check-eco-enable-bad: $(SLICE_VIEWS)/dacl_slice.lef $(SLICE_VIEWS)/dacl_slice_fast.lib
	rm -rf $(ECO_BAD_ENABLE)
	mkdir -p $(ECO_BAD_ENABLE)
	$(ECO_BAD_ENV) BAD_DB=$(ECO_BAD_ENABLE)/swapped.odb $(PHYS_OPENROAD) tests/cases/eco_enable_swapped.tcl \
		> $(ECO_BAD_ENABLE)/swap.log 2>&1
	! $(ECO_BAD_ENV) PHYS_ECO_IN=$(ECO_BAD_ENABLE)/swapped.odb PHYS_ECO_OUT=6_final $(PHYS_OPENROAD) \
		$(PHYS_SCRIPTS)/port_eco.tcl > $(ECO_BAD_ENABLE)/eco.log 2>&1
	tail -1 $(ECO_BAD_ENABLE)/eco.log
	grep -q "FLW-0102" $(ECO_BAD_ENABLE)/eco.log

# The ECO's finish must fail on its routed database with one wire outside the change moved. The bad copy lies under
# the ECO's level, which gives the finish its settings.
ECO_BAD_WIRES = $(ECO_PHYS)/bad_wires
.PHONY: check-eco-wires-bad $(ECO_BAD_WIRES)/finish.log
check-eco-wires-bad: $(ECO_BAD_WIRES)/finish.log

$(ECO_BAD_WIRES)/finish.log: $(ECO_PHYS)/6_final_routed.odb
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	cp $(ECO_PHYS)/port_eco_wires.txt $(ECO_PHYS)/port_eco_rerouted.txt $(@D)/
	cp $(ECO_PHYS)/reports/6_final_route_drc.rpt $(ECO_PHYS)/reports/port_eco_changes.rpt $(@D)/reports/
	ECO_ROUTED_DB=$< BAD_DIR=$(@D) $(PHYS_OPENROAD) tests/cases/eco_wire_moved.tcl
	! PHYS_ECO_OUT=6_final $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/port_eco_finish.tcl > $@ 2>&1
	grep "FLW-0098" $@

# The route check must fail on a routed slice whose final DRC category holds one violation
.PHONY: check-route-bad
check-route-bad: $(SLICE_PHYS)/5_route.odb
	rm -rf build/phys/bad_route
	mkdir -p build/phys/bad_route/reports
	ROUTE_DB=$< BAD_DIR=build/phys/bad_route $(PHYS_OPENROAD) tests/cases/route_bad_marker.tcl
	: > build/phys/bad_route/reports/5_route_drc.rpt
	! PHYS_PLATFORM=$(PHYS_PLATFORM) PHYS_VT="LVT RVT" PHYS_RESULTS=build/phys/bad_route PHYS_DESIGN=dacl_slice \
		PHYS_NETLIST=$(SLICE_PHYS_NETLIST) PHYS_SDC=constraints/dacl_slice.func.sdc \
		PHYS_MACRO_LEFS=$(PHYS_PLATFORM)/lef/fakeram7_64x256.lef \
		PHYS_MACRO_LIBS=$(PHYS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib PHYS_SIGNAL_LAYERS=M2-M6 \
		PHYS_ROUTE_CHECK_DB=5_route_failed.odb $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/route_check.tcl \
		> build/phys/bad_route/check.log 2>&1
	tail -2 build/phys/bad_route/check.log
	grep -q "FLW-0042" build/phys/bad_route/check.log

# Pictures for the run records: the routed level, its routing usage by tile, and each rail's static IR drop from the
# level's sign-off run
$(SLICE_PHYS)/%: ROUTE_MAP_LAYERS = M2 M3 M4 M5 M6
$(TOP_FILES): ROUTE_MAP_LAYERS = M2 M3 M4 M5 M6 M7
route_die = $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' build/phys/$(1)/6_final.def)

build/phys/%/6_final.png: $(PHYS_SCRIPTS)/image.py build/phys/%/6_final.def
	$(PHYS_PYTHON) $< $(@D)/6_final.def $@ $(addprefix --lef ,$(PHYS_LEFS) $(PHYS_MACRO_LEFS)) \
		--straps $(PHYS_IMAGE_STRAPS)

build/phys/%/6_routing.png: $(PHYS_SCRIPTS)/maps.py build/phys/%/6_final.def
	$(PHYS_PYTHON) $< routing $(@D)/6_final.def $@ $(addprefix --lef ,$(firstword $(PHYS_LEFS)) $(PHYS_MACRO_LEFS)) \
		--layers $(ROUTE_MAP_LAYERS) | tee $(@:.png=.txt); exit $${PIPESTATUS[0]}

build/phys/%/6_ir_VDD.png: $(PHYS_SCRIPTS)/maps.py build/signoff/%/ir/VDD.voltage.csv
	$(PHYS_PYTHON) $< ir build/signoff/$*/ir/VDD.voltage.csv $@ --supply 0.7 --die $(call route_die,$*) \
		| tee $(@:.png=.txt); exit $${PIPESTATUS[0]}

build/phys/%/6_ir_VSS.png: $(PHYS_SCRIPTS)/maps.py build/signoff/%/ir/VSS.voltage.csv
	$(PHYS_PYTHON) $< ir build/signoff/$*/ir/VSS.voltage.csv $@ --supply 0.7 --ground --die $(call route_die,$*) \
		| tee $(@:.png=.txt); exit $${PIPESTATUS[0]}
