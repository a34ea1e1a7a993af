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

.PHONY: rules station-synth station-floorplan station-place station-route station-detail-route station-check station-views \
	top-synth top-floorplan top-place ci-flow early early-station early-top rule-reports

# generated rule set
rules: $(RULES_DIR)/rules.tcl

$(RULES_DIR)/rules.tcl: flow/rules/generate_rules.py flow/rules/rules_procs.tcl
	python3 flow/rules/generate_rules.py --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
		--cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --out $(RULES_DIR)

# station
STATION := $(call results,tas_station)
STATION_SDC := flow/constraints/tas_station.func.sdc flow/constraints/tas_station.scan.sdc
STATION_HOOKS := $(wildcard flow/common/*.tcl) flow/tas_station/config.mk $(RULES_DIR)/rules.tcl

$(BUILD)/tas_station/flow.sdc: $(STATION_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(STATION)/1_synth.odb: $(call design_files,designs/tas_station.json) $(BUILD)/tas_station/flow.sdc \
		flow/tas_station/config.mk
	rm -f $(STATION)/clock_period.txt
	$(call orfs,tas_station) $(STATION)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

$(BUILD)/tas_station/plan.tcl: $(STATION)/1_synth.odb flow/floorplan/plan.py
	openroad -python -exit flow/floorplan/plan.py --level station --odb $< \
		--netlist $(STATION)/1_2_yosys.v --die "3049.92 498.96" --out $@

$(STATION)/2_floorplan.odb: $(BUILD)/tas_station/plan.tcl $(STATION_HOOKS)
	$(call orfs,tas_station) do-floorplan

$(STATION)/3_place.odb: $(STATION)/2_floorplan.odb
	$(call orfs,tas_station) do-place

$(STATION)/5_1_grt.odb: $(STATION)/3_place.odb
	$(call orfs,tas_station) do-cts do-5_1_grt

$(STATION)/5_route.odb: $(STATION)/5_1_grt.odb
	$(call orfs,tas_station) do-5_2_route do-5_3_fillcell do-5_route

station-synth: $(STATION)/1_synth.odb
station-floorplan: $(STATION)/2_floorplan.odb
station-place: $(STATION)/3_place.odb
station-route: $(STATION)/5_1_grt.odb
station-detail-route: $(STATION)/5_route.odb

station-check: $(STATION)/3_place.odb
	rm -f $(STATION)/check_placed.ok
	$(call orfs,tas_station) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/checks/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed CHECK_ODB=3_place.odb CHECK_MAX_UTILIZATION=60
	test -f $(STATION)/check_placed.ok

# station timing views and abstract, from the placed database, one corner a session
STATION_VIEWS := $(BUILD)/tas_station/views

$(STATION_VIEWS)/tas_station.lef: $(STATION)/3_place.odb flow/common/abstract.tcl
	for corner in slow typ fast; do \
		FLOW_VIEW=1 $(call orfs,tas_station) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=3_place \
			VIEWS_DIR=$(STATION_VIEWS) || exit 1; \
	done
	test -f $(STATION_VIEWS)/tas_station_fast.lib

station-views: $(STATION_VIEWS)/tas_station.lef

# top
TOP := $(call results,drumlin_tas)
TOP_SDC := flow/constraints/drumlin_tas.func.sdc flow/constraints/drumlin_tas.scan.sdc
TOP_HOOKS := $(wildcard flow/common/*.tcl) flow/drumlin_tas/config.mk $(RULES_DIR)/rules.tcl

$(BUILD)/drumlin_tas/flow.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(TOP)/1_synth.odb: $(call design_files,design.json) $(BUILD)/drumlin_tas/flow.sdc \
		flow/drumlin_tas/config.mk $(STATION_VIEWS)/tas_station.lef
	rm -f $(TOP)/clock_period.txt
	$(call orfs,drumlin_tas) $(TOP)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

$(BUILD)/drumlin_tas/plan.tcl: $(TOP)/1_synth.odb flow/floorplan/plan.py
	openroad -python -exit flow/floorplan/plan.py --level top --odb $< \
		--netlist $(TOP)/1_2_yosys.v --die "3400.32 2079.0" --out $@

$(TOP)/2_floorplan.odb: $(BUILD)/drumlin_tas/plan.tcl $(TOP_HOOKS)
	$(call orfs,drumlin_tas) do-floorplan

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb
	$(call orfs,drumlin_tas) do-place

top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# rule reports on the station's placed database, or a routed one given as ODB
rule-reports: $(STATION)/3_place.odb rules
	for report in trunk_layers reserved_tracks padding; do \
		RULES_DIR=$(RULES_DIR) ODB=$(or $(ODB),$<) openroad -exit -no_splash \
			flow/rules/report_$$report.tcl || exit 1; \
	done

# continuous integration: the station from synthesis through global placement, with its checks
ci-flow: station-check rule-reports

# constraints and taps before routing, at each level
early: early-station early-top

early-station: $(STATION)/3_place.odb
	signoff run signoff/tas_station.toml --early $< --out $(BUILD)/signoff/tas_station.early

early-top: $(TOP)/1_synth.odb
	signoff run signoff/drumlin_tas.toml --early $(TOP)/1_2_yosys.v --out $(BUILD)/signoff/drumlin_tas.early
