# B step: metal-only change of the A step's routed database

FLOW_B ?= build/flow_b
FLOW_B_ABS = $(abspath $(FLOW_B))
B_START ?= $(FLOW_DIR)/6_final.odb
B_THREADS ?= 4
B_OPENROAD = openroad -no_init -exit -threads $(B_THREADS)
B_STAMPS = $(FLOW_B)/stamps

# The A step's files are named by absolute path, so that make takes them as they
# are and never rebuilds an A-step stage for the B step
B_START_ABS = $(abspath $(B_START))
B_SESSION = flow/load.tcl flow/max_rc.tcl $(SDC) $(abspath $(VIEWS))

.PHONY: b-step b-synth b-checks b-timing b-timing-a b-scan-shift b-compare-base

# Stages rerun on a change of their inputs' content, as the A step's do
$(B_STAMPS)/%: FORCE
	+@scripts/stamp $@ $(filter-out FORCE,$^) -- $(knobs_b_$(notdir $@))

$(FLOW_B)/%.odb $(FLOW_B)/%.gds $(FLOW_B)/%.v b-timing b-timing-a: SHELL := /bin/bash

# Run one step with its log: name, environment, command
define b_run
	@mkdir -p $(FLOW_B)/logs
	@echo "== b: $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FLOW_B)/logs/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	echo "== b: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_B)/logs/times.log; \
	exit $$status
endef

b-step: $(FLOW_B)/6_final.gds $(FLOW_B)/dlp_top_b.v

# Rewire the spare cells and route the touched nets, into the database that the
# final stage reads
B_ROUTED := $(shell sed -n 's/^read_stage //p' flow/finish.tcl)
knobs_b_route = B_ROUTE_ITERATIONS=$(B_ROUTE_ITERATIONS) B_ROUTE_ATTEMPTS=$(B_ROUTE_ATTEMPTS) \
  B_JUMPER_MARGIN=$(B_JUMPER_MARGIN) B_RELEASE_HALO=$(B_RELEASE_HALO)
$(B_STAMPS)/route: $(B_START_ABS) eco/b_step.tcl eco/b_edit.tcl flow/router_pins.tcl eco/b_route.py $(B_SESSION) $(B_RELEASE_NETS)
$(FLOW_B)/$(B_ROUTED).odb: $(B_STAMPS)/route
	$(call b_run,b_step,FLOW_DIR=$(FLOW_ABS) B_DIR=$(FLOW_B_ABS) B_START=$(B_START_ABS) \
	    B_ROUTED=$(B_ROUTED) $(B_OPENROAD) eco/b_step.tcl)

# The A step's final stage, which finds every site filled and so adds no cell. A
# filler that it rebuilds for npc is a change of the base layers too.
$(B_STAMPS)/finish: $(FLOW_B)/$(B_ROUTED).odb flow/finish.tcl flow/npc_abutments.tcl $(B_SESSION)
$(FLOW_B)/6_final.odb: $(B_STAMPS)/finish
	$(call b_run,finish,FLOW_DIR=$(FLOW_B_ABS) $(B_OPENROAD) flow/finish.tcl)
	@grep -q "^finish: 0 fill cells beside tie cells" $(FLOW_B)/logs/finish.log \
	    && ! grep -E "DPL-0001\] Placed [1-9]|^finish: [1-9][0-9]* fillers in marked pairs rebuilt" $(FLOW_B)/logs/finish.log \
	    || { echo "b: the final stage added or rebuilt cells in the B step"; rm -f $@; exit 1; }

$(FLOW_B)/6_final.def: $(FLOW_B)/6_final.odb ;

$(B_STAMPS)/gds: $(FLOW_B)/6_final.def flow/gds.py $(abspath $(VIEWS))
$(FLOW_B)/6_final.gds: $(B_STAMPS)/gds
	$(call b_run,gds,FLOW_DIR=$(FLOW_B_ABS) $(PYTHON_EXE) flow/gds.py)

# The patched RTL, synthesized as the A step's
B_RTL = $(FLOW_B_ABS)/src/rtl/dlp_pkg.sv \
  $(patsubst rtl/%,$(FLOW_B_ABS)/src/rtl/%,$(filter-out %/dlp_pkg.sv,$(sort $(RTL))))
B_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_B_ABS)/synth RESULTS_DIR=$(FLOW_B_ABS)/synth LOG_DIR=$(FLOW_B_ABS)/synth/logs \
  REPORTS_DIR=$(FLOW_B_ABS)/synth/reports OBJECTS_DIR=$(FLOW_B_ABS)/synth/objects \
  NUM_CORES=$(B_THREADS) VIEWS_DIR=$(FLOW_ABS)/views VERILOG_FILES="$(B_RTL)"

b-synth: $(FLOW_B)/dlp_top_b.v

$(B_STAMPS)/synth: eco/apply $(wildcard eco/rtl/*.patch) $(RTL) design.json $(SDC) flow/config.mk $(abspath $(VIEWS))
$(FLOW_B)/dlp_top_b.v: $(B_STAMPS)/synth
	eco/apply $(FLOW_B)/src
	@rm -rf $(FLOW_B)/synth
	$(call b_run,synth,$(B_ORFS) synth)
	cp $(FLOW_B)/synth/1_2_yosys.v $@

# Checks of the B step
b-checks: b-timing b-scan-shift b-compare-base

# Release path on the B database at ss
b-timing: $(FLOW_B)/6_final.odb
	$(call b_run,b_timing,FLOW_DIR=$(FLOW_ABS) B_DIR=$(FLOW_B_ABS) $(B_OPENROAD) eco/b_timing.tcl)

# The same path prepared on the A database, with the change made in the session only
b-timing-a: $(B_START_ABS)
	$(call b_run,b_timing_a,FLOW_DIR=$(FLOW_ABS) B_DIR=$(FLOW_B_ABS) B_TIMING_DATABASE=$(B_START_ABS) \
	    $(B_OPENROAD) eco/b_timing.tcl)

# Scan shift through every chain of the B database
b-scan-shift: $(FLOW_B)/6_final.odb
	scripts/scan_shift $(FLOW_B)/6_final.odb --out $(FLOW_B)/scan_shift

# Every layer through li1 against the A step's GDS
b-compare-base: $(FLOW_B)/6_final.gds $(abspath $(FLOW_DIR)/6_final.gds)
	$(MAKE) --no-print-directory compare-base B_GDS=$(FLOW_B)/6_final.gds THREADS=$(B_THREADS)
