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
  NUM_CORES=$(THREADS) VIEWS_DIR=$(FLOW_ABS)/views

VIEWS := $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL := $(wildcard rtl/*.sv)
SDC := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# Stages rerun when the content of their inputs changes, not their dates. Each stage's
# stamp holds a hash of every file that it reads, the database before it included,
# and of the settings that change its result; scripts/stamp rewrites it only when one
# of them changes. The thread count is left out: r1 and r2 routed on 14 and 8 threads
# to the same markers.
STAMPS := $(FLOW_DIR)/stamps

# Files that every OpenROAD stage reads
SESSION := flow/load.tcl flow/max_rc.tcl $(SDC) $(VIEWS)

# Write the stamps under make -t and -n as well. make -t then takes the databases
# already in FLOW_DIR as built from the files as they are, and make -n names the
# first stage that would run.
$(STAMPS)/%: FORCE
	+@scripts/stamp $@ $(filter-out FORCE,$^) -- $(knobs_$(notdir $@))

FORCE:

# A failed stage leaves no database, so that it is not taken for a built one
.DELETE_ON_ERROR:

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

$(STAMPS)/sram_views: scripts/sram_views \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

$(VIEWS) &: $(STAMPS)/sram_views
	scripts/sram_views $(FLOW_DIR)/views

synth: $(FLOW_DIR)/1_synth.odb

# Clean ORFS's own results first, since ORFS goes by dates
$(STAMPS)/synth: $(RTL) $(SDC) flow/config.mk $(VIEWS)

$(FLOW_DIR)/1_synth.odb: $(STAMPS)/synth
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(ORFS) clean_synth >/dev/null && $(ORFS) synth; status=$$?; \
	echo "== flow: synth took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.log; \
	exit $$status

# Own stages, each from the database before it
$(STAMPS)/scan: $(FLOW_DIR)/1_synth.odb flow/scan.tcl $(SESSION)
$(FLOW_DIR)/2_1_scan.odb: $(STAMPS)/scan
	$(call stage,scan)

floorplan: $(FLOW_DIR)/2_2_floorplan.odb

knobs_floorplan = FLOORPLAN_GAP=$(FLOORPLAN_GAP)
$(STAMPS)/floorplan: $(FLOW_DIR)/2_1_scan.odb flow/floorplan.tcl $(SESSION)
$(FLOW_DIR)/2_2_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan)

pdn: $(FLOW_DIR)/2_3_pdn.odb

knobs_pdn = PDN_MET4_PITCH=$(PDN_MET4_PITCH)
$(STAMPS)/pdn: $(FLOW_DIR)/2_2_floorplan.odb flow/pdn.tcl $(SESSION)
$(FLOW_DIR)/2_3_pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn)

knobs_place = PLACE_DENSITY=$(PLACE_DENSITY) READER_PORT_BOX=$(READER_PORT_BOX) REGPORT_WEST=$(REGPORT_WEST) \
  STREET_DENSITY=$(STREET_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY)
$(STAMPS)/place: $(FLOW_DIR)/2_3_pdn.odb flow/place.tcl $(SESSION)
$(FLOW_DIR)/3_1_place.odb: $(STAMPS)/place
	$(call stage,place)

$(STAMPS)/spares: $(FLOW_DIR)/3_1_place.odb flow/spares.tcl $(SESSION)
$(FLOW_DIR)/3_2_spares.odb: $(STAMPS)/spares
	$(call stage,spares)

place: $(FLOW_DIR)/3_place.odb

$(STAMPS)/detail: $(FLOW_DIR)/3_2_spares.odb flow/detail.tcl $(SESSION)
$(FLOW_DIR)/3_place.odb: $(STAMPS)/detail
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
$(STAMPS)/stitch: $(FLOW_DIR)/3_place.odb flow/stitch.tcl $(SESSION)
$(FLOW_DIR)/3_3_stitch.odb: $(STAMPS)/stitch
	$(call stage,stitch)

knobs_cts = CTS_DRIVER_SPREAD=$(CTS_DRIVER_SPREAD)
$(STAMPS)/cts: $(FLOW_DIR)/3_3_stitch.odb flow/cts.tcl flow/corners.tcl $(SESSION)
$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call stage,cts)

knobs_groute = GROUTE_ADJUSTMENTS=$(GROUTE_ADJUSTMENTS) GROUTE_REPAIR=$(GROUTE_REPAIR)
$(STAMPS)/groute: $(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/corners.tcl $(SESSION)
$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/groute
	$(call stage,groute)

# Global-route probe for comparing placements: capacity kept back on every layer,
# no non-default rules, three rounds of rip-up, no limit on overflow
groute-probe: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_DIR=$(FLOW_ABS) GROUTE_PROBE=1 GROUTE_ADJUSTMENTS="0.3 0.25 0.1 0.1 0.1" \
	    $(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_DIR)/logs/groute_probe.log; \
	    exit $${PIPESTATUS[0]}

knobs_droute = DROUTE_ANTENNA_ROUNDS=$(DROUTE_ANTENNA_ROUNDS)
$(STAMPS)/droute: $(FLOW_DIR)/5_1_grt.odb flow/droute.tcl $(SESSION)
$(FLOW_DIR)/5_2_route.odb: $(STAMPS)/droute
	$(call stage,droute)

# Timing and electrical ECO on the routed database, on the way to GDS
knobs_eco = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
  ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_AND2_PADDING=$(ECO_AND2_PADDING) \
  ECO_ANTENNA_REPAIR=$(ECO_ANTENNA_REPAIR) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) \
  ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH)
$(STAMPS)/eco: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl flow/skew.tcl flow/corners.tcl $(SESSION)
$(FLOW_DIR)/5_3_eco.odb: $(STAMPS)/eco
	$(call stage,eco)

# Antenna rounds on the ECO's route, each a repair of antennas, slew and capacitance
# and a route of the repaired nets: diode rounds, then targeted rounds that buffer
# along the routed wires, then one more diode round
knobs_antenna = ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ANTENNA_SLEW_REPAIR=$(ANTENNA_SLEW_REPAIR) \
  ANTENNA_TARGETED=$(ANTENNA_TARGETED) ANTENNA_TARGETED_SPACING=$(ANTENNA_TARGETED_SPACING) \
  ANTENNA_TARGETED_ITERATIONS=$(ANTENNA_TARGETED_ITERATIONS)
$(STAMPS)/antenna: $(FLOW_DIR)/5_3_eco.odb flow/antenna.tcl flow/antenna_round.tcl flow/extract.tcl flow/legal_check.tcl \
  flow/targeted_repair.tcl flow/route_buffers.py flow/corners.tcl $(SESSION)
$(FLOW_DIR)/5_4_antenna.odb: $(STAMPS)/antenna
	$(call stage,antenna)

# Timing ECO on the antenna stage's route, in up to six rounds: antennas, slew and
# capacitance (clock nets included), setup and hold on its own extraction, and a
# route of the nets that the repair changed
knobs_timing = TIMING_BUFFER_SPACING=$(TIMING_BUFFER_SPACING) TIMING_CLOCK_BUFFER_SPACING=$(TIMING_CLOCK_BUFFER_SPACING)
$(STAMPS)/timing: $(FLOW_DIR)/5_4_antenna.odb flow/timing.tcl flow/wire_repair.tcl flow/hub_enables.tcl flow/router_pins.tcl flow/route_buffers.py flow/straight_guides.py \
  flow/keep_guides.py flow/extract.tcl flow/legal_check.tcl flow/corners.tcl $(SESSION)
$(FLOW_DIR)/5_5_timing.odb: $(STAMPS)/timing
	$(call stage,timing)

$(STAMPS)/finish: $(FLOW_DIR)/5_5_timing.odb flow/finish.tcl flow/npc_abutments.tcl $(SESSION)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/finish
	$(call stage,finish)

# The GDS is streamed from the DEF that the final stage writes beside its database
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

$(STAMPS)/gds: $(FLOW_DIR)/6_final.def flow/gds.py $(VIEWS)
$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds
	@echo "== flow: gds"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_ABS) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log; \
	status=$${PIPESTATUS[0]}; \
	echo "== flow: gds took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.log; \
	exit $$status

.PHONY: stitch cts groute groute-probe route eco antenna timing final gds clock-report clock-report-bad scan-shift scan-shift-bad legal-check-bad sram-paths
stitch: $(FLOW_DIR)/3_3_stitch.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
antenna: $(FLOW_DIR)/5_4_antenna.odb
timing: $(FLOW_DIR)/5_5_timing.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Route the nets in REROUTE_NETS again, from the ECO's database into 5_4_reroute.odb,
# which the final stage reads once it takes the place of 5_5_timing.odb
.PHONY: reroute
reroute: $(FLOW_DIR)/5_3_eco.odb
	@test -n "$(REROUTE_NETS)" || { echo "reroute: name the nets in REROUTE_NETS"; exit 1; }
	$(call stage,reroute)

# Insertion delay and skew of each clock at each corner, one session a corner
clock-report:
	@status=0; for corner in ss tt ff; do \
	    CLOCK_CORNER=$$corner FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads $(THREADS) \
	    scripts/clock_report.tcl 2>&1 | grep '^clock_report' | tee $(FLOW_DIR)/reports/clock_$$corner.txt; \
	    grep -q "clock_report: PASS" $(FLOW_DIR)/reports/clock_$$corner.txt || status=1; done; exit $$status

# Worst setup and hold paths at ss and ff on sign-off's parasitics, each through an
# SRAM or not, and at each interface's ports
PATHS_SIGNOFF ?= build/signoff/dlp_top
sram-paths:
	@status=0; for corner in ss:ss_100C_1v60 ff:ff_n40C_1v95; do \
	    PATHS_CORNER=$${corner%%:*} PATHS_SPEF=$(abspath $(PATHS_SIGNOFF))/parasitics/$${corner#*:}.spef \
	    FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads $(THREADS) scripts/sram_paths.tcl 2>&1 \
	    | grep '^sram_paths' | tee $(FLOW_DIR)/reports/sram_paths_$${corner%%:*}.txt; \
	    grep -q "sram_paths: FAIL" $(FLOW_DIR)/reports/sram_paths_$${corner%%:*}.txt && status=1; \
	    grep -q "all paths" $(FLOW_DIR)/reports/sram_paths_$${corner%%:*}.txt || status=1; done; exit $$status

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
# The placement check of the antenna and timing stages' legalizations
# (flow/legal_check.tcl) fails on the ECO's database with one cell moved onto another
legal-check-bad:
	@mkdir -p $(FLOW_DIR)/tests
	@FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads 1 tests/cases/legal_check_bad.tcl \
	    > $(FLOW_DIR)/tests/legal_check_bad.log 2>&1; status=$$?; \
	    grep "^legal-check-bad" $(FLOW_DIR)/tests/legal_check_bad.log; exit $$status

scan-shift-bad:
	@mkdir -p $(FLOW_DIR)/scan_shift_bad
	@scripts/scan_shift $(FLOW_DIR)/3_3_stitch.odb --break-chain 3 --out $(FLOW_DIR)/scan_shift_bad \
	    > $(FLOW_DIR)/scan_shift_bad/run.log 2>&1; \
	    status=$$?; tail -n 5 $(FLOW_DIR)/scan_shift_bad/run.log; \
	    if [ $$status -ne 1 ]; then echo "scan-shift-bad: no failure on a broken chain (exit $$status)"; exit 1; fi; \
	    echo "scan-shift-bad: fails as it should"

# Hand-off views from the final database, each part in an OpenROAD session of its own
HANDOFF := $(FLOW_DIR)/handoff
VIEW_INPUTS := $(FLOW_DIR)/6_final.odb scripts/views.tcl $(SDC) $(VIEWS)

$(HANDOFF)/%: SHELL := /bin/bash

define views_part
	@mkdir -p $(HANDOFF) $(FLOW_DIR)/logs
	@echo "== views: $(1)"
	@FLOW_DIR=$(FLOW_ABS) VIEWS_PART=$(1) $(OPENROAD) scripts/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_$(1).log; \
	exit $${PIPESTATUS[0]}
endef

$(STAMPS)/views_abstract: $(VIEW_INPUTS)
$(HANDOFF)/dlp_top.lef $(HANDOFF)/dlp_top.v $(HANDOFF)/dlp_top.pg.v &: $(STAMPS)/views_abstract
	$(call views_part,abstract)

$(STAMPS)/views_ss: $(VIEW_INPUTS)
$(HANDOFF)/dlp_top_ss_100C_1v60.spef $(HANDOFF)/dlp_top_ss_100C_1v60.lib &: $(STAMPS)/views_ss
	$(call views_part,ss)

$(STAMPS)/views_tt: $(VIEW_INPUTS)
$(HANDOFF)/dlp_top_tt_025C_1v80.spef $(HANDOFF)/dlp_top_tt_025C_1v80.lib &: $(STAMPS)/views_tt
	$(call views_part,tt)

$(STAMPS)/views_ff: $(VIEW_INPUTS)
$(HANDOFF)/dlp_top_ff_n40C_1v95.spef $(HANDOFF)/dlp_top_ff_n40C_1v95.lib &: $(STAMPS)/views_ff
	$(call views_part,ff)

# The modes' constraints, written on the slow corner's parasitics
$(STAMPS)/views_func $(STAMPS)/views_shift: $(VIEW_INPUTS) $(HANDOFF)/dlp_top_ss_100C_1v60.spef
$(HANDOFF)/dlp_top_func.sdc: $(STAMPS)/views_func
	$(call views_part,func)

$(HANDOFF)/dlp_top_shift.sdc: $(STAMPS)/views_shift
	$(call views_part,shift)

$(HANDOFF)/dlp_top.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF)
	ln -sfn ../6_final.gds $@

HANDOFF_VIEWS := $(HANDOFF)/dlp_top.gds $(HANDOFF)/dlp_top.lef $(HANDOFF)/dlp_top.v $(HANDOFF)/dlp_top.pg.v \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(HANDOFF)/dlp_top_$(corner).spef $(HANDOFF)/dlp_top_$(corner).lib) \
  $(HANDOFF)/dlp_top_func.sdc $(HANDOFF)/dlp_top_shift.sdc

.PHONY: views views-bad compare-base compare-base-bad

# Build the views, then hold them to each other and to the floorplan
views: $(HANDOFF_VIEWS)
	$(PYTHON_EXE) scripts/check_views $(FLOW_DIR)

# The same check must fail on an abstract with a pin removed and one moved west
views-bad:
	@mkdir -p $(FLOW_DIR)/tests
	@$(PYTHON_EXE) tests/cases/views_bad_lef.py $(HANDOFF)/dlp_top.lef $(FLOW_DIR)/tests/views_bad.lef
	@if $(PYTHON_EXE) scripts/check_views $(FLOW_DIR) --lef $(FLOW_DIR)/tests/views_bad.lef \
	    > $(FLOW_DIR)/tests/check_views_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/tests/check_views_bad.log; \
	    echo "views-bad: the check passed a broken abstract"; exit 1; fi
	@grep FAIL $(FLOW_DIR)/tests/check_views_bad.log
	@for item in ports_netlist pins_as_floorplan pin_sides; do \
	    grep -q "FAIL $$item" $(FLOW_DIR)/tests/check_views_bad.log \
	    || { echo "views-bad: no failure of $$item"; exit 1; }; \
	    echo "views-bad: $$item fails as it should"; done

# Every layer through li1 of the two steppings' GDS, by XOR (B_GDS names the B step's)
compare-base:
	@test -n "$(B_GDS)" || { echo "compare-base: name the B step's GDS with B_GDS=PATH"; exit 1; }
	$(PYTHON_EXE) scripts/compare_base_layers --threads $(THREADS) $(FLOW_DIR)/6_final.gds $(B_GDS)

# The same comparison must fail on a copy with one standard cell moved by a site
compare-base-bad:
	@mkdir -p $(FLOW_DIR)/tests
	@$(PYTHON_EXE) tests/cases/base_moved_cell.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/tests/base_moved.gds
	@if $(PYTHON_EXE) scripts/compare_base_layers --threads $(THREADS) $(FLOW_DIR)/6_final.gds \
	    $(FLOW_DIR)/tests/base_moved.gds > $(FLOW_DIR)/tests/compare_base_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/tests/compare_base_bad.log; \
	    echo "compare-base-bad: the comparison passed a moved cell"; exit 1; fi
	@grep -E "FAIL|[1-9][0-9]* differences" $(FLOW_DIR)/tests/compare_base_bad.log
	@grep -q "compare_base_layers: FAIL [1-9]" $(FLOW_DIR)/tests/compare_base_bad.log
	@echo "compare-base-bad: fails as it should"

# Street copies of the window register kept apart by synthesis
.PHONY: street-copies street-copies-bad
street-copies: $(FLOW_DIR)/1_synth.odb
	FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads 1 scripts/check_street_copies.tcl

# The same check must fail when a lane of street 1 takes a bit of street 0's copy
street-copies-bad: $(FLOW_DIR)/1_synth.odb
	@FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads 1 tests/cases/street_copies_merged.tcl \
	    > $(FLOW_DIR)/logs/street_copies_bad.log 2>&1
	@if STREET_DATABASE=$(FLOW_ABS)/tests/street_copies_merged.odb openroad -no_init -exit -threads 1 \
	    scripts/check_street_copies.tcl >> $(FLOW_DIR)/logs/street_copies_bad.log 2>&1; then \
	    echo "street-copies-bad: the check passed merged copies"; exit 1; fi
	@grep -q "street_copies: FAIL .* reach both streets" $(FLOW_DIR)/logs/street_copies_bad.log
	@echo "street-copies-bad: fails as it should"

# Picture of the final database, coloured by unit
.PHONY: final-picture
final-picture: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	FLOW_DIR=$(FLOW_ABS) openroad -no_init -exit -threads 1 flow/instances.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/final_instances.csv $(FLOW_DIR)/reports/final.png 1200
