# lahontan-dlp build
SIGNOFF_CONFIG := signoff/dlp_top.toml
JOBS           ?= 8

.PHONY: ci bench bench-lanes8 function model signoff clean hub-report xcheck xcheck-bad

# CI: function checks, flow through global placement, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

# Full build from the committed files to GDS, the sign-off run and the project's own checks
signoff:
	bash scripts/signoff.sh

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Lanes and workload runs of the testbench on the RTL built with DLP_LANES=8
bench-lanes8:
	@mkdir -p build/bench_lanes8
	jq '.defines = {"DLP_LANES": 8} | .bench.defines = {"DLP_LANES": 8} | .bench.plusargs = ["+test=lanes", "+test=workload"]' \
	    design.json > build/bench_lanes8/design.json
	signoff run signoff/dlp_top_lanes8.toml --only lock,design,bench -j $(JOBS) --out build/bench_lanes8/run

# B-step sources: a copy of the RTL, model and testbench with the patches of eco/
.PHONY: b-sources
b-sources:
	eco/apply build/b/src

# Testbench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Stall hub to every stall endpoint, against the B step's budget
hub-report:
	FLOW_DIR=$(abspath build/flow) openroad -no_init -exit -threads 4 scripts/hub_report.tcl

# Four-state check of the control outputs after reset
xcheck:
	scripts/xcheck

# The same check must fail with one control flop left without reset
xcheck-bad:
	@mkdir -p build/xcheck_bad
	@scripts/xcheck --patch tests/cases/xcheck_no_reset.patch --out build/xcheck_bad > build/xcheck_bad/run.log 2>&1; \
	    status=$$?; cat build/xcheck_bad/run.log; \
	    if [ $$status -ne 1 ] || ! grep -q "rast_slot_valid is X or Z" build/xcheck_bad/run.log; then \
	    echo "xcheck-bad: no failure on the flop without reset (exit $$status)"; exit 1; fi; \
	    echo "xcheck-bad: fails as it should"

-include flow/flow.mk
-include eco/b.mk
-include model/murphi/model.mk

clean:
	rm -rf build/*

# B-step testbench on the patched sources
.PHONY: b-bench
b-bench: b-sources
	signoff run signoff/dlp_top_b.toml --only lock,design,bench -j $(JOBS) --out build/b/bench
