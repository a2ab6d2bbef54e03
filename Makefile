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

.PHONY: all synth floorplan place cts route final views ci-flow ci-flow-checks \
	floorplan-check floorplan-check-bad xcheck xcheck-bad power-sources bench cases model signoff ci picture clean

all: final

# Stages
# Each stage restarts when its own scripts or anything before it changed; ORFS then
# carries the change through the later stages by the age of its results.
$(RESULTS)/1_synth.odb: $(RTL) constraints/dsc_func.sdc $(SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/make_tracks.tcl flow/floorplan.tcl flow/scan_replace.tcl \
		flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/global_place.tcl
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts_repair.tcl
	$(ORFS) clean_cts
	$(ORFS) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/fastroute.tcl flow/post_grt.tcl
	$(ORFS) clean_route
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) finish

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Hand-off views
# Each timing view is written in a session of its own: with several corners
# loaded, the fast view would get the slow clock-to-output.
views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; done
	cp $(RESULTS)/6_final.gds $(VIEWS)/dsc.gds
	cp $(RESULTS)/dsc.lef $(VIEWS)/dsc.lef
	cp $(RESULTS)/dsc_slow.lib $(RESULTS)/dsc_typ.lib $(RESULTS)/dsc_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.v $(VIEWS)/dsc.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/dsc.spef
	cp constraints/dsc_func.sdc $(VIEWS)/dsc.sdc

picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DB=$(RESULTS)/3_place.odb PNG=$(REPORTS)/placement.png SIGNALS=0 \
		openroad -gui -no_splash flow/layout_png.tcl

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

# Sign-off from a clean checkout
signoff:
	$(MAKE) cases
	$(MAKE) final
	$(MAKE) floorplan-check floorplan-check-bad
	$(MAKE) xcheck xcheck-bad power-sources
	signoff run signoff/dsc.toml -j $(NUM_CORES)

ci:
	signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci
	$(MAKE) ci-flow
	signoff run signoff/dsc.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/ci_early
	$(MAKE) floorplan-check floorplan-check-bad
	$(MAKE) xcheck xcheck-bad

clean:
	rm -rf build/orfs build/views
