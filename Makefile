SIGNOFF_CONFIG = signoff/cps_splitter.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: all ci bench early model reset-x signoff clean

all: flow-place

# landing checks
ci: bench flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/bench

early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# checks outside CI
model:
	formal/murphi/run.sh

reset-x:
	scripts/reset_x_check.sh

clean:
	rm -rf build/flow build/signoff
