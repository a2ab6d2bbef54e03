# Ilmenite-DSC build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
PYTHON ?= python3

# ORFS runs in its own folder, so every path handed to it is absolute.
WORK := $(CURDIR)/build/orfs
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RESULTS := build/orfs/results/ihp-sg13g2/dsc/$(FLOW_VARIANT)
LOGS := build/orfs/logs/ihp-sg13g2/dsc/$(FLOW_VARIANT)
REPORTS := build/orfs/reports/ihp-sg13g2/dsc/$(FLOW_VARIANT)
VIEWS := build/views

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/config.mk

.PHONY: all floorplan-check-spares bench survivors cases model size-by-unit deck-probes antenna-trace \
	drc-extra drc-extra-base routed-picture eco-frozen-check-bad frozen-check-decap-bad signoff ci clean

all: r2_0-eco

# Stages
# A stage restarts when the content of its own inputs changes, or when the stage
# before it was redone. The inputs are kept as checksums under build/, because a
# fresh checkout gives every file a new date. ORFS is called through its do-
# targets only, so that it never judges by dates itself.
STAMPS := build/stamps/$(FLOW_VARIANT)
floorplan_INPUTS := flow/layer_rc.tcl flow/make_tracks.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Timing rounds of the 133.3 MHz revision
# Round N runs eco/roundN.tcl from the routed database of the round before.
ECO_ROUNDS := 1 2
$(foreach round,$(ECO_ROUNDS),$(eval round$(round)_INPUTS := eco/round$(round).tcl eco/procs.tcl flow/route_eco.tcl))

# Release 2 implementation
# The RTL under rtl/ implemented from synthesis in the flow variant r2_0
# (flow/config_r2_0.mk): release 1.0's floorplan, macro and grid scripts and
# pin places, a clock tree of its own (flow/r2_0/clock_tree.tcl), spare and
# decap cells, timing-driven placement, and a route stage that routes once and
# repairs in rounds of a process each (flow/r2_0/route_round.tcl).
R2_0 := build/orfs/results/ihp-sg13g2/dsc/r2_0
R2_0_LOGS := build/orfs/logs/ihp-sg13g2/dsc/r2_0
R2_0_REPORTS := build/orfs/reports/ihp-sg13g2/dsc/r2_0
R2_0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_r2_0.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=r2_0 NUM_CORES=$(NUM_CORES)
R2_0_ROUNDS ?= 12
r2_0_synth_INPUTS := $(RTL) constraints/dsc_func.sdc flow/config.mk flow/config_r2_0.mk
r2_0_floorplan_INPUTS := $(floorplan_INPUTS) flow/r2_0/pins_r1_0.tcl
r2_0_place_INPUTS := flow/scan_stitch.tcl flow/r2_0/pins.tcl flow/r2_0/global_place.tcl flow/r2_0/spares.tcl
r2_0_cts_INPUTS := flow/r2_0/cts.tcl flow/r2_0/clock_tree.tcl flow/r2_0/clock_report.tcl
r2_0_route_INPUTS := flow/fastroute.tcl flow/r2_0/fastroute.tcl flow/r2_0/post_grt.tcl flow/r2_0/decap.tcl flow/r2_0/legalize.tcl \
	flow/r2_0/route_stage.sh flow/r2_0/route_round.tcl flow/r2_0/route_repair.tcl flow/route_eco.tcl \
	flow/r2_0/clock_balance.tcl flow/r2_0/size_for_slew.tcl
.PHONY: r2_0-synth r2_0-floorplan r2_0-place r2_0-cts r2_0-route r2_0-final

$(R2_0)/1_synth.odb: $(STAMPS)/r2_0_synth.sha256
	$(R2_0_ORFS) clean_synth
	$(R2_0_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(R2_0)/2_floorplan.odb: $(R2_0)/1_synth.odb $(STAMPS)/r2_0_floorplan.sha256
	$(R2_0_ORFS) clean_floorplan
	$(R2_0_ORFS) do-floorplan

$(R2_0)/3_3_place_gp.odb: $(R2_0)/2_floorplan.odb $(STAMPS)/r2_0_place.sha256
	$(R2_0_ORFS) clean_place
	$(R2_0_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R2_0)/3_place.odb: $(R2_0)/3_3_place_gp.odb
	$(R2_0_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The clock tree is the project's (flow/r2_0/cts.tcl), in a flow session of its own.
$(R2_0)/4_cts.odb: $(R2_0)/3_place.odb $(STAMPS)/r2_0_cts.sha256
	rm -f $(R2_0)/4_1_cts.odb $(R2_0)/4_cts.odb
	$(R2_0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/r2_0/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $(R2_0)/4_1_cts.odb -a -f $(R2_0)/4_cts.sdc
	cp $(R2_0)/4_1_cts.odb $(R2_0)/4_cts.odb

# Global routing with its repairs, one detailed routing with the decaps in,
# then repair rounds of a process each (flow/r2_0/route_stage.sh)
$(R2_0)/5_2_route.odb: $(R2_0)/4_cts.odb $(STAMPS)/r2_0_route.sha256
	$(R2_0_ORFS) clean_route
	ORFS="$(R2_0_ORFS)" RESULTS=$(R2_0) LOGS=$(R2_0_LOGS) ROUNDS=$(R2_0_ROUNDS) flow/r2_0/route_stage.sh

$(R2_0)/6_final.gds: $(R2_0)/5_2_route.odb
	$(R2_0_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(R2_0_ORFS) do-finish
	$(R2_0_ORFS) do-gds

# Timing rounds of the 133.3 MHz revision: release 1.0's round
# scripts, unchanged, in the flow variants r2_0_eco1 and r2_0_eco2, from
# the routed base.
R2_0_ECO_RESULTS = build/orfs/results/ihp-sg13g2/dsc/r2_0_eco$(1)
R2_0_ECO_START = $(if $(filter 1,$(1)),$(R2_0),$(call R2_0_ECO_RESULTS,$(shell expr $(1) - 1)))
R2_0_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_r2_0.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=r2_0_eco$(1) NUM_CORES=$(NUM_CORES)

define r2_0_eco_round
$(call R2_0_ECO_RESULTS,$(1))/6_final.gds: $(call R2_0_ECO_START,$(1))/6_final.gds $(STAMPS)/round$(1).sha256
	mkdir -p $(call R2_0_ECO_RESULTS,$(1))
	cp $(call R2_0_ECO_START,$(1))/6_final.odb $(call R2_0_ECO_RESULTS,$(1))/eco_start.odb
	cp $(call R2_0_ECO_START,$(1))/6_final.sdc $(call R2_0_ECO_RESULTS,$(1))/eco_start.sdc
	rm -f $(call R2_0_ECO_RESULTS,$(1))/6_1_fill.odb
	$(call R2_0_ECO_ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/round$(1).tcl RUN_LOG_NAME_STEM=eco_round$(1) \
		CORNERS="slow typ fast"
	test -f $(call R2_0_ECO_RESULTS,$(1))/6_1_fill.odb
	cp $(call R2_0_ECO_RESULTS,$(1))/6_1_fill.sdc $(call R2_0_ECO_RESULTS,$(1))/6_final.sdc
	$(call R2_0_ECO_ORFS,$(1)) do-6_report
	$(call R2_0_ECO_ORFS,$(1)) do-gds
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call r2_0_eco_round,$(round))))
R2_0_ECO_LAST := r2_0_eco$(lastword $(ECO_ROUNDS))
.PHONY: r2_0-eco
r2_0-eco: $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.gds

r2_0-synth: $(R2_0)/1_synth.odb
r2_0-floorplan: $(R2_0)/2_floorplan.odb
r2_0-place: $(R2_0)/3_place.odb
r2_0-cts: $(R2_0)/4_cts.odb
r2_0-route: $(R2_0)/5_2_route.odb
r2_0-final: $(R2_0)/6_final.gds

# Hand-off views
# One set a revision: the routed base at 128 MHz in build/views/dsc_r2_0 and its
# last timing round at 133.3 MHz in build/views/dsc_eco_r2_0. Each timing view
# and its clock latencies are written in a session of its own (flow/views.tcl).
VIEWS_VARIANT_dsc_r2_0 ?= r2_0
VIEWS_PERIOD_dsc_r2_0 ?= 7.8125
VIEWS_CONFIG_dsc_r2_0 := flow/config_r2_0.mk
VIEWS_VARIANT_dsc_eco_r2_0 ?= $(R2_0_ECO_LAST)
VIEWS_PERIOD_dsc_eco_r2_0 ?= 7.5
VIEWS_CONFIG_dsc_eco_r2_0 := flow/config_r2_0.mk
VIEWS_SETS_R2_0 := dsc_r2_0 dsc_eco_r2_0
VIEWS_RESULTS = build/orfs/results/ihp-sg13g2/dsc/$(VIEWS_VARIANT_$(1))
VIEWS_ORFS = CORE_PERIOD=$(VIEWS_PERIOD_$(1)) VIEWS_DIR=$(CURDIR)/$(VIEWS)/$(1) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(or $(VIEWS_CONFIG_$(1)),flow/config.mk) WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VIEWS_VARIANT_$(1)) NUM_CORES=$(NUM_CORES)
VIEWS_CLOCKS := $(shell sed -n 's/^create_clock -name \([a-z_]*\) .*/\1/p' constraints/dsc_func.sdc)
VIEWS_OPEN_KEEPOUT := openroad -python -no_splash -exit -threads 1 scripts/open_keepout.py
.PHONY: $(addprefix views-,$(VIEWS_SETS_R2_0))

$(foreach set,$(VIEWS_SETS_R2_0),$(eval views-$(set): $(call VIEWS_RESULTS,$(set))/6_final.gds))

# The functional SDC is handed off at the set's own period.
$(addprefix views-,$(VIEWS_SETS_R2_0)): views-%:
	rm -rf $(VIEWS)/$* $(VIEWS)/$*_abstract.lef && mkdir -p $(VIEWS)/$*
	for corner in slow typ fast; do \
		$(call VIEWS_ORFS,$*) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	cp $(call VIEWS_RESULTS,$*)/6_final.odb $(VIEWS)/$*/dsc.odb
	$(VIEWS_OPEN_KEEPOUT) --odb $(VIEWS)/$*/dsc.odb --abstract $(VIEWS)/$*_abstract.lef \
		--keepout $(VIEWS_KEEPOUT) --out $(VIEWS)/$*/dsc.lef
	cp $(call VIEWS_RESULTS,$*)/6_final.gds $(VIEWS)/$*/dsc.gds
	cp $(call VIEWS_RESULTS,$*)/6_final.v $(VIEWS)/$*/dsc.v
	cp $(call VIEWS_RESULTS,$*)/6_final.spef $(VIEWS)/$*/dsc.spef
	sed 's/^set core_period .*/set core_period $(VIEWS_PERIOD_$*)/' constraints/dsc_func.sdc > $(VIEWS)/$*/dsc_func.sdc
	grep -qx 'set core_period $(VIEWS_PERIOD_$*)' $(VIEWS)/$*/dsc_func.sdc
	cp constraints/dsc_shift.sdc $(VIEWS)/$*/dsc_shift.sdc

# Ports, outline, keep-out, pin order and corner order of each set, and the ECO
# set against the base in ports, pin order and outline. Both sets are judged
# even when the first fails. A second argument to VIEWS_CHECK replaces the LEF.
VIEWS_DIE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))

# The keep-out's north-east corner in um. The die is divided in database units
# (1000 a micron) as flow/floorplan.tcl divides it, and open_keepout.py holds
# the result against the database's blockage and obstructions.
VIEWS_KEEPOUT := $(shell echo $(VIEWS_DIE) | \
	awk '{x = int($$1 * 1000 + 0.5); y = int($$2 * 1000 + 0.5); printf "%.3f %.3f", int(x / 5) / 1000, int(y / 4) / 1000}')
VIEWS_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_BAD := build/views_bad
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --netlist $(1)/dsc.v --lef $(or $(2),$(1)/dsc.lef) --pins $(1)/dsc_pins.csv \
	--die $(VIEWS_DIE) --keepout $(VIEWS_KEEPOUT) --obs-layers $(VIEWS_OBS_LAYERS) \
	--slow $(1)/dsc_slow.lib --typ $(1)/dsc_typ.lib

# Picture of the 133.3 MHz revision for the run records, reduced to 900 pixels wide
routed-picture: $(R2_0_FROZEN_SOURCE)
	QT_QPA_PLATFORM=offscreen DB=$(R2_0_FROZEN_SOURCE) PNG=build/routed_full.png \
		openroad -gui -no_splash flow/layout_png.tcl
	convert build/routed_full.png -resize 900x -colors 256 PNG8:build/routed.png


# Spare flops of the release 2 implementation, added to a copy of the placed database, are left
# out of "every register on a chain"; a functional flop taken off its chain in
# a second copy must still fail it, by name.
FLOORPLAN_SPARES ?= build/floorplan_spares
floorplan-check-spares: DB ?= $(R2_0)/3_3_place_gp.odb
floorplan-check-spares: FLOORPLAN ?= $(R2_0)/2_floorplan.odb
floorplan-check-spares:
	rm -rf $(FLOORPLAN_SPARES) && mkdir -p $(FLOORPLAN_SPARES)
	openroad -python -no_splash -exit -threads 1 tests/cases/floorplan_bad/spare_bad.py $(DB) $(FLOORPLAN_SPARES) \
		> $(FLOORPLAN_SPARES)/spare_bad.log 2>&1
	grep -v '^\[' $(FLOORPLAN_SPARES)/spare_bad.log
	$(PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_SPARES)/spares.odb --floorplan $(FLOORPLAN) \
		--config flow/config.mk > $(FLOORPLAN_SPARES)/spares.log || true
	grep '^PASS  every register on a chain (0 left out; [1-9][0-9]* spare registers not counted)$$' \
		$(FLOORPLAN_SPARES)/spares.log
	! $(PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_SPARES)/loose.odb --floorplan $(FLOORPLAN) \
		--config flow/config.mk > $(FLOORPLAN_SPARES)/loose.log
	grep -F "FAIL  every register on a chain (1 left out, e.g. $$(cat $(FLOORPLAN_SPARES)/loose.txt);" \
		$(FLOORPLAN_SPARES)/loose.log

# Sign-off's DRC of the last ECO round with the kit's extra rule groups too,
# which a release of a block this size leaves out (over two hours)
DRC_EXTRA := build/drc_extra
# A copy of one sign-off configuration ($(1)) with the extra rule groups on
define drc_extra_config
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/dsc_common.toml > $(DRC_EXTRA)/dsc_common.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/dsc_common.toml
	sed 's|"signoff/dsc_common.toml"|"$(DRC_EXTRA)/dsc_common.toml"|' signoff/$(1).toml > $(DRC_EXTRA)/$(1).toml
	grep -q '"$(DRC_EXTRA)/dsc_common.toml"' $(DRC_EXTRA)/$(1).toml
endef
drc-extra:
	$(call drc_extra_config,dsc_eco_r2_0)
	signoff run $(DRC_EXTRA)/dsc_eco_r2_0.toml --only drc -j $(NUM_CORES) --out build/signoff/drc_extra

# The same on the routed base
drc-extra-base:
	$(call drc_extra_config,dsc_r2_0)
	signoff run $(DRC_EXTRA)/dsc_r2_0.toml --only drc -j $(NUM_CORES) --out build/signoff/drc_extra_base

# The kit's density deck and a stricter antenna deck on a variant's GDS,
# outside sign-off (FLOW_VARIANT=r2_0 or r2_0_eco2)
deck-probes:
	sh scripts/deck_probes.sh $(RESULTS)/6_final.gds build/probes/$(FLOW_VARIANT)

# OpenROAD's antenna figures for the nets into the gates that the strict deck
# flags (after deck-probes on the same variant)
PROBES := build/probes/$(FLOW_VARIANT)
antenna-trace:
	ODB=$(RESULTS)/6_final.odb POINTS=$(PROBES)/antenna_strict.txt PLACES=$(PROBES)/antenna_places.txt \
		openroad -no_splash -exit scripts/antenna_trace.tcl > $(PROBES)/antenna_trace.log 2>&1
	$(PYTHON) scripts/antenna_trace.py $(PROBES)/antenna_places.txt $(PROBES)/antenna_trace.log > $(PROBES)/antenna_trace.txt
	cat $(PROBES)/antenna_trace.txt

# Verification
# The bench's own script runs the runs that design.json lists, one call a run,
# since its built-in list is release 1.0's (corners in place of corners_r1_1
# and formats).
bench:
	mkdir -p build; status=0; \
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > build/bench_runs.txt; \
	test -s build/bench_runs.txt || status=1; \
	while read -r args; do tb/run_bench.sh $$args +verilator+quiet || status=1; done < build/bench_runs.txt; \
	exit $$status

# Unit benches that catch the mutants that the top-level bench lets pass
survivors:
	sh tests/unit/run_survivors.sh

cases:
	$(PYTHON) -m model.make_cases

model:
	$(MAKE) -C model/murphi

# Logic cells by unit, from the flow's synthesis settings with every instance of
# the top kept as a module. ORFS prints the settings, and no flow stage runs.
.PHONY: size-by-unit
SIZE_DIR := build/size_by_unit
SIZE_SETTINGS := DESIGN_NAME VERILOG_FILES LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS CLKGATE_MAP_FILE \
	LATCH_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS ABC_DRIVER_CELL ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT \
	TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS SCRIPTS_DIR FLOW_HOME SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
	SYNTH_INSBUF SYNTH_GUT SYNTH_MOCK_LARGE_MEMORIES SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SYNTH_RETIME_MODULES \
	SYNTH_ARGS SYNTH_OPERATIONS_ARGS SYNTH_WRAPPED_OPERATORS SWAP_ARITH_OPERATORS ADDER_MAP_FILE \
	DFF_LIB_FILE DFF_MAP_FILE VERILOG_DEFINES VERILOG_INCLUDE_DIRS VERILOG_TOP_PARAMS SYNTH_SLANG_ARGS

size-by-unit:
	rm -rf $(SIZE_DIR) && mkdir -p $(SIZE_DIR)
	$(ORFS) $(addprefix print-,$(SIZE_SETTINGS)) > $(SIZE_DIR)/flow_settings.txt
	SETTINGS=$(SIZE_DIR)/flow_settings.txt OUT=$(SIZE_DIR) yosys -q -l $(SIZE_DIR)/yosys.log -c scripts/size_by_unit.tcl

# The frozen-layout check (macros, power grid and clock tree that each timing
# round keeps) must fail on copies of the last round with one of them changed.
FROZEN_CHECK = openroad -python -no_splash -exit -threads 1 scripts/check_frozen_layout.py
FROZEN_SOURCE = $(R2_0_FROZEN_SOURCE)
FROZEN_BAD := build/eco_frozen_bad

# The intact copy and the resized leaf buffer must pass.
eco-frozen-check-bad:
	rm -rf $(FROZEN_BAD) && mkdir -p $(FROZEN_BAD)
	openroad -python -no_splash -exit -threads 1 tests/cases/frozen_bad/make_bad.py $(FROZEN_SOURCE) $(FROZEN_BAD) \
		> $(FROZEN_BAD)/make_bad.log 2>&1
	grep -v '^\[' $(FROZEN_BAD)/make_bad.log
	START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/intact.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/intact.log 2>&1
	grep -q '^frozen layout check: 0 failures' $(FROZEN_BAD)/intact.log
	START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/leaf_buffer.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/leaf_buffer.log 2>&1
	grep -q '^allowed  leaf buffer .* sg13g2_buf_16 at .* -> sg13g2_buf_4 at ' $(FROZEN_BAD)/leaf_buffer.log
	! START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/macro_moved.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/macro_moved.log 2>&1
	grep -q '^FAIL  macros changed: 1 of 8 ' $(FROZEN_BAD)/macro_moved.log
	! START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/vdd_via.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/vdd_via.log 2>&1
	grep -q '^FAIL  VDD special wires changed: 1 removed' $(FROZEN_BAD)/vdd_via.log
	! START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/clock_buffer.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/clock_buffer.log 2>&1
	grep -q '^FAIL  clock-tree cells changed: 1 ' $(FROZEN_BAD)/clock_buffer.log
	! START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/clock_wire.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/clock_wire.log 2>&1
	grep -q '^FAIL  clock wires changed: 1 of ' $(FROZEN_BAD)/clock_wire.log
	! START=$(FROZEN_SOURCE) FINAL=$(FROZEN_BAD)/missing.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/missing.log 2>&1
	grep -q '^FAIL  no final database' $(FROZEN_BAD)/missing.log

# A LOCKED decap and a spare cell are added to copies of the last round, so that
# the case works on a database without any of its own. Two copies with both in
# place must pass; a final copy without the decap, with the decap unlocked or
# with the spare cell moved must fail.
FROZEN_DECAP_BAD ?= build/frozen_decap_bad
frozen-check-decap-bad:
	rm -rf $(FROZEN_DECAP_BAD) && mkdir -p $(FROZEN_DECAP_BAD)
	openroad -python -no_splash -exit -threads 1 tests/cases/frozen_bad/make_bad.py $(FROZEN_SOURCE) $(FROZEN_DECAP_BAD) \
		probe_start probe_kept decap_removed decap_unlocked spare_moved > $(FROZEN_DECAP_BAD)/make_bad.log 2>&1
	grep -v '^\[' $(FROZEN_DECAP_BAD)/make_bad.log
	START=$(FROZEN_DECAP_BAD)/probe_start.odb FINAL=$(FROZEN_DECAP_BAD)/probe_kept.odb $(FROZEN_CHECK) \
		> $(FROZEN_DECAP_BAD)/probe_kept.log 2>&1
	grep '^5 decap and spare cells: PASS, [1-9][0-9]* decaps and [1-9][0-9]* spare cells compared$$' \
		$(FROZEN_DECAP_BAD)/probe_kept.log
	grep -q '^frozen layout check: 0 failures' $(FROZEN_DECAP_BAD)/probe_kept.log
	! START=$(FROZEN_DECAP_BAD)/probe_start.odb FINAL=$(FROZEN_DECAP_BAD)/decap_removed.odb $(FROZEN_CHECK) \
		> $(FROZEN_DECAP_BAD)/decap_removed.log 2>&1
	grep '^FAIL  decap cells changed: 1 removed (decap_probe)$$' $(FROZEN_DECAP_BAD)/decap_removed.log
	! START=$(FROZEN_DECAP_BAD)/probe_start.odb FINAL=$(FROZEN_DECAP_BAD)/decap_unlocked.odb $(FROZEN_CHECK) \
		> $(FROZEN_DECAP_BAD)/decap_unlocked.log 2>&1
	grep "^FAIL  decap cells changed: 1 changed (decap_probe .*'LOCKED') -> .*'PLACED'))$$" \
		$(FROZEN_DECAP_BAD)/decap_unlocked.log
	! START=$(FROZEN_DECAP_BAD)/probe_start.odb FINAL=$(FROZEN_DECAP_BAD)/spare_moved.odb $(FROZEN_CHECK) \
		> $(FROZEN_DECAP_BAD)/spare_moved.log 2>&1
	grep '^FAIL  spare cells changed: 1 changed (spare_c99_r99_inv_2_0 ' $(FROZEN_DECAP_BAD)/spare_moved.log

# Own checks of the release 2 implementation
# The checks of releases 1.0 and 1.1 on this implementation's databases, with
# the views held to release 1.0's pin file, the spare and decap cells held by
# the timing rounds, and the clock tree, clock power and route stage held to
# their targets.
R2_0_FROZEN_SOURCE = $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.odb
R2_0_REPORTS_RELEASE ?= build/signoff/%_release/report.json
.PHONY: views-r2_0 views-latency-r2_0 views-check-r2_0 views-check-bad-r2_0 floorplan-check-r2_0 scan-r2_0 \
	scan-bad-r2_0 xcheck-r2_0 xcheck-bad-r2_0 ci-flow-r2_0 ci-checks-bad power-sources-r2_0 wires-check-r2_0 frozen-check-r2_0 clock-spread-r2_0 \
	clock-power-check clock-power-check-bad antenna-margin-r2_0 antenna-margin-bad route-repeat-check route-repeat-check-bad eco-check-r2_0

views-r2_0: $(addprefix views-,$(VIEWS_SETS_R2_0))
	$(MAKE) views-latency-r2_0 views-check-r2_0

views-latency-r2_0:
	$(PYTHON) scripts/clock_latency.py --clocks $(VIEWS_CLOCKS) --csv $(VIEWS)/dsc_r2_0_latency.csv \
		$(foreach set,$(VIEWS_SETS_R2_0),--revision $(VIEWS_VARIANT_$(set)) $(VIEWS)/$(set))

# Each set against release 1.0's pin file, and the 133.3 MHz set against the
# 128 MHz set in ports, pin order and outline
views-check-r2_0:
	status=0; \
	$(call VIEWS_CHECK,$(VIEWS)/dsc_r2_0) --fast $(VIEWS)/dsc_r2_0/dsc_fast.lib \
		--pin-file flow/r2_0/pins_r1_0.tcl || status=1; \
	$(call VIEWS_CHECK,$(VIEWS)/dsc_eco_r2_0) --fast $(VIEWS)/dsc_eco_r2_0/dsc_fast.lib \
		--pin-file flow/r2_0/pins_r1_0.tcl \
		--base-netlist $(VIEWS)/dsc_r2_0/dsc.v --base-lef $(VIEWS)/dsc_r2_0/dsc.lef \
		--base-pins $(VIEWS)/dsc_r2_0/dsc_pins.csv || status=1; \
	exit $$status

# Two pins swapped in a copy of the pin file must fail the check.
views-check-bad-r2_0:
	mkdir -p $(VIEWS_BAD)
	sed -e 's/{cmd_data\[0\]}/{swapped}/' -e 's/{cmd_data\[1\]}/{cmd_data[0]}/' -e 's/{swapped}/{cmd_data[1]}/' \
		flow/r2_0/pins_r1_0.tcl > $(VIEWS_BAD)/pins_r1_0.tcl
	! cmp -s flow/r2_0/pins_r1_0.tcl $(VIEWS_BAD)/pins_r1_0.tcl
	! $(call VIEWS_CHECK,$(VIEWS)/dsc_r2_0) --fast $(VIEWS)/dsc_r2_0/dsc_fast.lib \
		--pin-file $(VIEWS_BAD)/pins_r1_0.tcl > $(VIEWS_BAD)/pin_file.log
	grep -q '^FAIL pin cmd_data\[0\]: LEF has .*, the pin file ' $(VIEWS_BAD)/pin_file.log
	grep -q '^FAIL pin cmd_data\[1\]: LEF has .*, the pin file ' $(VIEWS_BAD)/pin_file.log

# The placed database with its spares against the floorplan plan, the
# plan's bad settings, and a functional flop off its chain among the spares
floorplan-check-r2_0: $(R2_0)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --db $(R2_0)/3_3_place_gp.odb \
		--floorplan $(R2_0)/2_floorplan.odb --config flow/config.mk | tee $(R2_0_REPORTS)/floorplan_check.log
	grep -q '^floorplan check: 0 failures' $(R2_0_REPORTS)/floorplan_check.log
	grep -q '^PASS  every register on a chain (0 left out; [1-9][0-9]* spare registers not counted)' \
		$(R2_0_REPORTS)/floorplan_check.log
	! $(PYTHON) scripts/check_floorplan.py --db $(R2_0)/3_3_place_gp.odb \
		--floorplan $(R2_0)/2_floorplan.odb --config tests/cases/floorplan_bad/config.mk \
		> $(R2_0_REPORTS)/floorplan_check_bad.log
	grep -q '^FAIL  top signal layer' $(R2_0_REPORTS)/floorplan_check_bad.log
	grep -q '^FAIL  eight scan chains' $(R2_0_REPORTS)/floorplan_check_bad.log
	$(MAKE) floorplan-check-spares DB=$(R2_0)/3_3_place_gp.odb FLOORPLAN=$(R2_0)/2_floorplan.odb \
		FLOORPLAN_SPARES=build/floorplan_spares_r2_0

# The CI checks must still fail on a functional register whose clock pin is
# open, now that they leave the spare flops' clock pins out.
CI_BAD := build/orfs/results/ihp-sg13g2/dsc/r2_0_ci_bad
ci-checks-bad: $(R2_0)/3_3_place_gp.odb
	rm -rf $(CI_BAD) && mkdir -p $(CI_BAD)
	cp $(R2_0)/2_floorplan.sdc $(CI_BAD)/
	openroad -python -no_splash -exit -threads 1 tests/cases/ci_bad/unclock.py $(R2_0)/3_3_place_gp.odb \
		$(CI_BAD)/3_3_place_gp.odb $(CI_BAD)/unclocked.txt > $(CI_BAD)/unclock.log 2>&1
	! DB=3_3_place_gp.odb $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_r2_0.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=r2_0_ci_bad NUM_CORES=$(NUM_CORES) \
		run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks > $(CI_BAD)/ci_checks.out 2>&1
	grep -q '^CI checks: [1-9][0-9]* failures' build/orfs/logs/ihp-sg13g2/dsc/r2_0_ci_bad/ci_checks.log
	grep -qF "CI FAIL: check_setup:   $$(tr -d '\\' < $(CI_BAD)/unclocked.txt)/CLK" \
		build/orfs/logs/ihp-sg13g2/dsc/r2_0_ci_bad/ci_checks.log
	@echo "CI checks: the open clock pin of $$(tr -d '\\' < $(CI_BAD)/unclocked.txt) failed them, as it must"

# CI flow: synthesis through global placement, then the checks
# on the placed database
ci-flow-r2_0: $(R2_0)/3_3_place_gp.odb
	DB=3_3_place_gp.odb $(R2_0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	grep -q '^CI checks: 0 failures' $(R2_0_LOGS)/ci_checks.log
	! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(R2_0_LOGS)/2_1_floorplan.log $(R2_0_LOGS)/ci_checks.log

scan-r2_0: $(R2_0)/6_final.gds $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.gds
	SCAN_BUILD=$(CURDIR)/build/scan_r2_0 tests/scan/run.sh $(R2_0)/6_final.v
	SCAN_BUILD=$(CURDIR)/build/scan_r2_0_eco tests/scan/run.sh $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.v

scan-bad-r2_0: $(R2_0)/6_final.gds
	SCAN_BUILD=$(CURDIR)/build/scan_r2_0 tests/scan/run_bad.sh $(R2_0)/6_final.v

xcheck-r2_0: $(R2_0)/1_synth.odb
	XCHECK_BUILD=$(CURDIR)/build/xcheck_r2_0 tests/xcheck/run.sh $(R2_0)/1_2_yosys.v

xcheck-bad-r2_0: $(R2_0)/1_synth.odb
	XCHECK_BUILD=$(CURDIR)/build/xcheck_r2_0 tests/xcheck/run_bad.sh $(R2_0)/1_2_yosys.v

# The implementation keeps release 1.0's grid, so its feed points must come out the same.
power-sources-r2_0: $(R2_0)/6_final.gds
	DB=$(R2_0)/6_final.odb OUT=signoff/dsc_power.toml openroad -no_splash -exit flow/power_sources.tcl
	git diff --exit-code signoff/dsc_power.toml

wires-check-r2_0: $(R2_0)/6_final.gds $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.gds
	DB=$(R2_0)/6_final.odb openroad -python -no_splash -exit scripts/check_wires.py
	DB=$(R2_0_FROZEN_SOURCE) openroad -python -no_splash -exit scripts/check_wires.py

# Each timing round against its start, with the decap and spare cells held
frozen-check-r2_0:
	status=0; \
	for round in $(ECO_ROUNDS); do \
		results=$(call R2_0_ECO_RESULTS,$$round); \
		log=build/orfs/reports/ihp-sg13g2/dsc/r2_0_eco$$round/frozen_layout.log; \
		mkdir -p $$(dirname $$log); \
		START=$$results/eco_start.odb FINAL=$$results/6_final.odb $(FROZEN_CHECK) > $$log 2>&1; \
		result=$$?; \
		echo "== round $$round ($$log)"; grep -v '^\[' $$log; \
		[ $$result -eq 0 ] && grep -q '^frozen layout check: 0 failures' $$log || status=1; \
		grep -q '^5 decap and spare cells: PASS, [1-9][0-9]* decaps and [1-9][0-9]* spare cells compared' $$log || status=1; \
	done; \
	exit $$status

# core_clk's latency spread and largest latency at the slow corner, against
# the targets of 0.30 ns and 2.0 ns
CLOCK_SPREAD_MAX ?= 0.30
CLOCK_LATENCY_MAX ?= 2.0
clock-spread-r2_0: $(R2_0)/6_final.gds
	CORE_PERIOD=7.8125 $(R2_0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread CORNERS=slow
	awk -v spread=$(CLOCK_SPREAD_MAX) -v largest=$(CLOCK_LATENCY_MAX) \
		'/^core_clk registers: [0-9]+, latency / { found = 1; low = $$5; high = $$7; \
		 printf "core_clk latency %.3f to %.3f ns: spread %.3f (at most %.2f), largest %.3f (at most %.2f)\n", \
		   low, high, high - low, spread, high, largest; \
		 if (high - low > spread || high > largest) failed = 1 } \
		 END { if (!found) print "FAIL no latency line"; exit (!found || failed) }' $(R2_0_LOGS)/clock_spread.log

# The clock network's power on the workload (sign-off's Clock group) must be
# under release 1.1's, from the power figures of release 1.1's release run (runs/r20/power.csv, written by
# scripts/check_clock_power.py --write from that run's sign-off reports).
clock-power-check:
	$(PYTHON) scripts/check_clock_power.py --report $(subst %,dsc_r2_0,$(R2_0_REPORTS_RELEASE)) \
		--record runs/r20/power.csv --against dsc_r1_1
	$(PYTHON) scripts/check_clock_power.py --report $(subst %,dsc_eco_r2_0,$(R2_0_REPORTS_RELEASE)) \
		--record runs/r20/power.csv --against dsc_eco_r1_1

# The route stage's DEF checksum, header aside, against the one recorded in
# runs/r2_0_route.sha256 (release 2.1's, from its build R28 and the trial before it)
route-repeat-check: $(R2_0)/5_2_route.odb
	DB=$(R2_0)/5_2_route.odb DEF=$(R2_0)/5_2_route.def openroad -no_splash -exit -threads 1 scripts/write_def.tcl \
		> $(R2_0_LOGS)/write_def.log 2>&1
	scripts/check_route_sum.sh $(R2_0)/5_2_route.def runs/r2_0_route.sha256

# The comparison must fail on a record with one digit changed.
route-repeat-check-bad: $(R2_0)/5_2_route.odb
	mkdir -p build/route_repeat_bad
	test -s $(R2_0)/5_2_route.def
	sed 's/^./x/' runs/r2_0_route.sha256 > build/route_repeat_bad/record.sha256
	! scripts/check_route_sum.sh $(R2_0)/5_2_route.def build/route_repeat_bad/record.sha256 > build/route_repeat_bad/check.log
	grep -q '^FAIL route checksum [0-9a-f]*, recorded x' build/route_repeat_bad/check.log

# The check must fail on a report whose clock power equals the record's.
clock-power-check-bad:
	mkdir -p build/clock_power_bad
	$(PYTHON) -c "import csv, json; rows = csv.DictReader(open('runs/r20/power.csv')); \
		json.dump({'figures': {row['figure']: float(row['value']) for row in rows if row['name'] == 'dsc_r1_1'}}, \
		open('build/clock_power_bad/report.json', 'w'))"
	! $(PYTHON) scripts/check_clock_power.py --report build/clock_power_bad/report.json \
		--record runs/r20/power.csv --against dsc_r1_1 > build/clock_power_bad/check.log
	grep -q '^FAIL  clock power 44.263 mW' build/clock_power_bad/check.log

# No net above 0.9 of the antenna limit in OpenROAD's report, on both revisions
antenna-margin-r2_0: $(R2_0)/6_final.gds $(call R2_0_ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.gds
	status=0; \
	for variant in r2_0 $(R2_0_ECO_LAST); do \
		report=build/orfs/reports/ihp-sg13g2/dsc/$$variant/antenna_all.rpt; \
		DB=build/orfs/results/ihp-sg13g2/dsc/$$variant/6_final.odb REPORT=$$report \
			openroad -no_splash -exit -threads 1 scripts/antenna_margin.tcl > $$report.log 2>&1; \
		echo "== $$variant"; \
		$(PYTHON) scripts/antenna_margin.py $$report || status=1; \
		rm -f $$report; \
	done; \
	exit $$status

# The margin check must fail on a report whose largest ratio is 0.95 of the
# limit, and on a line it cannot read.
antenna-margin-bad:
	mkdir -p build/antenna_margin_bad
	printf 'Net: probe\n  Pin:   probe_cell/A (sg13g2_buf_1)\n    Layer: Metal2\n      Partial area ratio:    190.00\n      Required ratio:  200.00 (Gate area) \n' \
		> build/antenna_margin_bad/over.rpt
	! $(PYTHON) scripts/antenna_margin.py build/antenna_margin_bad/over.rpt > build/antenna_margin_bad/over.log
	grep -q '^FAIL  antenna margin: 1 nets read, 1 above 0.9 of the limit, largest 0.950' build/antenna_margin_bad/over.log
	printf 'Net: probe\n  Pin:   probe_cell/A (sg13g2_buf_1)\n    Layer: Metal2\n      Partial ratio:    1.00\n' \
		> build/antenna_margin_bad/unread.rpt
	! $(PYTHON) scripts/antenna_margin.py build/antenna_margin_bad/unread.rpt > build/antenna_margin_bad/unread.log
	grep -q '^FAIL  antenna margin: unread line 4' build/antenna_margin_bad/unread.log

eco-check-r2_0:
	$(PYTHON) scripts/check_eco.py --eco $(subst %,dsc_eco_r2_0,$(R2_0_REPORTS_RELEASE)) \
		--base $(subst %,dsc_r2_0,$(R2_0_REPORTS_RELEASE))

# Release run from a clean checkout
# The base to GDS, its timing rounds, its own checks and views, and
# then the sign-off runs of its two configurations side by side at R2_0_CORES
# threads each, first --record and then --release. Earlier releases are
# rebuilt at their own commits. Every step is judged even when one fails, and the target fails
# at the end.
R2_0_CORES ?= 7
R2_0_CONFIGS := dsc_r2_0 dsc_eco_r2_0
R2_0_CHECKS := floorplan-check-r2_0 xcheck-r2_0 xcheck-bad-r2_0 scan-r2_0 scan-bad-r2_0 power-sources-r2_0 \
	wires-check-r2_0 views-r2_0 views-check-bad-r2_0 frozen-check-r2_0 frozen-check-decap-bad \
	clock-spread-r2_0 clock-power-check-bad antenna-margin-r2_0 antenna-margin-bad route-repeat-check route-repeat-check-bad \
	survivors

signoff:
	$(MAKE) cases
	status=0; \
	$(MAKE) r2_0-final || status=1; \
	$(MAKE) r2_0-eco || status=1; \
	$(MAKE) -k $(R2_0_CHECKS) FROZEN_SOURCE=$(R2_0_FROZEN_SOURCE) || status=1; \
	for step in record release; do \
		pids=; \
		for config in $(R2_0_CONFIGS); do \
			signoff run signoff/$$config.toml --$$step -j $(R2_0_CORES) --out build/signoff/$${config}_$$step \
				> build/signoff_$${config}_$$step.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do \
			wait $$pid || status=1; \
		done; \
		for config in $(R2_0_CONFIGS); do \
			echo "== signoff run signoff/$$config.toml --$$step"; tail -3 build/signoff_$${config}_$$step.log; \
		done; \
	done; \
	$(MAKE) eco-check-r2_0 clock-power-check || status=1; \
	exit $$status

# The bench, coverage and mutants run on the RTL under rtl/ (design.json).
ci:
	signoff run signoff/dsc_r2_0.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_r2_0
	$(MAKE) ci-flow-r2_0 ci-checks-bad
	signoff run signoff/dsc_r2_0.toml --early $(R2_0)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/ci_early
	$(MAKE) floorplan-check-r2_0
	$(MAKE) xcheck-r2_0 xcheck-bad-r2_0
	$(MAKE) survivors

clean:
	rm -rf build/orfs build/views
