FLOW_WORK ?= build/flow
FLOW_DESIGN_JSON ?= design.json
# Placement and routing depend on the thread count, so it is pinned: the signed-off run 10 used 6.
FLOW_CORES ?= 6

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cps_splitter/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_ORFS = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
    WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_CORES)
FLOW_RTL = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    $(FLOW_DESIGN_JSON))

# inputs of each stage, hashed by content
FLOW_SYNTH_INPUTS = $(FLOW_STAMPS)/design_keys.json $(FLOW_RTL) constraints/cps_splitter.sdc \
    constraints/cps_splitter_flow.sdc flow/config.mk
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl flow/fastroute.tcl \
    flow/macros.tcl flow/pdn.tcl
FLOW_GLOBAL_PLACE_INPUTS = flow/config.mk flow/parasitics.tcl flow/pins.tcl flow/scan_chains.tcl flow/spares.tcl
FLOW_DETAIL_PLACE_INPUTS = flow/config.mk flow/place_repair.tcl flow/connect.tcl
FLOW_CTS_INPUTS = flow/config.mk flow/clock_hub.tcl flow/clock_tree.tcl flow/clock_sram.tcl flow/post_cts.tcl \
    flow/buffer_chains.tcl
FLOW_GLOBAL_ROUTE_INPUTS = flow/config.mk flow/route_layers.tcl flow/global_route_pre.tcl flow/block_diodes.tcl
FLOW_DETAIL_ROUTE_INPUTS = flow/config.mk
FLOW_FINAL_INPUTS = flow/config.mk

FLOW_SYNTH_STEPS = do-yosys-canonicalize do-yosys do-1_synth
FLOW_FLOORPLAN_STEPS = do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
    do-2_floorplan do-2_floorplan.sdc
FLOW_GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
FLOW_CTS_STEPS = do-4_1_cts do-4_cts
# Global routing alone takes the hook that also places the SRAM pins' diodes. The other stages that source the
# routing layers get them from flow/route_layers.tcl as config.mk names it.
FLOW_GLOBAL_ROUTE_STEPS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route_pre.tcl do-5_1_grt
FLOW_DETAIL_ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FLOW_FINAL_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# A stage runs again when the hash of its inputs, the tools and the previous stage's hash differs from the one
# recorded after its last good run. Dates are not looked at, nor the files' paths, so a work folder elsewhere gives
# the same stamps.
define flow_stage
.PHONY: flow-$(1)
flow-$(1): $(if $(2),flow-$(2))
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$( { $(if $(2),cat $(FLOW_STAMPS)/$(2).hash &&) sha256sum $(3) | cut -d" " -f1 && yosys -V && openroad -version; } \
	    | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$$$hash" = "$$$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	    echo "flow: $(1) is up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1).hash; \
	    start=$$$$(date +%s); \
	    $(FLOW_ORFS) $(4) || exit 1; \
	    $(if $(5),$(5) || exit 1;) \
	    echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	    echo $$$$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

$(eval $(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_STEPS)))

# Synthesis reads only these keys of the design file, so changes to the bench leave the flow alone.
.PHONY: flow-design-keys
flow-synth: flow-design-keys
flow-design-keys:
	@mkdir -p $(FLOW_STAMPS)
	@python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	    json.dump({key: design.get(key) for key in ('top', 'files', 'inc', 'defines', 'macros', 'platform')}, \
	    sys.stdout, indent=1)" $(FLOW_DESIGN_JSON) > $(FLOW_STAMPS)/design_keys.json
$(eval $(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_FLOORPLAN_STEPS)))
$(eval $(call flow_stage,global-place,floorplan,$(FLOW_GLOBAL_PLACE_INPUTS),$(FLOW_GLOBAL_PLACE_STEPS)))
$(eval $(call flow_stage,detail-place,global-place,$(FLOW_DETAIL_PLACE_INPUTS),$(FLOW_DETAIL_PLACE_STEPS)))
$(eval $(call flow_stage,cts,detail-place,$(FLOW_CTS_INPUTS),$(FLOW_CTS_STEPS)))
$(eval $(call flow_stage,global-route,cts,$(FLOW_GLOBAL_ROUTE_INPUTS),$(FLOW_GLOBAL_ROUTE_STEPS)))
$(eval $(call flow_stage,detail-route,global-route,$(FLOW_DETAIL_ROUTE_INPUTS),$(FLOW_DETAIL_ROUTE_STEPS)))
# The GDS is written with the time of writing in its header and in each structure, so its dates are set to zero and a
# rebuild repeats the file byte for byte.
FLOW_GDS_DATES = $(PYTHON_EXE) scripts/gds_fixed_dates.py
$(eval $(call flow_stage,final,detail-route,$(FLOW_FINAL_INPUTS) scripts/gds_fixed_dates.py,$(FLOW_FINAL_STEPS),$(FLOW_GDS_DATES) $(FLOW_RESULTS)/6_final.gds))

# Post-route repair, a variant of its own. It repairs against sign-off's extraction of the routed base, so that the
# last misses are fixed on the wires that sign-off times, and routes again only the nets that it touched.
FLOW_REPAIR_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cps_splitter/repair
FLOW_REPAIR_EXTRACTION = $(FLOW_WORK)/repair_extraction
FLOW_REPAIR_INPUTS = flow/config.mk flow/repair.tcl flow/buffer_chains.tcl flow/block_diodes.tcl \
    constraints/cps_splitter.sdc constraints/cps_splitter_flow.sdc scripts/gds_fixed_dates.py

.PHONY: flow-repair
flow-repair: flow-final
	@hash=$$( { cat $(FLOW_STAMPS)/final.hash && sha256sum $(FLOW_REPAIR_INPUTS) | cut -d" " -f1 && yosys -V && openroad -version; } \
	    | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/repair.hash 2>/dev/null)" ]; then \
	    echo "flow: repair is up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/repair.hash; \
	    start=$$(date +%s); \
	    signoff run signoff/cps_splitter.toml -j $(FLOW_CORES) -D flow=$(FLOW_WORK) -D variant=base --only parasitics \
	        --out $(FLOW_REPAIR_EXTRACTION) || exit 1; \
	    rm -rf $(FLOW_REPAIR_RESULTS); \
	    $(FLOW_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=repair \
	        REPAIR_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	        REPAIR_PARASITICS=$(abspath $(FLOW_REPAIR_EXTRACTION))/parasitics || exit 1; \
	    [ -f $(FLOW_REPAIR_RESULTS)/6_1_fill.odb ] || { echo "flow: repair wrote no database"; exit 1; }; \
	    cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_REPAIR_RESULTS)/6_1_fill.sdc; \
	    cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_REPAIR_RESULTS)/6_final.sdc; \
	    $(FLOW_ORFS) FLOW_VARIANT=repair do-6_report do-gds || exit 1; \
	    $(FLOW_GDS_DATES) $(FLOW_REPAIR_RESULTS)/6_final.gds || exit 1; \
	    echo "flow: repair took $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(FLOW_STAMPS)/repair.hash; \
	fi

# checks on the placed design, run in the flow's environment so that they see its settings
FLOW_FLOORPLAN_ODB = $(abspath $(FLOW_RESULTS)/2_floorplan.odb)

# The flow's own constraints leave scan_en free and untimed, so the placed design is held to the sign-off modes'.
.PHONY: flow-ci
flow-ci: flow-global-place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	    CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) PROJECT_SDC=$(CURDIR)/constraints/cps_splitter_func.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift \
	    CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) PROJECT_SDC=$(CURDIR)/constraints/cps_splitter_shift.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    FLOORPLAN_ODB=$(FLOW_FLOORPLAN_ODB) CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_scan.tcl RUN_LOG_NAME_STEM=check_scan \
	    CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb)

.PHONY: flow-place
flow-place: flow-ci flow-detail-place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_detail \
	    CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_5_place_dp.odb) CHECK_LEGAL=1
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_detail \
	    FLOORPLAN_ODB=$(FLOW_FLOORPLAN_ODB) CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_5_place_dp.odb)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_scan.tcl RUN_LOG_NAME_STEM=check_scan_detail \
	    CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_5_place_dp.odb)

# Bad inputs in tests/cases that the checks must reject: a damaged copy of the placed database for each
# layout case, and constraints that name a missing port or leave an output without a budget.
FLOW_CASES = $(abspath $(FLOW_WORK))/cases
FLOW_FLOORPLAN_CASES = orientation pin_side halo routing_layer
FLOW_PLACED_CASES = macro_overlap floating_supply unmatched_constraint missing_clock

.PHONY: flow-cases
flow-cases: flow-global-place
	@mkdir -p $(FLOW_CASES)
	@for case in $(FLOW_FLOORPLAN_CASES) $(FLOW_PLACED_CASES); do \
	    odb=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb); sdc=$(CURDIR)/constraints/cps_splitter_flow.sdc; \
	    if [ -f tests/cases/floorplan_$$case.tcl ]; then \
	        CASE_SOURCE_ODB=$$odb CASE_ODB=$(FLOW_CASES)/$$case.odb openroad -no_splash -exit \
	            tests/cases/floorplan_$$case.tcl > $(FLOW_CASES)/$$case.damage.log 2>&1 || exit 1; \
	        odb=$(FLOW_CASES)/$$case.odb; \
	    else \
	        sdc=$(CURDIR)/tests/cases/floorplan_$$case.sdc; \
	    fi; \
	    case " $(FLOW_FLOORPLAN_CASES) " in \
	        *" $$case "*) script=scripts/check_floorplan.tcl;; \
	        *) script=flow/check_placed.tcl;; \
	    esac; \
	    if $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/$$script RUN_LOG_NAME_STEM=case_$$case CHECK_ODB=$$odb \
	        FLOORPLAN_ODB=$(FLOW_FLOORPLAN_ODB) PROJECT_SDC=$$sdc > $(FLOW_CASES)/$$case.log 2>&1; then \
	        echo "flow-cases: $$case passed $$script, which must reject it"; exit 1; \
	    fi; \
	    if ! grep -q '^FAIL' $(FLOW_CASES)/$$case.log; then \
	        echo "flow-cases: $$case stopped $$script without a finding, see $(FLOW_CASES)/$$case.log"; exit 1; \
	    fi; \
	    echo "flow-cases: $$case rejected by $$script"; \
	    grep '^FAIL' $(FLOW_CASES)/$$case.log | head -3 | sed 's/^/    /'; \
	done

# ECO revision, a variant of its own on the repaired base, as a change of metal only. The ECO sources are synthesized
# by the flow's own synthesis, so that register names match the base, and their cones are built from the base's
# spare cells (flow/eco_spares.tcl) as the variant eco_edit. Sign-off extracts that, and spare delay cells mend hold
# against the extraction (flow/eco_hold.tcl) as the variant eco. A trial may take the base from another work folder
# (FLOW_ECO_BASE_WORK) and its own patched copy of the sources.
FLOW_ECO_DESIGN_JSON ?= eco/design.json
FLOW_ECO_COPY ?= eco-copy
FLOW_ECO_BASE_WORK ?= $(FLOW_WORK)
FLOW_ECO_BASE_RESULTS = $(FLOW_ECO_BASE_WORK)/results/ihp-sg13g2/cps_splitter/repair
FLOW_ECO_STITCH_LOG = $(FLOW_ECO_BASE_WORK)/logs/ihp-sg13g2/cps_splitter/base/3_3_place_gp.log
FLOW_ECO_SYNTH_WORK = $(FLOW_WORK)/eco_synth
FLOW_ECO_NETLIST = $(FLOW_ECO_SYNTH_WORK)/results/ihp-sg13g2/cps_splitter/base/1_2_yosys.v
FLOW_ECO_EDIT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cps_splitter/eco_edit
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cps_splitter/eco
FLOW_ECO_CONES = $(FLOW_WORK)/eco_cones.tcl
FLOW_ECO_EXTRACTION = $(FLOW_WORK)/eco_extraction
FLOW_ECO_INPUTS = flow/config.mk flow/eco_spares.tcl flow/eco_hold.tcl flow/block_diodes.tcl scripts/eco_cones.py \
    scripts/gds_fixed_dates.py constraints/cps_splitter.sdc constraints/cps_splitter_flow.sdc \
    constraints/cps_splitter_func.sdc
FLOW_ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# The cones of the block counters and the two kinds of wait. Readers of the held registers change in the ECO, so
# the cones read no base net behind them.
FLOW_ECO_CONE_ARGS = --new 'u_issue_?.used_blocks*' \
    --kept u_issue_a.reserve_wait --kept u_issue_b.reserve_wait --kept reserve_hold \
    --held '*.stall$$*' --held '*_stall$$*' --held '*.fresh$$*' --held '*.free_any$$*' --held 'u_intake.ready$$*'

.PHONY: flow-eco-synth flow-eco flow-eco-trial
flow-eco-synth: $(FLOW_ECO_COPY)
	@$(MAKE) --no-print-directory flow-synth FLOW_WORK=$(FLOW_ECO_SYNTH_WORK) FLOW_DESIGN_JSON=$(FLOW_ECO_DESIGN_JSON)

flow-eco: flow-eco-synth $(if $(filter $(FLOW_ECO_BASE_WORK),$(FLOW_WORK)),flow-repair)
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { sha256sum $(FLOW_ECO_BASE_RESULTS)/6_final.odb $(FLOW_ECO_BASE_RESULTS)/6_final.v \
	    $(FLOW_ECO_BASE_RESULTS)/6_final.sdc $(FLOW_ECO_STITCH_LOG) $(FLOW_ECO_NETLIST) $(FLOW_ECO_INPUTS) \
	    | cut -d" " -f1 && yosys -V && openroad -version; } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/eco.hash 2>/dev/null)" ]; then \
	    echo "flow: eco is up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/eco.hash; \
	    start=$$(date +%s); \
	    python3 scripts/eco_cones.py $(FLOW_ECO_NETLIST) $(FLOW_ECO_BASE_RESULTS)/6_final.v $(FLOW_ECO_CONES) \
	        $(addprefix --liberty ,$(FLOW_ECO_LIBERTY)) $(FLOW_ECO_CONE_ARGS) || exit 1; \
	    rm -rf $(FLOW_ECO_EDIT_RESULTS) $(FLOW_ECO_RESULTS); \
	    $(FLOW_ORFS) FLOW_VARIANT=eco_edit run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=eco \
	        ECO_BASE_ODB=$(abspath $(FLOW_ECO_BASE_RESULTS)/6_final.odb) ECO_CONES=$(abspath $(FLOW_ECO_CONES)) \
	        || exit 1; \
	    [ -f $(FLOW_ECO_EDIT_RESULTS)/6_1_fill.odb ] || { echo "flow: the ECO wrote no database"; exit 1; }; \
	    cp $(FLOW_ECO_EDIT_RESULTS)/6_1_fill.odb $(FLOW_ECO_EDIT_RESULTS)/6_final.odb; \
	    signoff run signoff/cps_splitter_eco.toml -j $(FLOW_CORES) -D flow=$(FLOW_WORK) -D variant=eco_edit \
	        --only parasitics --out $(FLOW_ECO_EXTRACTION) || exit 1; \
	    $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
	        ECO_ODB=$(abspath $(FLOW_ECO_EDIT_RESULTS)/6_final.odb) \
	        ECO_PARASITICS=$(abspath $(FLOW_ECO_EXTRACTION))/parasitics ECO_HOLD_MARGIN=0.02 ECO_SETUP_MARGIN=0.05 \
	        ECO_HOLD_SDC=$(CURDIR)/constraints/cps_splitter_func.sdc || exit 1; \
	    [ -f $(FLOW_ECO_RESULTS)/6_1_fill.odb ] || { echo "flow: the ECO's hold repair wrote no database"; exit 1; }; \
	    cp $(FLOW_ECO_BASE_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/6_1_fill.sdc; \
	    cp $(FLOW_ECO_BASE_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/6_final.sdc; \
	    $(FLOW_ORFS) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	    $(FLOW_GDS_DATES) $(FLOW_ECO_RESULTS)/6_final.gds || exit 1; \
	    echo "flow: eco took $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(FLOW_STAMPS)/eco.hash; \
	fi

# The ECO on an unrouted base database (ECO_TRIAL_ODB, such as the tree's), globally routed and timed on the
# router's estimates, to judge the spare plan before the base is routed.
ECO_TRIAL_ODB ?= $(FLOW_RESULTS)/4_cts.odb
flow-eco-trial: flow-eco-synth
	python3 scripts/eco_cones.py $(FLOW_ECO_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/eco_trial_cones.tcl \
	    $(addprefix --liberty ,$(FLOW_ECO_LIBERTY)) $(FLOW_ECO_CONE_ARGS)
	$(FLOW_ORFS) FLOW_VARIANT=eco_trial run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=eco_trial \
	    ECO_BASE_ODB=$(abspath $(ECO_TRIAL_ODB)) ECO_CONES=$(abspath $(FLOW_WORK)/eco_trial_cones.tcl) ECO_TRIAL=1
