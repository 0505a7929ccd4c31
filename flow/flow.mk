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
$(FLOW_DIR)/%.odb ci-flow flow-report: SHELL := /bin/bash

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
