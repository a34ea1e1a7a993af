PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
RULES_DIR := $(BUILD)/rules
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
NUM_CORES ?= 8

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# A stage depends on a stamp of its source inputs, which flow/stamp.py rewrites only when their content
# changes. Stage results depend on each other by date, since the flow writes them in order.
stamps = $(BUILD)/$(1)/stamps
.PHONY: FORCE
FORCE:

.PHONY: rules station-synth station-floorplan station-place station-route station-detail-route station-route-final station-final station-check \
	station-views top-synth top-floorplan top-place top-route top-detail-route top-final top-eco top-views handoff scan ci-flow early early-station early-top rule-reports

# generated rule set
$(BUILD)/stamps/rules: FORCE
	python3 flow/stamp.py $@ flow/rules/generate_rules.py flow/rules/rules_procs.tcl

rules: $(RULES_DIR)/rules.tcl

$(RULES_DIR)/rules.tcl: $(BUILD)/stamps/rules
	python3 flow/rules/generate_rules.py --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
		--cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --out $(RULES_DIR)

# station
STATION := $(call results,tas_station)
STATION_SDC := flow/constraints/tas_station.func.sdc flow/constraints/tas_station.scan.sdc
STATION_STAMPS := $(call stamps,tas_station)
FLOORPLAN_INPUTS := flow/floorplan/plan.py flow/common/footprint.tcl flow/common/scan_replace.tcl \
	flow/common/tapcell.tcl flow/common/pdn.tcl flow/common/pdn_cut.tcl flow/common/fastroute.tcl \
	flow/rules/generate_rules.py flow/rules/rules_procs.tcl
PLACE_INPUTS := flow/common/padding.tcl flow/common/scan_stitch.tcl flow/common/detail_place.tcl flow/common/trunk_room.tcl
STATION_ROUTE_INPUTS := flow/common/padding.tcl flow/common/post_cts.tcl flow/common/trunk_room.tcl flow/common/gate_clones.tcl flow/common/antennas.tcl \
	flow/common/block_antennas.tcl
DETAIL_ROUTE_INPUTS := flow/common/diode_padding.tcl flow/common/pin_access.tcl flow/common/trunk_route.tcl flow/common/trunk_detail_route.tcl \
	flow/common/trunk_hold.tcl

$(STATION_STAMPS)/synth: FORCE
	python3 flow/stamp.py $@ $(call design_files,designs/tas_station.json) $(STATION_SDC) flow/tas_station/config.mk:synthesis,*

$(STATION_STAMPS)/floorplan: FORCE
	python3 flow/stamp.py $@ $(FLOORPLAN_INPUTS) flow/tas_station/config.mk:floorplan

$(STATION_STAMPS)/place: FORCE
	python3 flow/stamp.py $@ $(PLACE_INPUTS) flow/tas_station/config.mk:placement,scan

$(STATION_STAMPS)/route: FORCE
	python3 flow/stamp.py $@ $(STATION_ROUTE_INPUTS) 'flow/tas_station/config.mk:clock tree and routing,fill'

$(STATION_STAMPS)/detail: FORCE
	python3 flow/stamp.py $@ $(DETAIL_ROUTE_INPUTS) 'flow/tas_station/config.mk:clock tree and routing,fill'

$(STATION_STAMPS)/views: FORCE
	python3 flow/stamp.py $@ flow/common/abstract.tcl

$(BUILD)/tas_station/flow.sdc: $(STATION_STAMPS)/synth
	mkdir -p $(@D)
	cat $(STATION_SDC) > $@

$(STATION)/1_synth.odb: $(STATION_STAMPS)/synth $(BUILD)/tas_station/flow.sdc
	rm -f $(STATION)/clock_period.txt
	$(call orfs,tas_station) $(STATION)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

$(BUILD)/tas_station/plan.tcl: $(STATION)/1_synth.odb $(STATION_STAMPS)/floorplan
	openroad -python -exit flow/floorplan/plan.py --level station --odb $< \
		--netlist $(STATION)/1_2_yosys.v --die "3049.92 498.96" --out $@

$(STATION)/2_floorplan.odb: $(BUILD)/tas_station/plan.tcl $(STATION_STAMPS)/floorplan $(RULES_DIR)/rules.tcl
	$(call orfs,tas_station) do-floorplan

$(STATION)/3_place.odb: $(STATION)/2_floorplan.odb $(STATION_STAMPS)/place
	$(call orfs,tas_station) do-place

$(STATION)/5_1_grt.odb: $(STATION)/3_place.odb $(STATION_STAMPS)/route
	$(call orfs,tas_station) do-cts do-5_1_grt

# detailed routing: access points with the full layer range, the trunks alone on Metal4 and Metal5 with
# antenna repair, twice more with access points again for the diodes that it added, then every
# other net around the held trunks, in rounds of a session each (flow/common/trunk_detail_route.tcl) with
# access points found again before each further round. The stage fails when the trunk report on the result is
# not empty.
held_rounds = \
	rm -f $(2)/$(4) && input=$(3) && \
	for round in 0 1 2 3 4 5 6 7; do \
		rm -f $(2)/$(5) && \
		$(call orfs,$(1)) $(6) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/trunk_detail_route.tcl RUN_LOG_NAME_STEM=$(7)_$$round \
			ROUTE_INPUT=$$input ROUTE_ROUND=$$round ROUTE_DONE=$(4) ROUTE_AGAIN=$(5) $(8) || exit 1; \
		test -f $(2)/$(5) || break; \
		$(call orfs,$(1)) $(6) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/pin_access.tcl RUN_LOG_NAME_STEM=$(7)_access_$$round \
			ACCESS_INPUT=$(5) ACCESS_OUTPUT=$(7)_access.odb $(9) || exit 1; \
		input=$(7)_access.odb; \
	done && \
	test -f $(2)/$(4)

route_stage = \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/pin_access.tcl RUN_LOG_NAME_STEM=5_2_access ACCESS_INPUT=5_1_grt.odb && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks TRUNK_STEP=route && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/pin_access.tcl RUN_LOG_NAME_STEM=5_2_access_again ACCESS_INPUT=5_2_trunks.odb && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks_again TRUNK_STEP=again && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/pin_access.tcl RUN_LOG_NAME_STEM=5_2_access_final ACCESS_INPUT=5_2_trunks.odb && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks_final TRUNK_STEP=final && \
	$(call held_rounds,$(1),$(call results,$(1)),5_2_trunks.odb,5_2_route.odb,5_2_route_again.odb,,5_2_route,\
		ROUTE_SDC=5_1_grt.sdc ROUTE_DRC=5_route_drc.rpt ROUTE_ANTENNA_REPORT=drt_antennas.log,ACCESS_SDC=5_1_grt.sdc) && \
	mkdir -p $(BUILD)/reports/$(1) && \
	RULES_DIR=$(RULES_DIR) ODB=$(call results,$(1))/5_2_route.odb openroad -exit -no_splash flow/rules/report_trunk_layers.tcl \
		> $(BUILD)/reports/$(1)/trunk_layers_route.txt && tail -1 $(BUILD)/reports/$(1)/trunk_layers_route.txt && \
	tail -1 $(BUILD)/reports/$(1)/trunk_layers_route.txt | grep -q ' trunk nets, 0 shapes and 0.00 um on ' && \
	$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(STATION)/5_route.odb: $(STATION)/5_1_grt.odb $(STATION_STAMPS)/detail
	$(call route_stage,tas_station)

station-synth: $(STATION)/1_synth.odb
station-floorplan: $(STATION)/2_floorplan.odb
station-place: $(STATION)/3_place.odb
station-route: $(STATION)/5_1_grt.odb
station-detail-route: $(STATION)/5_route.odb

station-check: $(STATION)/3_place.odb
	rm -f $(STATION)/check_placed.ok
	$(call orfs,tas_station) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/checks/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed CHECK_ODB=3_place.odb CHECK_MAX_UTILIZATION=53
	test -f $(STATION)/check_placed.ok

# station finishing: fill, final netlist and SPEF, GDS
$(STATION)/6_final.odb: $(STATION)/5_route.odb
	$(call orfs,tas_station) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# an ECO round: extraction and repair, access points, held-route rounds as in the route stage, then fill and
# the final extraction and reports (flow/eco/eco.tcl)
eco_steps = \
	for step in $(6); do \
		$(call orfs,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/$(4) \
			RUN_LOG_NAME_STEM=eco_$$step ECO_STEP=$$step BASE_RESULTS=$(5) || exit 1; \
	done

eco_stage = \
	rm -rf $(3) && mkdir -p $(3) && \
	$(call eco_steps,$(1),$(2),$(3),$(4),$(5),extract repair) && \
	$(call orfs,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/pin_access.tcl RUN_LOG_NAME_STEM=eco_access \
		ACCESS_INPUT=eco_placed.odb ACCESS_OUTPUT=eco_access.odb ACCESS_SDC=eco.sdc && \
	$(call held_rounds,$(1),$(3),eco_access.odb,eco_routed.odb,eco_again.odb,FLOW_VARIANT=$(2),eco_route,\
		ROUTE_SDC=eco.sdc ROUTE_DRC=eco_drc.rpt ROUTE_ANTENNA_REPORT=eco_antennas.log ROUTE_ANTENNA_ROUNDS=3,ACCESS_SDC=eco.sdc) && \
	$(call eco_steps,$(1),$(2),$(3),$(4),$(5),finish extract_final report_slow report_fast)

# station ECO: slew, capacitance and hold repair with extracted wires on the routed database, as the variant
# eco, whose 6_final is the station's final layout
STATION_FINAL := $(BUILD)/tas_station/results/ihp-sg13g2/tas_station/eco

$(STATION_FINAL)/6_final.odb: $(STATION)/6_final.odb $(STATION_STAMPS)/eco
	$(call eco_stage,tas_station,eco,$(STATION_FINAL),eco.tcl,$(STATION))
	cp $(STATION)/6_final.sdc $(STATION_FINAL)/6_1_fill.sdc
	cp $(STATION)/6_final.sdc $(STATION_FINAL)/6_final.sdc
	$(call orfs,tas_station) FLOW_VARIANT=eco do-6_report do-gds

$(STATION_STAMPS)/eco: FORCE
	python3 flow/stamp.py $@ flow/eco/eco.tcl $(DETAIL_ROUTE_INPUTS)

station-route-final: $(STATION)/6_final.odb
station-final: $(STATION_FINAL)/6_final.odb

# station timing views and abstract, one corner a session, from the routed database (VIEW_SOURCE = 3_place
# gives placed views with estimated wires, for CI)
VIEW_SOURCE ?= 6_final
STATION_VIEWS := $(BUILD)/tas_station/views

VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_SOURCE)),eco,base)

$(STATION_VIEWS)/tas_station.lef: $(BUILD)/tas_station/results/ihp-sg13g2/tas_station/$(VIEW_VARIANT)/$(VIEW_SOURCE).odb \
		$(STATION_STAMPS)/views
	rm -f $(STATION_VIEWS)/*
	for corner in slow typ fast; do \
		FLOW_VIEW=1 $(call orfs,tas_station) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(VIEW_SOURCE) \
			VIEWS_DIR=$(STATION_VIEWS) || exit 1; \
	done
	echo $(VIEW_SOURCE) > $(STATION_VIEWS)/source.txt
	test -f $(STATION_VIEWS)/tas_station_fast.lib

station-views: $(STATION_VIEWS)/tas_station.lef

# top
TOP := $(call results,drumlin_tas)
TOP_SDC := flow/constraints/drumlin_tas.func.sdc flow/constraints/drumlin_tas.scan.sdc
TOP_STAMPS := $(call stamps,drumlin_tas)

$(TOP_STAMPS)/synth: FORCE
	python3 flow/stamp.py $@ $(call design_files,design.json) $(TOP_SDC) flow/drumlin_tas/config.mk:synthesis,*

$(TOP_STAMPS)/floorplan: FORCE
	python3 flow/stamp.py $@ $(FLOORPLAN_INPUTS) flow/drumlin_tas/config.mk:floorplan

$(TOP_STAMPS)/place: FORCE
	python3 flow/stamp.py $@ $(PLACE_INPUTS) flow/common/root_gates.tcl flow/common/station_supply_bridges.tcl flow/common/edge_stripe.tcl flow/drumlin_tas/config.mk:placement,scan

$(TOP_STAMPS)/route: FORCE
	python3 flow/stamp.py $@ $(STATION_ROUTE_INPUTS) flow/common/station_trunks.tcl flow/common/gate_clones.tcl \
		flow/common/axi_balance.tcl 'flow/drumlin_tas/config.mk:clock tree and routing,fill'

$(TOP_STAMPS)/detail: FORCE
	python3 flow/stamp.py $@ $(DETAIL_ROUTE_INPUTS) 'flow/drumlin_tas/config.mk:clock tree and routing,fill'

$(BUILD)/drumlin_tas/flow.sdc: $(TOP_STAMPS)/synth
	mkdir -p $(@D)
	cat $(TOP_SDC) > $@

$(TOP)/1_synth.odb: $(TOP_STAMPS)/synth $(BUILD)/drumlin_tas/flow.sdc $(STATION_VIEWS)/tas_station.lef
	rm -f $(TOP)/clock_period.txt
	$(call orfs,drumlin_tas) $(TOP)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

$(BUILD)/drumlin_tas/plan.tcl: $(TOP)/1_synth.odb $(TOP_STAMPS)/floorplan
	openroad -python -exit flow/floorplan/plan.py --level top --odb $< \
		--netlist $(TOP)/1_2_yosys.v --die "3400.32 2079.0" --out $@

$(TOP)/2_floorplan.odb: $(BUILD)/drumlin_tas/plan.tcl $(TOP_STAMPS)/floorplan $(RULES_DIR)/rules.tcl
	$(call orfs,drumlin_tas) do-floorplan

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_STAMPS)/place
	$(call orfs,drumlin_tas) do-place

$(TOP)/5_1_grt.odb: $(TOP)/3_place.odb $(TOP_STAMPS)/route
	$(call orfs,drumlin_tas) do-cts do-5_1_grt

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(TOP_STAMPS)/detail
	$(call route_stage,drumlin_tas)

# finishing, with the supply bridges at the die's edges removed before the final report (flow/common/supply_stubs.tcl)
$(TOP_STAMPS)/final: FORCE
	python3 flow/stamp.py $@ flow/common/supply_stubs.tcl

$(TOP)/6_final.odb: $(TOP)/5_route.odb $(STATION_FINAL)/6_final.odb $(TOP_STAMPS)/final
	$(call orfs,drumlin_tas) POST_DENSITY_FILL_TCL=$(PROJECT_ROOT)/flow/common/supply_stubs.tcl do-6_1_fill
	$(call orfs,drumlin_tas) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# top ECO: the station's scripted stage in the variant eco, then rounds in the variants eco2 to eco6, each on
# the one before; eco6's 6_final is the top's final layout. The first round judges the nets that it
# makes by wire-load models and left offset register inputs 0.28 ns short of setup once extracted (run
# top-eco-8); each later round reads those nets from a new extraction. The third sizes buffers by their
# extracted load and the reset trees (flow/eco/top_eco3.tcl); the fourth puts a buffer beside each of station
# 0's scan input ports (flow/eco/top_eco4.tcl, run top-eco-14); the fifth splits a clock leaf whose far
# registers saw a slow clock edge (flow/eco/top_eco5.tcl, run top-axi-5) and reads every database
# without the copies of the ports' access points that each route leaves (flow/eco/port_access_points.tcl), and its result declares each
# TopMetal1 supply column whole as a pin (flow/common/supply_pins.tcl); the sixth gives the registers of a
# clock leaf over the kit's fanout limit, counted as sign-off counts it, to a sibling leaf, and repairs the
# hold paths that the fifth's splits shift (flow/eco/top_eco6.tcl).
TOP_ECO := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco
TOP_ECO2 := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco2
TOP_ECO3 := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco3
TOP_ECO4 := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco4
TOP_ECO5 := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco5
TOP_ECO6 := $(BUILD)/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6
TOP_FINAL := $(TOP_ECO6)

$(TOP_ECO6)/6_final.odb: $(TOP_ECO5)/6_final.odb $(TOP_STAMPS)/eco6
	$(call eco_stage,drumlin_tas,eco6,$(TOP_ECO6),top_eco6.tcl,$(TOP_ECO5))
	cp $(TOP)/6_final.sdc $(TOP_ECO6)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO6)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco6 do-6_report do-gds

$(TOP_ECO5)/6_final.odb: $(TOP_ECO4)/6_final.odb $(TOP_STAMPS)/eco5
	$(call eco_stage,drumlin_tas,eco5,$(TOP_ECO5),top_eco5.tcl,$(TOP_ECO4))
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco5 run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/supply_pins.tcl RUN_LOG_NAME_STEM=supply_pins
	cp $(TOP)/6_final.sdc $(TOP_ECO5)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO5)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco5 do-6_report do-gds

$(TOP_ECO4)/6_final.odb: $(TOP_ECO3)/6_final.odb $(TOP_STAMPS)/eco4
	$(call eco_stage,drumlin_tas,eco4,$(TOP_ECO4),top_eco4.tcl,$(TOP_ECO3))
	cp $(TOP)/6_final.sdc $(TOP_ECO4)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO4)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco4 do-6_report do-gds

$(TOP_ECO3)/6_final.odb: $(TOP_ECO2)/6_final.odb $(TOP_STAMPS)/eco3
	$(call eco_stage,drumlin_tas,eco3,$(TOP_ECO3),top_eco3.tcl,$(TOP_ECO2))
	cp $(TOP)/6_final.sdc $(TOP_ECO3)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO3)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco3 do-6_report do-gds

$(TOP_ECO2)/6_final.odb: $(TOP_ECO)/6_final.odb $(TOP_STAMPS)/eco2
	$(call eco_stage,drumlin_tas,eco2,$(TOP_ECO2),top_eco2.tcl,$(TOP_ECO))
	cp $(TOP)/6_final.sdc $(TOP_ECO2)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO2)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco2 do-6_report do-gds

$(TOP_ECO)/6_final.odb: $(TOP)/6_final.odb $(TOP_STAMPS)/eco
	$(call eco_stage,drumlin_tas,eco,$(TOP_ECO),top_eco.tcl,$(TOP))
	cp $(TOP)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(call orfs,drumlin_tas) FLOW_VARIANT=eco do-6_report do-gds

$(TOP_STAMPS)/eco: FORCE
	python3 flow/stamp.py $@ flow/eco/eco.tcl flow/eco/top_eco.tcl $(DETAIL_ROUTE_INPUTS)

$(TOP_STAMPS)/eco2: FORCE
	python3 flow/stamp.py $@ flow/eco/top_eco2.tcl

$(TOP_STAMPS)/eco3: FORCE
	python3 flow/stamp.py $@ flow/eco/top_eco3.tcl

$(TOP_STAMPS)/eco4: FORCE
	python3 flow/stamp.py $@ flow/eco/top_eco4.tcl

$(TOP_STAMPS)/eco5: FORCE
	python3 flow/stamp.py $@ flow/eco/top_eco5.tcl flow/eco/port_access_points.tcl flow/common/supply_pins.tcl

$(TOP_STAMPS)/eco6: FORCE
	python3 flow/stamp.py $@ flow/eco/top_eco6.tcl flow/eco/port_access_points.tcl

top-eco: $(TOP_ECO)/6_final.odb

# the top's own views for the chip, one corner a session, with the SDC's driver at the clock ports
TOP_VIEWS := $(BUILD)/drumlin_tas/views
VIEW_CLOCK_DRIVER := sg13g2_buf_4
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

$(TOP_STAMPS)/views: FORCE
	python3 flow/stamp.py $@ flow/common/abstract.tcl flow/handoff/fix_lef.py flow/handoff/lef.py \
		flow/handoff/view_derates.tcl flow/handoff/apply_derates.py flow/handoff/port_slews.tcl flow/handoff/abstract_top.tcl \
		flow/handoff/clock_drivers.py

$(TOP_VIEWS)/drumlin_tas.lef: $(TOP_FINAL)/6_final.odb $(TOP_STAMPS)/views $(RULES_DIR)/rules.tcl
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for corner in slow typ fast; do \
		$(call orfs,drumlin_tas) FLOW_VARIANT=$(notdir $(TOP_FINAL)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff/port_slews.tcl \
			ADDITIONAL_TYP_LIBS=$(STATION_VIEWS)/tas_station_typ.lib \
			RUN_LOG_NAME_STEM=port_slews_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
			VIEWS_DIR=$(TOP_VIEWS) || exit 1; \
		FLOW_VIEW=1 $(call orfs,drumlin_tas) FLOW_VARIANT=$(notdir $(TOP_FINAL)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff/abstract_top.tcl \
			ADDITIONAL_TYP_LIBS=$(STATION_VIEWS)/tas_station_typ.lib \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
			VIEWS_DIR=$(TOP_VIEWS) VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) || exit 1; \
		python3 flow/handoff/clock_drivers.py $(TOP_VIEWS)/drumlin_tas_$$corner.lib --driver $(VIEW_CLOCK_DRIVER) \
			--liberty $(PLATFORM_LIB)/sg13g2_stdcell_$$(case $$corner in slow) echo slow_1p08V_125C;; typ) echo typ_1p20V_25C;; \
			fast) echo fast_1p32V_m40C;; esac).lib || exit 1; \
		FLOW_VIEW=1 $(call orfs,drumlin_tas) FLOW_VARIANT=$(notdir $(TOP_FINAL)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff/view_derates.tcl \
			ADDITIONAL_TYP_LIBS=$(STATION_VIEWS)/tas_station_typ.lib \
			RUN_LOG_NAME_STEM=view_derates_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
			VIEWS_DIR=$(TOP_VIEWS) || exit 1; \
		python3 flow/handoff/apply_derates.py $(TOP_VIEWS)/drumlin_tas_$$corner.lib $(TOP_VIEWS)/drumlin_tas_$$corner.derates || exit 1; \
	done
	test -f $(TOP_VIEWS)/drumlin_tas_fast.lib
	$(PYTHON_EXE) flow/handoff/fix_lef.py --lef $(TOP_VIEWS)/drumlin_tas.lef --gds $(TOP_FINAL)/6_final.gds \
		--rules $(RULES_DIR)/rules.tcl $(RULES_DIR)/tracks.tcl --out $(TOP_VIEWS)/drumlin_tas.lef

top-views: $(TOP_VIEWS)/drumlin_tas.lef

# hand-off views for the chip
HANDOFF := $(BUILD)/handoff

# the rule reports are collected whatever they find; make own-checks judges them
handoff: $(TOP_VIEWS)/drumlin_tas.lef station-views rules
	-$(MAKE) -k rule-reports-routed
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/drumlin_tas.gds
	cp $(TOP_VIEWS)/drumlin_tas.lef $(TOP_VIEWS)/drumlin_tas_*.lib $(TOP_VIEWS)/drumlin_tas_*.spef $(HANDOFF)/
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/drumlin_tas.v
	cp $(STATION_FINAL)/6_final.v $(HANDOFF)/tas_station.v
	cp $(STATION_VIEWS)/tas_station_*.spef $(HANDOFF)/
	cp flow/constraints/drumlin_tas.*.sdc $(HANDOFF)/
	cp $(RULES_DIR)/rules.tcl $(RULES_DIR)/tracks.tcl $(HANDOFF)/
	for level in tas_station drumlin_tas; do \
		mkdir -p $(HANDOFF)/rule_reports/$$level; \
		for report in trunk_layers reserved_tracks padding; do \
			test -s $(BUILD)/reports/$$level/$$report.txt || { echo "no $$report report for $$level"; exit 1; }; \
			cp $(BUILD)/reports/$$level/$$report.txt $(HANDOFF)/rule_reports/$$level/; \
		done; \
	done
	ls -l $(HANDOFF)

top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-route: $(TOP)/5_1_grt.odb
top-detail-route: $(TOP)/5_route.odb
top-final: $(TOP_FINAL)/6_final.odb

# rule reports on one level's database: LEVEL is tas_station or drumlin_tas, ODB defaults to its placed database
LEVEL ?= tas_station
REPORT_ODB = $(or $(ODB),$(call results,$(LEVEL))/3_place.odb)

rule-reports: rules $(if $(ODB),,$(call results,$(LEVEL))/3_place.odb)
	mkdir -p $(BUILD)/reports/$(LEVEL)
	status=0; \
	for report in trunk_layers reserved_tracks padding; do \
		RULES_DIR=$(RULES_DIR) ODB=$(REPORT_ODB) openroad -exit -no_splash flow/rules/report_$$report.tcl \
			> $(BUILD)/reports/$(LEVEL)/$$report.txt 2>&1 || status=1; \
		tail -1 $(BUILD)/reports/$(LEVEL)/$$report.txt; \
	done; \
	exit $$status

# continuous integration: the station from synthesis through global placement, with its checks
ci-flow: station-check rule-reports

# constraints and taps before routing, at each level
early: early-station early-top

early-station: $(STATION)/3_place.odb
	signoff run signoff/tas_station.toml --early $< --out $(BUILD)/signoff/tas_station.early

early-top: $(TOP)/1_synth.odb
	signoff run signoff/drumlin_tas.toml --early $(TOP)/1_2_yosys.v --out $(BUILD)/signoff/drumlin_tas.early

# scan shift through every chain of the routed netlists at both levels
scan:
	bash tests/scan/run.sh

# the project's own checks on the routed levels, each failing on a miss or on input that it can't read
.PHONY: own-checks gated-flops utilization clock-arrivals power-report flat-timing rule-reports-routed \
	rule-reports-station rule-reports-top
own-checks: rule-reports-routed scan flat-timing gated-flops utilization clock-arrivals power-report handoff-check antenna-check

.PHONY: handoff-check handoff-views-check handoff-lef-check
handoff-check: handoff-views-check handoff-lef-check

handoff-views-check:
	bash flow/handoff/check_views.sh $(BUILD)/reports/handoff_views --views $(HANDOFF) \
		--odb $(TOP_FINAL)/6_final.odb --netlist $(HANDOFF)/drumlin_tas.v --station-views $(STATION_VIEWS) --jobs 2

handoff-lef-check:
	$(PYTHON_EXE) flow/handoff/check_lef.py --lef $(HANDOFF)/drumlin_tas.lef --gds $(HANDOFF)/drumlin_tas.gds \
		--rules $(HANDOFF)/rules.tcl $(HANDOFF)/tracks.tcl --report $(BUILD)/reports/handoff_lef.txt

rule-reports-routed: rule-reports-station rule-reports-top

rule-reports-station:
	$(MAKE) rule-reports LEVEL=tas_station ODB=$(STATION_FINAL)/6_final.odb

rule-reports-top:
	$(MAKE) rule-reports LEVEL=drumlin_tas ODB=$(TOP_FINAL)/6_final.odb

# the final netlists leave out the antenna diodes that the SPEF carries, so timing netlists are written here
flat-timing:
	mkdir -p $(BUILD)/reports/flat_netlists
	ODB=$(TOP_FINAL)/6_final.odb NETLIST=$(BUILD)/reports/flat_netlists/drumlin_tas.v \
		openroad -exit -no_splash flow/reports/timing_netlist.tcl
	ODB=$(STATION_FINAL)/6_final.odb NETLIST=$(BUILD)/reports/flat_netlists/tas_station.v \
		openroad -exit -no_splash flow/reports/timing_netlist.tcl
	bash flow/reports/flat_timing.sh $(BUILD)/reports/flat_timing \
		--top-netlist $(BUILD)/reports/flat_netlists/drumlin_tas.v --station-netlist $(BUILD)/reports/flat_netlists/tas_station.v \
		--top-spef-dir $(BUILD)/signoff/drumlin_tas/parasitics --station-spef-dir $(BUILD)/signoff/tas_station/parasitics \
		--station-views $(STATION_VIEWS) --signoff-timing $(BUILD)/signoff/drumlin_tas/timing --jobs 2

gated-flops:
	ODB=$(STATION_FINAL)/6_final.odb openroad -exit -no_splash -threads 4 flow/reports/gated_flops.tcl
	ODB=$(TOP_FINAL)/6_final.odb STATION_ODB=$(STATION_FINAL)/6_final.odb openroad -exit -no_splash -threads 4 flow/reports/gated_flops.tcl

# start utilization is judged where the plan sets it, after placement
utilization:
	ODB=$(STATION)/3_place.odb openroad -exit -no_splash flow/reports/utilization.tcl
	ODB=$(TOP)/3_place.odb openroad -exit -no_splash flow/reports/utilization.tcl

clock-arrivals:
	ODB=$(STATION_FINAL)/6_final.odb openroad -exit -no_splash -threads 4 flow/reports/clock_arrivals.tcl
	ODB=$(TOP_FINAL)/6_final.odb openroad -exit -no_splash -threads 4 flow/reports/clock_arrivals.tcl

power-report:
	bash flow/reports/power/run.sh

# antennas on each level's final GDS, with the metal and gates inside the SRAMs and stations, by a stricter
# run-time copy of the kit's antenna deck (flow/reports/antenna/antenna_check.sh)
ANTENNA_THREADS ?= 4
.PHONY: antenna-check antenna-check-station antenna-check-top
antenna-check: antenna-check-station antenna-check-top

antenna-check-station:
	bash flow/reports/antenna/antenna_check.sh $(STATION_FINAL)/6_final.gds tas_station $(BUILD)/reports/antenna/tas_station \
		--threads $(ANTENNA_THREADS) --odb $(STATION_FINAL)/6_final.odb

antenna-check-top:
	bash flow/reports/antenna/antenna_check.sh $(TOP_FINAL)/6_final.gds drumlin_tas $(BUILD)/reports/antenna/drumlin_tas \
		--threads $(ANTENNA_THREADS) --odb $(TOP_FINAL)/6_final.odb --cell-odb tas_station=$(STATION_FINAL)/6_final.odb
