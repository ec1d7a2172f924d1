SIGNOFF_CONFIG = signoff/cps_splitter.toml
# two sign-off runs go side by side
SIGNOFF_CORES ?= 7
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
PYTHON_EXE ?= python3

include flow/flow.mk
include eco/eco.mk

.PHONY: all ci bench trace reset-crossing early model reset-x views views-revision signoff release checks selftest clean

all: flow-place

# landing checks
ci: bench trace reset-crossing flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# the frozen RTL's workload trace, cycle for cycle, and the check's own bad inputs
trace:
	scripts/workload_trace.sh check-rtl
	scripts/workload_trace.sh self-test

# each end of the ring handshake keeps still between its own edges when the other domain is reset
reset-crossing:
	scripts/reset_crossing_check.sh

early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# checks outside CI
model:
	formal/murphi/run.sh

reset-x:
	scripts/reset_x_check.sh

# revisions: the base, repaired after routing, and the ECO applied to that database
REVISION ?= base
base_RESULTS = $(FLOW_REPAIR_RESULTS)
base_CONFIG = signoff/cps_splitter.toml
base_SIGNOFF_OUT = build/signoff/full
base_STITCH_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/cps_splitter/base/3_3_place_gp.log
base_RTL = rtl
eco_RESULTS = $(FLOW_ECO_RESULTS)
eco_CONFIG = signoff/cps_splitter_eco.toml
eco_SIGNOFF_OUT = build/signoff/eco
eco_STITCH_LOG = $(base_STITCH_LOG)
eco_RTL = build/eco/rtl

# hand-off views
SIGNOFF_OUT = $($(REVISION)_SIGNOFF_OUT)
VIEWS_RESULTS = $($(REVISION)_RESULTS)
VIEWS_DIR = build/views/$(REVISION)
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS = cps_splitter.gds cps_splitter.lef cps_splitter.v cps_splitter_power.v cps_splitter_func.sdc \
    cps_splitter_shift.sdc $(foreach corner,$(VIEWS_CORNERS),cps_splitter_$(corner).lib cps_splitter_$(corner).spef)
VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_SPEF = $(abspath $(SIGNOFF_OUT))/parasitics
VIEWS_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl LOG_DIR=$(VIEWS_OUT)/logs \
    VIEWS_ODB=$(abspath $(VIEWS_RESULTS)/6_final.odb)

views:
	$(MAKE) --no-print-directory views-revision REVISION=base
	$(MAKE) --no-print-directory views-revision REVISION=eco

# The views carry sign-off's extracted parasitics, so sign-off must have judged this very database. Each corner's
# timing model is written in a session of its own, since with several corners loaded the fast model gets the slow
# clock-to-output, and from constraints without a driving cell on the clock ports.
views-revision:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	python3 -c "import hashlib, json, sys; \
	    digest = hashlib.sha256(open(sys.argv[1], 'rb').read()).hexdigest(); \
	    judged = json.load(open(sys.argv[2]))['inputs'].get(sys.argv[1]); \
	    sys.exit(None if judged == digest else 'views: ' + sys.argv[2] + ' judged another ' + sys.argv[1])" \
	    $(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_OUT)/report.json
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/cps_splitter.gds
	for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_DIR)/cps_splitter_$$corner.spef || exit 1; \
	done
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=func VIEWS_LIBS='$$(SLOW_LIB_FILES)' VIEWS_SPEF=$(VIEWS_SPEF)/slow_1p08V_125C.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/cps_splitter_func.sdc VIEWS_SDC_OUT=$(VIEWS_OUT)/cps_splitter_func.sdc \
	    VIEWS_LEF=$(VIEWS_OUT)/cps_splitter.lef VIEWS_NETLIST=$(VIEWS_OUT)/cps_splitter.v \
	    VIEWS_POWER_NETLIST=$(VIEWS_OUT)/cps_splitter_power.v
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=shift VIEWS_LIBS='$$(SLOW_LIB_FILES)' VIEWS_SPEF=$(VIEWS_SPEF)/slow_1p08V_125C.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/cps_splitter_shift.sdc VIEWS_SDC_OUT=$(VIEWS_OUT)/cps_splitter_shift.sdc
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=slow VIEWS_LIBS='$$(SLOW_LIB_FILES)' VIEWS_SPEF=$(VIEWS_SPEF)/slow_1p08V_125C.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/cps_splitter_views.sdc VIEWS_LIBRARY=cps_splitter_slow_1p08V_125C \
	    VIEWS_LIBERTY=$(VIEWS_OUT)/cps_splitter_slow_1p08V_125C.lib
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=typ VIEWS_LIBS='$$(TYP_LIB_FILES)' VIEWS_SPEF=$(VIEWS_SPEF)/typ_1p20V_25C.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/cps_splitter_views.sdc VIEWS_LIBRARY=cps_splitter_typ_1p20V_25C \
	    VIEWS_LIBERTY=$(VIEWS_OUT)/cps_splitter_typ_1p20V_25C.lib
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=fast VIEWS_LIBS='$$(FAST_LIB_FILES)' VIEWS_SPEF=$(VIEWS_SPEF)/fast_1p32V_m40C.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/cps_splitter_views.sdc VIEWS_LIBRARY=cps_splitter_fast_1p32V_m40C \
	    VIEWS_LIBERTY=$(VIEWS_OUT)/cps_splitter_fast_1p32V_m40C.lib
	@missing=$$(for view in $(VIEWS); do [ -s $(VIEWS_DIR)/$$view ] || echo $$view; done); \
	if [ -n "$$missing" ]; then echo "views: missing or empty:" $$missing; exit 1; fi; \
	echo "views: $(words $(VIEWS)) views of the $(REVISION) revision in $(VIEWS_DIR)"

# Each step of signoff and selftest runs even when an earlier one fails, and leaves its log and exit status in
# STEP_LOGS. The summary gives a line for each step, with the last line of its log, and fails if any step failed.
define step
	@{ $(2); echo $$? > $(STEP_LOGS)/$(1).status; } 2>&1 | tee $(STEP_LOGS)/$(1).log
endef
quiet_step = { $(2); echo $$? > $(STEP_LOGS)/$(1).status; } > $(STEP_LOGS)/$(1).log 2>&1
define step_summary
	@failed=0; for name in $(1); do \
	    status=$$(cat $(STEP_LOGS)/$$name.status 2>/dev/null); \
	    if [ "$$status" = 0 ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    printf '%-5s %-22s %s\n' $$verdict $$name "$$(tail -n 1 $(STEP_LOGS)/$$name.log)"; \
	done; exit $$failed
endef

# The base keeps 0.5 ns of the loop for the ECO's counter and compare (design review R10), and the ECO spends it.
base_LOOP_SLACK_LIMIT = 0.5
eco_LOOP_SLACK_LIMIT = 0.0
STEP_OPENROAD = LOG_DIR=$(abspath $(STEP_LOGS))/openroad

# SIGNOFF OPEN exits 0 but is no sign-off, so the step passes on PASS alone.
signoff_passed = python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
    $($(1)_SIGNOFF_OUT)/report.json
signoff_run = signoff run $($(1)_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $($(1)_SIGNOFF_OUT) && \
    $(call signoff_passed,$(1))
utilization_check = $(FLOW_ORFS) run $(STEP_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
    RUN_LOG_NAME_STEM=check_utilization_$(1) FLOORPLAN_ODB=$(FLOW_FLOORPLAN_ODB) \
    CHECK_ODB=$(abspath $($(1)_RESULTS)/6_final.odb)
loop_verdict = awk -v limit=$(2) -v stage='$(3)' '/^loop_slack_ns / { slack = $$2 } \
    END { if (slack == "") { print "loop slack: no figure in the log"; exit 1 } \
    printf "loop slack %s ns%s, at least %s ns\n", slack, stage, limit; exit slack < limit }' \
    $(STEP_LOGS)/openroad/$(1).log
loop_slack = $(FLOW_ORFS) run $(STEP_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/loop_slack.tcl \
    RUN_LOG_NAME_STEM=loop_slack_$(1) LOOP_ODB=$(abspath $($(1)_RESULTS)/6_final.odb) \
    LOOP_SDC=$(CURDIR)/constraints/cps_splitter_func.sdc LOOP_LIBS='$$(SLOW_LIB_FILES)' \
    LOOP_SPEF=$(abspath $($(1)_SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef && \
    $(call loop_verdict,loop_slack_$(1),$($(1)_LOOP_SLACK_LIMIT))

# The base keeps the loop's margin at global route too, timed on the router's estimates.
loop_slack_route = $(FLOW_ORFS) run $(STEP_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/loop_slack.tcl \
    RUN_LOG_NAME_STEM=loop_slack_route LOOP_ODB=$(abspath $(FLOW_RESULTS)/5_1_grt.odb) \
    LOOP_SDC=$(CURDIR)/constraints/cps_splitter_func.sdc LOOP_LIBS='$$(SLOW_LIB_FILES)' LOOP_GLOBAL_ROUTE=1 && \
    $(call loop_verdict,loop_slack_route,$(base_LOOP_SLACK_LIMIT), at global route)

# The kit's antenna rule on the GDS, with the SRAMs' insides, read strictly (scripts/antenna_strict.sh). It takes
# over half an hour and one thread, so make signoff runs it beside the sign-off runs.
antenna_check = scripts/antenna_strict.sh $($(1)_RESULTS)/6_final.gds cps_splitter build/antenna/$(1) 1

# the project's own checks of one revision
define own_checks
	$(call step,scan_shift_$(1),SCAN_OUT=$(CURDIR)/build/scan/$(1) scripts/scan_shift.sh $($(1)_RESULTS)/6_final.v \
	    $($(1)_STITCH_LOG))
	$(call step,reset_x_$(1),RTL_DIR=$($(1)_RTL) RESET_X_OUT=build/reset_x/$(1) scripts/reset_x_check.sh)
	$(call step,clock_tree_$(1),scripts/clock_tree_report.sh $($(1)_RESULTS)/6_final.odb \
	    $($(1)_SIGNOFF_OUT)/parasitics build/signoff/clock_$(1))
	$(call step,clock_record_$(1),scripts/clock_record.sh $($(1)_RESULTS)/6_final.odb $($(1)_SIGNOFF_OUT) \
	    build/signoff/clock_record_$(1))
	$(call step,topmetal2_$(1),$(PYTHON_EXE) scripts/topmetal2_check.py $($(1)_RESULTS)/6_final.gds cps_splitter)
	$(call step,utilization_$(1),$(call utilization_check,$(1)))
	$(call step,loop_slack_$(1),$(call loop_slack,$(1)))
	$(if $(filter base,$(1)),$(call step,loop_slack_route_base,$(loop_slack_route)))
	$(call step,workload_trace_$(1),WORKLOAD_TRACE_OUT=build/trace/$(1) \
	    scripts/workload_trace.sh check-netlist $($(1)_RESULTS)/6_final.v)
	$(call step,views_$(1),$(MAKE) --no-print-directory views-revision REVISION=$(1))
endef
SIGNOFF_STEPS = signoff_base signoff_eco antenna_base antenna_eco $(foreach revision,base eco,$(addsuffix _$(revision),\
    scan_shift reset_x clock_tree clock_record topmetal2 utilization loop_slack workload_trace views)) \
    loop_slack_route_base

# Both revisions rebuilt to GDS, both sign-off runs side by side, then the project's own checks of each.
signoff: STEP_LOGS = build/signoff/steps
signoff: flow-repair flow-eco
	@rm -rf $(STEP_LOGS)
	@mkdir -p $(STEP_LOGS)
	@echo "signoff: the base and the ECO revision side by side, logs in $(STEP_LOGS)"
	@$(call quiet_step,signoff_base,$(call signoff_run,base)) & \
	    $(call quiet_step,signoff_eco,$(call signoff_run,eco)) & \
	    $(call quiet_step,antenna_base,$(call antenna_check,base)) & \
	    $(call quiet_step,antenna_eco,$(call antenna_check,eco)) & \
	    wait
	@tail -n 2 $(STEP_LOGS)/signoff_base.log $(STEP_LOGS)/signoff_eco.log $(STEP_LOGS)/antenna_base.log \
	    $(STEP_LOGS)/antenna_eco.log
	$(call own_checks,base)
	$(call own_checks,eco)
	$(call step_summary,$(SIGNOFF_STEPS))

# The release bars on both revisions side by side, once make signoff has built them and recorded their figures.
# Sign-off takes --release and --record only in runs of their own. Passes only if both give SIGNOFF PASS.
release_passed = python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
    sys.exit(not (r['verdict'] == 'PASS' and r.get('release')))" build/signoff/release_$(1)/report.json
release: STEP_LOGS = build/signoff/release_steps
release:
	@rm -rf $(STEP_LOGS)
	@mkdir -p $(STEP_LOGS)
	@$(call quiet_step,release_base,signoff run $(base_CONFIG) -j $(SIGNOFF_CORES) --release \
	    --out build/signoff/release_base && $(call release_passed,base)) & \
	    $(call quiet_step,release_eco,signoff run $(eco_CONFIG) -j $(SIGNOFF_CORES) --release \
	    --out build/signoff/release_eco && $(call release_passed,eco)) & \
	    wait
	$(call step_summary,release_base release_eco)

# the own checks of one revision alone, after its sign-off run (for example REVISION=eco)
checks: STEP_LOGS = build/signoff/steps_$(REVISION)
checks:
	@rm -rf $(STEP_LOGS)
	@mkdir -p $(STEP_LOGS)
	$(call step,antenna_$(REVISION),$(call antenna_check,$(REVISION)))
	$(call own_checks,$(REVISION))
	$(call step_summary,$(addsuffix _$(REVISION),antenna scan_shift reset_x clock_tree clock_record topmetal2 \
	    utilization loop_slack workload_trace views) $(if $(filter base,$(REVISION)),loop_slack_route_base))

# each own check on the bad inputs that it must reject
SELFTEST_STEPS = workload_trace reset_crossing scan_shift clock_tree clock_record topmetal2 antenna loop_slack \
    gds_dates flow_cases

# The strict antenna check must fail a gate under a long Metal2 wire, bare or with a diffusion that only Metal3
# joins, and pass it with the diffusion joined on Metal1 (tests/cases/antenna_cases.py).
antenna_selftest = ( cases=$(STEP_LOGS)/antenna_cases && $(PYTHON_EXE) tests/cases/antenna_cases.py $$cases && \
    for case in bare late; do \
        if scripts/antenna_strict.sh $$cases/$$case.gds antenna_case $$cases/$$case > $$cases/$$case.log; then \
            echo "antenna check passed the $$case case"; exit 1; fi; \
        grep -q '^marker Ant.b_Metal2 ' $$cases/$$case.log || { echo "antenna check missed the $$case case's Metal2"; \
            exit 1; }; \
    done && scripts/antenna_strict.sh $$cases/protected.gds antenna_case $$cases/protected > $$cases/protected.log || \
    { echo "antenna check failed the protected case"; exit 1; }; \
    echo "antenna check rejects the bare and late cases and passes the protected one" )

# The loop slack verdict must reject a log whose slack is short of the limit and a log without the figure.
loop_selftest = ( mkdir -p $(STEP_LOGS)/openroad && for case in short missing; do \
    cp tests/cases/loop_slack_$$case.log $(STEP_LOGS)/openroad/loop_case.log || exit 1; \
    if $(call loop_verdict,loop_case,$(base_LOOP_SLACK_LIMIT), at global route); then \
        echo "loop slack check passed tests/cases/loop_slack_$$case.log"; exit 1; fi; \
    done; echo "loop slack check rejects tests/cases/loop_slack_short.log and loop_slack_missing.log" )

# The clock record must fail when sign-off's outputs that it reads are missing.
clock_record_selftest = ( if scripts/clock_record.sh $(FLOW_REPAIR_RESULTS)/6_final.odb build/signoff/missing \
    build/signoff/selftest/clock_record; then echo "clock record passed without sign-off's outputs"; exit 1; fi; \
    echo "clock record rejects a missing sign-off folder" )

# The reset crossing test must fail on the RTL whose main end takes the ring reset straight from its port.
reset_crossing_selftest = ( rm -rf $(STEP_LOGS)/reset_crossing_rtl && cp -r rtl $(STEP_LOGS)/reset_crossing_rtl && \
    patch -s -p2 -d $(STEP_LOGS)/reset_crossing_rtl < tests/cases/reset_crossing_async_clear.patch && \
    if RTL_DIR=$(STEP_LOGS)/reset_crossing_rtl RESET_CROSSING_OUT=$(STEP_LOGS)/reset_crossing \
        scripts/reset_crossing_check.sh; then \
        echo "reset crossing test passed tests/cases/reset_crossing_async_clear.patch"; exit 1; fi; \
    echo "reset crossing test rejects tests/cases/reset_crossing_async_clear.patch" )

selftest: STEP_LOGS = build/signoff/selftest
selftest:
	@rm -rf $(STEP_LOGS)
	@mkdir -p $(STEP_LOGS)
	$(call step,workload_trace,scripts/workload_trace.sh self-test)
	$(call step,reset_crossing,$(reset_crossing_selftest))
	$(call step,scan_shift,scripts/scan_shift.sh self-test)
	$(call step,clock_tree,scripts/clock_tree_report.sh self-test)
	$(call step,topmetal2,$(PYTHON_EXE) scripts/topmetal2_check.py --self-test)
	$(call step,antenna,$(antenna_selftest))
	$(call step,loop_slack,$(loop_selftest))
	$(call step,clock_record,$(clock_record_selftest))
	$(call step,gds_dates,$(PYTHON_EXE) scripts/gds_fixed_dates.py --self-test)
	$(call step,flow_cases,$(MAKE) --no-print-directory flow-cases)
	$(call step_summary,$(SELFTEST_STEPS))

clean:
	rm -rf build/flow build/signoff
