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

.PHONY: all synth floorplan place cts route final eco views ci-flow ci-flow-checks \
	floorplan-check floorplan-check-bad xcheck xcheck-bad scan scan-bad eco-check eco-check-bad power-sources wires-check views-check views-check-bad bench cases model signoff ci picture routed-picture clean

all: final

# Stages
# A stage restarts when the content of its own inputs changes, or when the stage
# before it was redone. The inputs are kept as checksums under build/, because a
# fresh checkout gives every file a new date. ORFS is called through its do-
# targets only, so that it never judges by dates itself.
STAMPS := build/stamps/$(FLOW_VARIANT)
synth_INPUTS := $(RTL) constraints/dsc_func.sdc $(SETTINGS)
floorplan_INPUTS := flow/layer_rc.tcl flow/make_tracks.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl
place_INPUTS := flow/scan_stitch.tcl flow/global_place.tcl
cts_INPUTS := flow/cts_repair.tcl
route_INPUTS := flow/fastroute.tcl flow/post_grt.tcl flow/drt_repair.tcl flow/route_eco.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS) clean_cts
	$(ORFS) do-cts

# The repair on extracted parasitics runs at the end of the routing session
# (flow/drt_repair.tcl), where the router can take up its own wires again.
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) clean_route
	$(ORFS) do-route POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/drt_repair.tcl

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Timing ECO rounds of the 133.3 MHz revision
# Round N runs eco/roundN.tcl in the flow variant ecoN, from the routed database
# of the round before (the base for round 1), and ends in its own GDS.
ECO_ROUNDS := 1 2
ECO_LAST := eco$(lastword $(ECO_ROUNDS))
ECO_RESULTS = build/orfs/results/ihp-sg13g2/dsc/eco$(1)
ECO_START = $(if $(filter 1,$(1)),$(RESULTS),$(call ECO_RESULTS,$(shell expr $(1) - 1)))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=eco$(1) NUM_CORES=$(NUM_CORES)

define eco_round
round$(1)_INPUTS := eco/round$(1).tcl flow/route_eco.tcl

$(call ECO_RESULTS,$(1))/6_final.gds: $(call ECO_START,$(1))/6_final.gds $(STAMPS)/round$(1).sha256
	mkdir -p $(call ECO_RESULTS,$(1))
	cp $(call ECO_START,$(1))/6_final.odb $(call ECO_RESULTS,$(1))/eco_start.odb
	cp $(call ECO_START,$(1))/6_final.sdc $(call ECO_RESULTS,$(1))/eco_start.sdc
	rm -f $(call ECO_RESULTS,$(1))/6_1_fill.odb
	$(call ECO_ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/round$(1).tcl RUN_LOG_NAME_STEM=eco_round$(1) \
		CORNERS="slow typ fast"
	test -f $(call ECO_RESULTS,$(1))/6_1_fill.odb
	cp $(call ECO_RESULTS,$(1))/6_1_fill.sdc $(call ECO_RESULTS,$(1))/6_final.sdc
	$(call ECO_ORFS,$(1)) do-6_report do-gds
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

eco: $(call ECO_RESULTS,$(lastword $(ECO_ROUNDS)))/6_final.gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Hand-off views
# The views come from the last ECO round at 7.5 ns. Each timing view is written
# in a session of its own (flow/views.tcl).
VIEWS_VARIANT ?= $(ECO_LAST)
VIEWS_PERIOD ?= 7.5
VIEWS_RESULTS = build/orfs/results/ihp-sg13g2/dsc/$(VIEWS_VARIANT)
VIEWS_ORFS = CORE_PERIOD=$(VIEWS_PERIOD) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=$(NUM_CORES)

views: $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
		$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/dsc.gds
	cp $(VIEWS_RESULTS)/dsc.lef $(VIEWS_RESULTS)/dsc_slow.lib $(VIEWS_RESULTS)/dsc_typ.lib $(VIEWS_RESULTS)/dsc_fast.lib $(VIEWS)/
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/dsc.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/dsc.spef
	cp constraints/dsc_func.sdc $(VIEWS)/dsc_func.sdc
	cp constraints/dsc_shift.sdc $(VIEWS)/dsc_shift.sdc
	$(MAKE) views-check

# Ports, outline and corner order of the views, and the check's failure on a
# set whose fast view is the slow one
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --netlist $(VIEWS)/dsc.v --lef $(VIEWS)/dsc.lef \
	--die $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)) \
	--slow $(VIEWS)/dsc_slow.lib --typ $(VIEWS)/dsc_typ.lib

views-check:
	$(VIEWS_CHECK) --fast $(VIEWS)/dsc_fast.lib

views-check-bad:
	! $(VIEWS_CHECK) --fast $(VIEWS)/dsc_slow.lib > build/views_check_bad.log
	grep -q "^FAIL .*nominal voltage" build/views_check_bad.log
	grep -q "^FAIL arc .* out of order" build/views_check_bad.log

picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DB=$(RESULTS)/3_place.odb PNG=$(REPORTS)/placement.png SIGNALS=0 \
		openroad -gui -no_splash flow/layout_png.tcl

# Picture of the routed block for the run records, reduced to 900 pixels wide
routed-picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DB=$(RESULTS)/6_final.odb PNG=$(REPORTS)/routed_full.png \
		openroad -gui -no_splash flow/layout_png.tcl
	convert $(REPORTS)/routed_full.png -resize 900x -colors 256 PNG8:$(REPORTS)/routed.png

# CI flow
# Synthesis through global placement, then the checks on the placed database.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	DB=3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	grep -q '^CI checks: 0 failures' $(LOGS)/ci_checks.log
	! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LOGS)/2_1_floorplan.log $(LOGS)/ci_checks.log

floorplan-check: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/3_3_place_gp.odb \
		--floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk | tee $(REPORTS)/floorplan_check.log
	grep -q '^floorplan check: 0 failures' $(REPORTS)/floorplan_check.log

# The check must fail on settings that break the plan, and for the right reasons.
floorplan-check-bad: $(RESULTS)/3_3_place_gp.odb
	! $(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/3_3_place_gp.odb \
		--floorplan $(RESULTS)/2_floorplan.odb --config tests/cases/floorplan_bad/config.mk \
		> $(REPORTS)/floorplan_check_bad.log
	grep -q '^FAIL  top signal layer' $(REPORTS)/floorplan_check_bad.log
	grep -q '^FAIL  eight scan chains' $(REPORTS)/floorplan_check_bad.log

# Verification
bench:
	tb/run_bench.sh

cases:
	$(PYTHON) -m model.make_cases

model:
	$(MAKE) -C model/murphi

# Four-state netlist check, and its failure on a netlist without resets
xcheck: $(RESULTS)/1_synth.odb
	tests/xcheck/run.sh $(RESULTS)/1_2_yosys.v

xcheck-bad: $(RESULTS)/1_synth.odb
	tests/xcheck/run_bad.sh $(RESULTS)/1_2_yosys.v

# Sign-off feed points where the chip's TopMetal2 straps cross the block's pins
power-sources: $(RESULTS)/6_final.gds
	DB=$(RESULTS)/6_final.odb OUT=signoff/dsc_power.toml openroad -no_splash -exit flow/power_sources.tcl
	git diff --exit-code signoff/dsc_power.toml

# Routed wires that a new routing session can read back (no patch dropped, no
# via-less corner); the check failed on R08's database
wires-check: $(RESULTS)/6_final.gds
	DB=$(RESULTS)/6_final.odb openroad -python -no_splash -exit scripts/check_wires.py

# Scan shift simulation through every chain, and its failure on a broken chain
scan: $(RESULTS)/6_final.gds
	tests/scan/run.sh $(RESULTS)/6_final.v

scan-bad: $(RESULTS)/6_final.gds
	tests/scan/run_bad.sh $(RESULTS)/6_final.v

# The ECO's cell changes against the base, from sign-off's figures, and the
# check's failure on a round that changes too many cells
eco-check:
	$(PYTHON) scripts/check_eco.py --eco build/signoff/dsc_eco/report.json --base build/signoff/dsc/report.json

eco-check-bad:
	! $(PYTHON) scripts/check_eco.py --eco tests/cases/eco_bad/report.json --base build/signoff/dsc/report.json

# Sign-off from a clean checkout
# Every level is judged even when one fails, and the target fails at the end.
# The base is also timed at 7.5 ns, where the ECO starts.
signoff:
	$(MAKE) cases
	$(MAKE) final eco
	status=0; \
	$(MAKE) floorplan-check floorplan-check-bad xcheck xcheck-bad scan scan-bad power-sources wires-check views views-check-bad || status=1; \
	signoff run signoff/dsc.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --out build/signoff/dsc || status=1; \
	signoff run signoff/dsc_eco.toml -D variant=$(ECO_LAST) -D base=$(FLOW_VARIANT) -j $(NUM_CORES) \
		--out build/signoff/dsc_eco || status=1; \
	signoff run signoff/dsc_eco.toml -D variant=$(FLOW_VARIANT) -D base=$(FLOW_VARIANT) --only slack -j $(NUM_CORES) \
		--out build/signoff/base_7p5 || status=1; \
	$(MAKE) eco-check eco-check-bad || status=1; \
	exit $$status

ci:
	signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci
	$(MAKE) ci-flow
	signoff run signoff/dsc.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/ci_early
	$(MAKE) floorplan-check floorplan-check-bad
	$(MAKE) xcheck xcheck-bad

clean:
	rm -rf build/orfs build/views
