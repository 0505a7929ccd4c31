# lahontan-dlp build
SIGNOFF_CONFIG := signoff/dlp_top.toml
JOBS           ?= 8

.PHONY: ci bench function model signoff clean hub-report

# CI: function checks, flow through global placement, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Testbench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Stall hub to every stall endpoint, against the B step's budget
hub-report:
	FLOW_DIR=$(abspath build/flow) openroad -no_init -exit -threads 4 scripts/hub_report.tcl

-include flow/flow.mk
-include model/murphi/model.mk

clean:
	rm -rf build/*
