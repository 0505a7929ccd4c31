# Physical flow of dlp_top

FLOW_DIR := build/flow
FLOW_ABS := $(abspath $(FLOW_DIR))
THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# ORFS runs synthesis into the flow's own build folder
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_ABS) RESULTS_DIR=$(FLOW_ABS) LOG_DIR=$(FLOW_ABS)/logs \
  REPORTS_DIR=$(FLOW_ABS)/reports OBJECTS_DIR=$(FLOW_ABS)/objects \
  NUM_CORES=$(THREADS)

VIEWS := $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL := $(wildcard rtl/*.sv)
SDC := $(wildcard constraints/*.sdc)

# Stage recipes read the tools' exit status through a pipe
$(FLOW_DIR)/%.odb $(FLOW_DIR)/6_final.gds ci-flow flow-report groute-probe: SHELL := /bin/bash

# Run one stage in OpenROAD with its log
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== flow: $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_ABS) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	echo "== flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.log; \
	exit $$status
endef

.PHONY: synth floorplan pdn place ci-flow check-floorplan check-floorplan-bad flow-report

$(VIEWS): scripts/sram_views
	scripts/sram_views $(FLOW_DIR)/views

synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/1_synth.odb: $(RTL) $(SDC) flow/config.mk $(VIEWS)
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(ORFS) synth; status=$$?; \
	echo "== flow: synth took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.log; \
	exit $$status

# Own stages, each from the database before it
$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/1_synth.odb flow/scan.tcl flow/load.tcl flow/max_rc.tcl $(SDC)
	$(call stage,scan)

floorplan: $(FLOW_DIR)/2_2_floorplan.odb

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/2_1_scan.odb flow/floorplan.tcl
	$(call stage,floorplan)

pdn: $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_floorplan.odb flow/pdn.tcl
	$(call stage,pdn)

$(FLOW_DIR)/3_1_place.odb: $(FLOW_DIR)/2_3_pdn.odb flow/place.tcl
	$(call stage,place)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/3_1_place.odb flow/spares.tcl
	$(call stage,spares)

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_spares.odb flow/detail.tcl
	$(call stage,detail)

# CI: synthesis through placement, then the flow's own checks
ci-flow: $(FLOW_DIR)/3_place.odb
	$(call stage,checks)

# Paths by class, congestion and pictures of the placed design
flow-report: $(FLOW_DIR)/3_place.odb
	$(call stage,report)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/instances.csv $(FLOW_DIR)/reports/placed.png 2400
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/instances.csv doc/layout.png 480

# Floorplan and scan targets on the placed design
check-floorplan:
	openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The same check must fail on a design written to break it
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)/tests
	openroad -no_init -exit -threads $(THREADS) tests/cases/floorplan_bad.tcl
	@if FLOORPLAN_PLACED=$(FLOW_DIR)/tests/floorplan_bad.odb \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/tests/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; fi
	@for item in orientation pin_sides spare_distance scan_flops; do \
	    grep -q "FAIL $$item" $(FLOW_DIR)/tests/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: no failure of $$item"; exit 1; }; \
	    echo "check-floorplan-bad: $$item fails as it should"; done

# Scan chains, clock tree, routing and the final layout
$(FLOW_DIR)/3_3_stitch.odb: $(FLOW_DIR)/3_place.odb flow/stitch.tcl
	$(call stage,stitch)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_3_stitch.odb flow/cts.tcl flow/corners.tcl
	$(call stage,cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/corners.tcl
	$(call stage,groute)

# Global-route probe for comparing placements: capacity kept back on every layer,
# no non-default rules, three rounds of rip-up, no limit on overflow
groute-probe: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_DIR=$(FLOW_ABS) GROUTE_PROBE=1 GROUTE_ADJUSTMENTS="0.3 0.25 0.1 0.1 0.1" \
	    $(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_DIR)/logs/groute_probe.log; \
	    exit $${PIPESTATUS[0]}

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/droute.tcl
	$(call stage,droute)

# Timing and electrical ECO on the routed database. Not yet on the way to GDS: on
# r1's route its detailed route stopped with DRT-1231 (a pin without access point).
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl flow/corners.tcl $(SDC)
	$(call stage,eco)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_2_route.odb flow/finish.tcl
	$(call stage,finish)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	@echo "== flow: gds"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_ABS) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log; \
	status=$${PIPESTATUS[0]}; \
	echo "== flow: gds took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.log; \
	exit $$status

.PHONY: stitch cts groute groute-probe route eco final gds clock-report clock-report-bad scan-shift scan-shift-bad
stitch: $(FLOW_DIR)/3_3_stitch.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Insertion delay and skew of each clock at each corner, one session a corner
clock-report:
	@for corner in ss tt ff; do \
	    CLOCK_CORNER=$$corner FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads $(THREADS) \
	    scripts/clock_report.tcl 2>&1 | grep '^clock_report' | tee $(FLOW_DIR)/reports/clock_$$corner.txt; \
	    grep -q "clock_report: PASS" $(FLOW_DIR)/reports/clock_$$corner.txt || exit 1; done

# The same report must refuse a design without a clock tree
clock-report-bad:
	@if CLOCK_DATABASE=$(FLOW_ABS)/3_place.odb FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads $(THREADS) \
	    scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock-report-bad: the report passed a design without a tree"; exit 1; fi
	@grep -q "clock_report: FAIL no clock tree" $(FLOW_DIR)/logs/clock_report_bad.log
	@echo "clock-report-bad: fails as it should"

# Scan shift through every chain of the stitched design
scan-shift:
	scripts/scan_shift $(FLOW_DIR)/3_3_stitch.odb --out $(FLOW_DIR)/scan_shift

# The same check must fail with one chain broken
scan-shift-bad:
	@mkdir -p $(FLOW_DIR)/scan_shift_bad
	@scripts/scan_shift $(FLOW_DIR)/3_3_stitch.odb --break-chain 3 --out $(FLOW_DIR)/scan_shift_bad \
	    > $(FLOW_DIR)/scan_shift_bad/run.log 2>&1; \
	    status=$$?; tail -n 5 $(FLOW_DIR)/scan_shift_bad/run.log; \
	    if [ $$status -ne 1 ]; then echo "scan-shift-bad: no failure on a broken chain (exit $$status)"; exit 1; fi; \
	    echo "scan-shift-bad: fails as it should"
