# Sardana-GLM build: synthesis, floorplan and placement, each stage restarting from the previous one's database

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

BUILD_DIR ?= build/flow
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
CTS_DIR := $(BUILD_DIR)/cts
GRT_DIR := $(BUILD_DIR)/grt
ROUTE_DIR := $(BUILD_DIR)/route
FINAL_DIR := $(BUILD_DIR)/final
TIMED = /usr/bin/time -f 'elapsed %e s, peak %M kB'
SDC_FILES := $(wildcard constraints/*.sdc)
# An ECO's record of the spares that it took into the design; the own checks count the other spares apart
SPARES_USED ?=

# Content stamps: a stage depends on the stamp of its committed inputs, which is rewritten only when their
# contents change, so a new checkout or a touched file with the same contents redoes nothing.
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(shell mkdir -p $(STAMP_DIR) && sum="$$(sha256sum $(sort $(2)) | sha256sum)" && \
  { [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(STAMP_DIR)/$(1); } && \
  echo $(STAMP_DIR)/$(1))

.PHONY: all synth floorplan place check-floorplan equivalence early unit scan-shift reset-x idle-power ci ci-function \
  ci-flow check-tools picture versions clean
all: place check-floorplan

# Synthesis
synth: $(SYNTH_DIR)/sardana_glm.v
$(SYNTH_DIR)/sardana_glm.v: $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/synth_setup.tcl tools/tools.mk \
    flow/config.mk)
	@mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# One solver context synthesized alone, its fused unit and clock gates kept apart, and its cells by function
CONTEXT_DIR := $(BUILD_DIR)/context
CONTEXT_KEEP ?= glm_fp_fused glm_clock_gate
.PHONY: context-size
context-size: $(CONTEXT_DIR)/breakdown.txt
$(CONTEXT_DIR)/glm_solver_ctx.v: $(call stamp,context,$(RTL_FILES) constraints/glm_solver_ctx_unit.sdc \
    tools/synth_unit.tcl tools/synth_setup.tcl tools/tools.mk flow/config.mk)
	@mkdir -p $(CONTEXT_DIR)
	$(TIMED) $(SYNTHESIZE_UNIT) $(CONTEXT_DIR) glm_solver_ctx constraints/glm_solver_ctx_unit.sdc \
	  "$(CONTEXT_KEEP)" $(RTL_FILES) 2>&1 | tee $(CONTEXT_DIR)/synth.log
$(CONTEXT_DIR)/breakdown.txt: $(CONTEXT_DIR)/glm_solver_ctx.v scripts/context_breakdown.py
	python3 scripts/context_breakdown.py $(CONTEXT_DIR)/glm_solver_ctx.v $(SLOW_LIB_FILES) > $@.partial
	mv $@.partial $@
	cat $@

# Floorplan, macros, pins, taps, power grid and scan flops
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DIR)/floorplan.odb: $(SYNTH_DIR)/sardana_glm.v $(call stamp,floorplan,$(SDC_FILES) flow/config.mk \
    flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
    flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl flow/pins.tsv)
	@mkdir -p $(FLOORPLAN_DIR)
	SYNTH_NETLIST=$< STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# Global placement, scan stitching, repair and detailed placement
place: $(PLACE_DIR)/place.odb
$(PLACE_DIR)/place.odb: $(FLOORPLAN_DIR)/floorplan.odb $(call stamp,place,flow/config.mk flow/scripts/load.tcl \
    flow/scripts/place.tcl flow/scripts/solver_regions.tcl flow/scripts/scan_util.tcl flow/scripts/scan_stitch.tcl \
    flow/scripts/spares.tcl flow/scripts/report_stage.tcl flow/scripts/root_gates.tcl flow/scripts/repair_count.tcl \
    tools/tools.mk)
	@mkdir -p $(PLACE_DIR)
	INPUT_DB=$< STAGE_DIR=$(PLACE_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# Clock trees with the SRAM clock pins ahead of their registers, repair at both corners, detailed placement
.PHONY: cts grt clock-report
cts: $(CTS_DIR)/cts.odb
$(CTS_DIR)/cts.odb: $(PLACE_DIR)/place.odb $(call stamp,cts,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl \
    flow/scripts/cts.tcl flow/scripts/corner_slacks.tcl flow/scripts/report_stage.tcl flow/scripts/scan_util.tcl \
    flow/scripts/scan_reorder.tcl flow/scripts/root_gates.tcl flow/scripts/repair_count.tcl tools/tools.mk)
	@mkdir -p $(CTS_DIR)
	INPUT_DB=$< STAGE_DIR=$(CTS_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# Skew, insertion delay and SRAM clock leads of the trees at both corners
CLOCK_REPORT_DB ?= $(CTS_DIR)/cts.odb
CLOCK_REPORT_DIR ?= $(CTS_DIR)
CLOCK_REPORT_SPEF ?=
clock-report: $(CLOCK_REPORT_DB)
	INPUT_DB=$< STAGE_DIR=$(CLOCK_REPORT_DIR) SPEF_FILE=$(CLOCK_REPORT_SPEF) SPARES_USED=$(SPARES_USED) \
	  $(RUN_LAYOUT) scripts/clock_report.tcl 2>&1 \
	  | tee $(CLOCK_REPORT_DIR)/clock_report.log

# Clock gate enables: each gate's place and clock arrival, and the worst path to its enable, on a stage's database
GATE_ENABLES_DB ?= $(CTS_DIR)/cts.odb
GATE_ENABLES_DIR ?= $(dir $(GATE_ENABLES_DB))
GATE_ENABLES_SPEF ?=
.PHONY: gate-enables
gate-enables: $(GATE_ENABLES_DB) scripts/gate_enables.tcl
	INPUT_DB=$< STAGE_DIR=$(GATE_ENABLES_DIR) SPEF_FILE=$(GATE_ENABLES_SPEF) $(RUN_LAYOUT) scripts/gate_enables.tcl 2>&1 \
	  | tee $(GATE_ENABLES_DIR)/gate_enables.log

# Global route, congestion, and timing at both corners on global-route parasitics
grt: $(GRT_DIR)/grt.odb
$(GRT_DIR)/grt.odb: $(CTS_DIR)/cts.odb $(call stamp,grt,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl \
    flow/scripts/grt.tcl flow/scripts/corner_slacks.tcl flow/scripts/repair_count.tcl tools/tools.mk)
	@mkdir -p $(GRT_DIR)
	INPUT_DB=$< STAGE_DIR=$(GRT_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/grt.tcl 2>&1 | tee $(GRT_DIR)/grt.log

# Detailed route, fillers and timing on extracted parasitics
.PHONY: route final views signoff vt-share
route: $(ROUTE_DIR)/route.odb
$(ROUTE_DIR)/route.odb: $(GRT_DIR)/grt.odb $(call stamp,route,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl \
    flow/scripts/route.tcl flow/scripts/corner_slacks.tcl)
	@mkdir -p $(ROUTE_DIR)
	INPUT_DB=$< STAGE_DIR=$(ROUTE_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

# Clock ECO on the routed design: leaves balanced and SRAM leads set on extracted parasitics, routed again
.PHONY: eco
ECO_DIR := $(BUILD_DIR)/eco
eco: $(ECO_DIR)/eco.odb
$(ECO_DIR)/eco.odb: $(ROUTE_DIR)/route.odb $(call stamp,eco,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl \
    flow/scripts/clock_eco.tcl flow/scripts/corner_slacks.tcl flow/scripts/scan_util.tcl flow/scripts/repair_count.tcl \
    flow/scripts/power_recovery.tcl)
	@mkdir -p $(ECO_DIR)
	INPUT_DB=$< SPEF_FILE=$(ROUTE_DIR)/sardana_glm.spef STAGE_DIR=$(ECO_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/clock_eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

# Final database, netlist, parasitics and GDS with the cells' layouts merged
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
# The GDS of a final folder's DEF, with the cells' layouts merged: FOLDER
MERGE_GDS = $(PYTHON_KLAYOUT) scripts/gds_merge.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) \
  $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' $(1)/sardana_glm.def $(1)/partial.gds 2>&1 \
  | tee $(1)/gds.log && mv $(1)/partial.gds $(1)/sardana_glm.gds
final: $(FINAL_DIR)/sardana_glm.gds
$(FINAL_DIR)/sardana_glm.gds: $(ECO_DIR)/eco.odb $(call stamp,final,scripts/gds_merge.py flow/scripts/write_netlist.tcl)
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_DIR)/eco.odb $(FINAL_DIR)/sardana_glm.odb
	cp $(ECO_DIR)/eco.def $(FINAL_DIR)/sardana_glm.def
	cp $(ECO_DIR)/sardana_glm.spef $(FINAL_DIR)/sardana_glm.spef
	cp $(PLACE_DIR)/spares.tsv $(FINAL_DIR)/spares.tsv
	INPUT_DB=$< OUTPUT_NETLIST=$(FINAL_DIR)/sardana_glm.v $(RUN_LAYOUT) flow/scripts/write_netlist.tcl
	$(call MERGE_GDS,$(FINAL_DIR))

# Hand-off views: the abstract, a timing model at each corner, both netlists, parasitics, GDS and the modes' own SDC
# files, then the views check
VIEWS_DIR := $(BUILD_DIR)/views
# The final layout that the views are written from
VIEWS_FROM := $(FINAL_DIR)
VIEWS_CHECK_DIR := $(BUILD_DIR)/views_check
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,sardana_glm.lef sardana_glm.v sardana_glm_routed.v sardana_glm.spef \
  sardana_glm.gds $(foreach corner,$(VIEW_CORNERS),sardana_glm_$(corner).lib) $(foreach mode,$(VIEW_MODES),sardana_glm_$(mode).sdc))
VIEW_ENV = INPUT_DB=$(VIEWS_FROM)/sardana_glm.odb SPEF_FILE=$(VIEWS_FROM)/sardana_glm.spef STAGE_DIR=$(VIEWS_DIR)
views: views-check
$(FINAL_DIR)/sardana_glm.odb $(FINAL_DIR)/sardana_glm.def $(FINAL_DIR)/sardana_glm.v $(FINAL_DIR)/sardana_glm.spef \
    $(FINAL_DIR)/spares.tsv: $(FINAL_DIR)/sardana_glm.gds
$(VIEWS_DIR)/sardana_glm.lef: $(VIEWS_FROM)/sardana_glm.odb flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(VIEW_ENV) $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
$(VIEWS_DIR)/sardana_glm_routed.v: $(VIEWS_FROM)/sardana_glm.odb flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=netlist $(VIEW_ENV) $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/netlist.log
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sardana_glm_$(corner).lib): $(VIEWS_DIR)/sardana_glm_%.lib: \
    $(VIEWS_FROM)/sardana_glm.odb $(VIEWS_FROM)/sardana_glm.spef $(SDC_FILES) flow/scripts/write_views.tcl scripts/port_slacks.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* VIEW_SDC=constraints/sardana_glm_views.sdc TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" $(VIEW_ENV) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sardana_glm_$(mode).sdc): $(VIEWS_DIR)/sardana_glm_%.sdc: \
    $(VIEWS_FROM)/sardana_glm.odb $(VIEWS_FROM)/sardana_glm.spef $(SDC_FILES) flow/scripts/write_views.tcl scripts/port_slacks.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_CHECK_DIR)
	VIEW=$* SLACKS_FILE=$(VIEWS_CHECK_DIR)/writer_$*_slow.slacks $(VIEW_ENV) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/$*_sdc.log
$(addprefix $(VIEWS_DIR)/,sardana_glm.v sardana_glm.spef sardana_glm.gds): $(VIEWS_DIR)/%: $(VIEWS_FROM)/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Views check: ports, pin plan and abstract, then the models against the final layout at each corner, and the
# shift mode's SDC read back. Every step runs even when one before it fails; the target fails if any did.
CHECK_VIEWS = CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) FINAL_DEF=$(VIEWS_FROM)/sardana_glm.def $(VIEW_ENV) \
  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
  $(RUN_LAYOUT) scripts/check_views.tcl
.PHONY: views-check
views-check: $(VIEW_FILES) scripts/check_views.tcl scripts/port_slacks.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/*.log $(VIEWS_CHECK_DIR)/block_* $(VIEWS_CHECK_DIR)/model_* $(VIEWS_CHECK_DIR)/wrapper*
	status=0; \
	CHECK_STEP=static $(CHECK_VIEWS) 2>&1 | tee $(VIEWS_CHECK_DIR)/static.log || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_STEP=block CHECK_MODE=func CHECK_CORNER=$$corner $(CHECK_VIEWS) 2>&1 \
	    | tee $(VIEWS_CHECK_DIR)/block_$$corner.log || status=1; \
	  CHECK_STEP=model CHECK_CORNER=$$corner $(CHECK_VIEWS) 2>&1 | tee $(VIEWS_CHECK_DIR)/model_$$corner.log || status=1; \
	done; \
	CHECK_STEP=block CHECK_MODE=shift CHECK_CORNER=slow $(CHECK_VIEWS) 2>&1 \
	  | tee $(VIEWS_CHECK_DIR)/block_shift_slow.log || status=1; \
	for log in $(VIEWS_CHECK_DIR)/*.log; do \
	  grep -E '^(ok|FAIL) ' $$log; grep -q -E '^CHECK (PASS|FAIL)' $$log || echo "FAIL $$log ends without a verdict"; \
	done | awk '{ count[$$1]++ } END { print count["ok"] + 0 " passed, " count["FAIL"] + 0 " failed" }'; \
	exit $$status

# The whole sign-off from a clean checkout: the flow to GDS, the sign-off command, and beside it the project's own
# checks on the final database and netlist (the RTL too for the bench runs) and the views, the gate-level read of ID
# from the final netlist included; then the timing tables from the sign-off's reports. Each step runs even when one
# before it fails; the target fails if any did. A closing run after a change that moves the main figures is made
# with SIGNOFF_ARGS=--record, which writes them to runs/signoff.csv for the next runs to be held to.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_DIR := $(BUILD_DIR)/signoff
signoff: $(FINAL_DIR)/sardana_glm.gds
	status=0; \
	{ signoff run signoff/sardana_glm.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) \
	  > $(BUILD_DIR)/signoff.log 2>&1; \
	  echo $$? > $(BUILD_DIR)/signoff.status; } & \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_DB=$(FINAL_DIR)/sardana_glm.odb || status=1; \
	$(MAKE) vt-share || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) clock-report CLOCK_REPORT_DB=$(FINAL_DIR)/sardana_glm.odb CLOCK_REPORT_DIR=$(FINAL_DIR) \
	  CLOCK_REPORT_SPEF=$(FINAL_DIR)/sardana_glm.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/sardana_glm.v SCAN_DIR=$(FINAL_DIR)/scan || status=1; \
	$(MAKE) reset-x RESET_NETLIST=$(FINAL_DIR)/sardana_glm.v RESET_DIR=$(FINAL_DIR)/reset || status=1; \
	$(MAKE) idle-power IDLE_POWER_DIR=$(FINAL_DIR)/idle_power IDLE_POWER_DB=$(FINAL_DIR)/sardana_glm.odb \
	  IDLE_POWER_NETLIST=$(FINAL_DIR)/sardana_glm.v IDLE_POWER_SPEF=$(FINAL_DIR)/sardana_glm.spef || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) bench-x || status=1; \
	$(MAKE) acceptance || status=1; \
	$(MAKE) version-trial-read VERSION_READ_NETLIST=$(FINAL_DIR)/sardana_glm.v VERSION_TRIAL_ID=$(RELEASE_ID) \
	  VERSION_READ_DIR=$(FINAL_DIR)/version_read || status=1; \
	wait; \
	tail -3 $(BUILD_DIR)/signoff.log; \
	[ "$$(cat $(BUILD_DIR)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) timing-tables || status=1; \
	exit $$status

# Timing by clock, mode and corner and the worst paths, from the sign-off run's reports and a timing session of
# its own on the final DEF at each corner
TABLES_DIR := $(BUILD_DIR)/timing_tables
TABLES_FROM := $(FINAL_DIR)
.PHONY: timing-tables
timing-tables:
	rm -rf $(TABLES_DIR) && mkdir -p $(TABLES_DIR)
	for run in "SS max $(SLOW_LIB_FILES)" "FF min $(FAST_LIB_FILES)"; do \
	  set -- $$run; corner=$$1; side=$$2; shift 2; \
	  LIB_FILES="$$*" CORNER=$$corner PATH_DELAY=$$side PATH_COUNT=10 INPUT_DEF=$(TABLES_FROM)/sardana_glm.def \
	    SPEF_FILE=$(SIGNOFF_DIR)/parasitics/$$corner.spef MODE_SDC=constraints/sardana_glm_func.sdc \
	    REPORT_DIR=$(TABLES_DIR) openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl \
	    > $(TABLES_DIR)/$$corner.log 2>&1 & \
	done; \
	wait; \
	python3 scripts/timing_tables.py $(SIGNOFF_DIR) $(TABLES_DIR) | tee $(TABLES_DIR)/tables.rst

# Spare groups, used spares and version pairs of a layout database, against the placement step's record and, where
# SPARES_USED names it, the ECO's record of the spares it used
SPARE_DB ?= $(FINAL_DIR)/sardana_glm.odb
SPARE_RECORD ?= $(FINAL_DIR)/spares.tsv
SPARE_VERSION ?= 0x02
SPARE_STATE = $(dir $(SPARE_DB))spare_state.tsv
.PHONY: spare-check
spare-check: $(SPARE_DB) $(SPARE_RECORD) $(SPARES_USED) scripts/spare_state.tcl scripts/check_spares.py scripts/units.py
	INPUT_DB=$(SPARE_DB) SPARE_STATE=$(SPARE_STATE) $(RUN_LAYOUT) scripts/spare_state.tcl 2>&1 \
	  | tee $(dir $(SPARE_DB))spare_state.log
	python3 scripts/check_spares.py --state $(SPARE_STATE) --record $(SPARE_RECORD) --version $(SPARE_VERSION) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --lib $(SLOW_LIB_FILES) \
	  2>&1 | tee $(dir $(SPARE_DB))spare_check.log

# Version byte trial: the byte set by metal alone on a copy of the final database, sign-off's frozen check on it,
# and a gate-level read of ID from its netlist. RELEASE_ID is the ID that the final netlist itself must read.
RELEASE_ID := 474C4D02
VERSION_TRIAL_FROM ?= $(FINAL_DIR)
VERSION_TRIAL_DIR ?= $(BUILD_DIR)/version_trial
VERSION_BYTE ?= 0x03
VERSION_TRIAL_ID ?= 474C4D03
.PHONY: version-trial version-trial-frozen version-trial-read
version-trial: $(VERSION_TRIAL_DIR)/sardana_glm.def
$(VERSION_TRIAL_DIR)/sardana_glm.def: $(VERSION_TRIAL_FROM)/sardana_glm.odb flow/scripts/version_trial.tcl \
    flow/scripts/load.tcl
	@mkdir -p $(VERSION_TRIAL_DIR)
	INPUT_DB=$< VERSION_BYTE=$(VERSION_BYTE) STAGE_DIR=$(VERSION_TRIAL_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/version_trial.tcl 2>&1 | tee $(VERSION_TRIAL_DIR)/version_trial.log
$(VERSION_TRIAL_DIR)/sardana_glm.v: $(VERSION_TRIAL_DIR)/sardana_glm.def

version-trial-frozen: $(VERSION_TRIAL_DIR)/sardana_glm.def
	signoff run signoff/sardana_glm_version_trial.toml --only frozen -D final=$(VERSION_TRIAL_FROM) \
	  -D trial=$(VERSION_TRIAL_DIR) --out $(VERSION_TRIAL_DIR)/frozen 2>&1 | tee $(VERSION_TRIAL_DIR)/frozen.log

# VERSION_READ_NETLIST may name another netlist, with the ID that it must read in VERSION_TRIAL_ID
VERSION_READ_NETLIST ?= $(VERSION_TRIAL_DIR)/sardana_glm.v
VERSION_READ_DIR ?= $(VERSION_TRIAL_DIR)/read
version-trial-read: $(VERSION_READ_NETLIST)
	@mkdir -p $(VERSION_READ_DIR)
	$(call CELL_MODELS,$(VERSION_READ_NETLIST),$(VERSION_READ_DIR)/cells.v)
	$(SIMULATE_NETLIST) glm_version_read_tb $(VERSION_READ_DIR)/cells.v $(NETLIST_MODELS) $(VERSION_READ_NETLIST) \
	  tb/version/glm_version_read_tb.sv +expected_id=$(VERSION_TRIAL_ID) 2>&1 | tee $(VERSION_READ_DIR)/read.log

# Nets of the routing-rule DRC markers of the sign-off run
DRC_NETS_RUN ?= $(SIGNOFF_DIR)
.PHONY: drc-marker-nets
drc-marker-nets: scripts/drc_marker_nets.py
	python3 scripts/drc_marker_nets.py --def $(FINAL_DIR)/sardana_glm.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --violations $(DRC_NETS_RUN)/drc/violations.txt --table $(BUILD_DIR)/drc_marker_nets.tsv \
	  2>&1 | tee $(BUILD_DIR)/drc_marker_nets.log

# SLVT share of the final design
VT_SHARE_DB ?= $(FINAL_DIR)/sardana_glm.odb
vt-share: $(VT_SHARE_DB)
	INPUT_DB=$< SPARES_USED=$(SPARES_USED) $(RUN_LAYOUT) scripts/vt_share.tcl 2>&1 | tee $(dir $(VT_SHARE_DB))vt_share.log

# Floorplan and scan targets on the placed design by default (CI); the sign-off target gives the final one
CHECK_FLOORPLAN_DB ?= $(PLACE_DIR)/place.odb
check-floorplan: $(CHECK_FLOORPLAN_DB)
	INPUT_DB=$< STAGE_DIR=$(dir $<) SPARES_USED=$(SPARES_USED) $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(dir $<)check_floorplan.log

# Equivalence of the placed netlist with the RTL, scan outputs removed and scan_en held at 0
# The checker refuses paths through links, so it runs in the real folder.
equivalence: $(PLACE_DIR)/place.odb
	rm -rf $(BUILD_DIR)/equivalence && mkdir -p $(BUILD_DIR)/equivalence/in
	INPUT_DB=$< OUTPUT_NETLIST=$(BUILD_DIR)/equivalence/in/netlist.v \
	  $(RUN_LAYOUT) flow/scripts/write_equivalence_netlist.tcl
	$(REFERENCE) -o $(BUILD_DIR)/equivalence/in/reference.v $(RTL_FILES)
	tools/equivalence_job.sh $(BUILD_DIR)/equivalence $(SYNTH_DIR)/stages > $(BUILD_DIR)/equivalence/job.yaml
	cd $$(realpath $(BUILD_DIR)/equivalence) && $(TIMED) $(CHECK_EQUIVALENCE) job.yaml 2>&1 | tee equivalence.log

# Placement picture for the README and routed picture of the final design, from its DEF and the netlist beside it
PICTURE_DEF ?= $(FINAL_DIR)/sardana_glm.def
picture: $(PICTURE_DEF)
	$(PYTHON_KLAYOUT) scripts/layout_picture.py $(PICTURE_DEF) --netlist $(basename $(PICTURE_DEF)).v \
	  --placement runs/placement.png --routed runs/layout.png --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Early sign-off of the constraints and taps on the placed DEF
early: $(PLACE_DIR)/place.odb
	signoff run signoff/sardana_glm.toml --early $(PLACE_DIR)/place.def -j 4 --out $(BUILD_DIR)/early

# Unit benches, each with every RTL file and the library models
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_FILES := $(RTL_FILES) tb/glm_sram_trace_pkg.sv tb/glm_model_pkg.sv $(wildcard tb/models/*.sv)
UNIT_DIR := tb/unit
UNIT_LOG_DIR := $(BUILD_DIR)/unit
unit:
	@mkdir -p $(UNIT_LOG_DIR)
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  $(SIMULATE) $$bench $(UNIT_FILES) $(UNIT_DIR)/$$bench.sv > $(UNIT_LOG_DIR)/$$bench.log 2>&1 \
	    || { tail -20 $(UNIT_LOG_DIR)/$$bench.log; echo "unit bench $$bench failed"; exit 1; }; \
	  grep -E '^[0-9]+ passed, 0 failed' $(UNIT_LOG_DIR)/$$bench.log \
	    || { tail -20 $(UNIT_LOG_DIR)/$$bench.log; echo "unit bench $$bench gave no passing count"; exit 1; }; \
	done

# Gate-level runs: cell models from the Liberty functions of the slow corner, and the bench's SRAM model
CELL_LIBRARIES := $(filter-out %/$(SRAM_MASTER).lib,$(SLOW_LIB_FILES))
NETLIST_MODELS := tb/glm_sram_trace_pkg.sv tb/models/$(SRAM_MASTER).sv
# Models of the library cells that the RTL instantiates: the clock gate and the version byte's tie cells
RTL_CELL_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv
CELL_MODELS = python3 scripts/scan_cell_models.py $(1) $(2) --skip $(SRAM_MASTER) $(CELL_LIBRARIES)

# Logs of runs (RUN.log, with the exit code in RUN.status), then one count line over all of them.
# A run that crashed or printed no count is a failure.
REPORT_RUNS = for run in $(1); do grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $$run.log; done; \
  for run in $(1); do \
    count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$run.log | tail -1); \
    [ -n "$$count" ] || count='0 passed, 1 failed'; \
    [ "$$(cat $$run.status)" = 0 ] || [ "$${count\#* passed, }" != '0 failed' ] || count="$${count%% *} passed, 1 failed"; \
    echo "$$count"; \
  done | awk '{ passed += $$1; failed += $$3 } END { print passed " passed, " failed " failed"; exit failed != 0 }'

# Scan shift through every chain of the placed netlist, lengths and inversions traced from the same netlist
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(PLACE_DIR)/sardana_glm.v
scan-shift: $(PLACE_DIR)/place.odb
	@mkdir -p $(SCAN_DIR)
	$(call CELL_MODELS,$(SCAN_NETLIST),$(SCAN_DIR)/cells.v)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(if $(SPARES_USED),--used $(SPARES_USED))
	$(TIMED) $(SIMULATE_NETLIST) glm_scan_shift_tb -I$(SCAN_DIR) $(SCAN_DIR)/cells.v $(NETLIST_MODELS) $(SCAN_NETLIST) \
	  tb/scan/glm_scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; echo $$? > $(SCAN_DIR)/shift.status
	@$(call REPORT_RUNS,$(SCAN_DIR)/shift)

# Four-state run from unknown through each order of the resets, on the RTL and on the placed netlist
RESET_DIR := $(BUILD_DIR)/reset
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(PLACE_DIR)/sardana_glm.v
reset-x: $(PLACE_DIR)/place.odb
	@mkdir -p $(RESET_DIR)
	$(TIMED) $(SIMULATE) glm_reset_x_tb $(RESET_RTL) $(NETLIST_MODELS) $(RTL_CELL_MODELS) \
	  tb/reset/glm_reset_x_tb.sv > $(RESET_DIR)/rtl.log 2>&1; echo $$? > $(RESET_DIR)/rtl.status
	$(call CELL_MODELS,$(RESET_NETLIST),$(RESET_DIR)/cells.v)
	$(TIMED) $(SIMULATE_NETLIST) glm_reset_x_tb $(RESET_DIR)/cells.v $(NETLIST_MODELS) $(RESET_NETLIST) \
	  tb/reset/glm_reset_x_tb.sv > $(RESET_DIR)/netlist.log 2>&1; echo $$? > $(RESET_DIR)/netlist.status
	@$(call REPORT_RUNS,$(RESET_DIR)/rtl $(RESET_DIR)/netlist)

# Top-level bench runs of design.json, each leaving RUN.log, RUN.status and RUN.time. A run passes as sign-off
# judges the bench (exit 0 and BENCH PASS as the last line), and its log must hold a line matching the second
# argument where one is given.
BENCH_DESIGN := design.json
BENCH_RUNS := $(shell python3 -c 'import json; print(*(arg.removeprefix("+test=") for arg in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_FILES := tb/glm_model_pkg.sv tb/sardana_glm_tb.sv
BENCH_RTL := $(RTL_FILES)
BENCH_RTL_FILES = $(call SIMULATE_DEFINE,GLM_WATCH_GATED_CLOCKS) $(BENCH_RTL) $(NETLIST_MODELS) $(RTL_CELL_MODELS) $(BENCH_FILES)
RUN_BENCH = /usr/bin/time -f %e -o $(2).time $(1) +test=$(3) +period_ns=1.0 > $(2).log 2>&1; echo $$? > $(2).status
REPORT_BENCH = for run in $(1); do \
    verdict=fail; \
    [ "$$(cat $$run.status)" = 0 ] && [ "$$(tail -1 $$run.log)" = 'BENCH PASS' ] && ! grep -q 'BENCH FAIL' $$run.log \
      && grep -q -E '$(or $(2),BENCH PASS)' $$run.log && verdict=pass; \
    echo "$$run $$verdict $$(tail -1 $$run.time) s"; \
  done | awk '{ print } $$2 != "pass" { failed++ } END { print NR - failed " passed, " failed + 0 " failed"; exit failed != 0 }'

# Every bench run on the RTL in the four-state simulator
.PHONY: bench-x acceptance
BENCH_X_DIR := $(BUILD_DIR)/bench_x
bench-x:
	@mkdir -p $(BENCH_X_DIR)
	@for run in $(BENCH_RUNS); do \
	  $(call RUN_BENCH,$(SIMULATE) $(BENCH_TOP) $(BENCH_RTL_FILES),$(BENCH_X_DIR)/$$run,$$run); \
	done
	@$(call REPORT_BENCH,$(addprefix $(BENCH_X_DIR)/,$(BENCH_RUNS)))

# Acceptance run: the workload's 64-line full-rate swath on the RTL and on the final netlist. The window_cycles
# figure is printed only when all 189 windows matched the model and none was dropped, so both logs must hold it.
ACCEPTANCE_DIR := $(BUILD_DIR)/acceptance
FINAL_NETLIST ?= $(FINAL_DIR)/sardana_glm.v
acceptance:
	@mkdir -p $(ACCEPTANCE_DIR)
	@$(call RUN_BENCH,$(SIMULATE) $(BENCH_TOP) $(BENCH_RTL_FILES),$(ACCEPTANCE_DIR)/rtl,workload)
	$(call CELL_MODELS,$(FINAL_NETLIST),$(ACCEPTANCE_DIR)/cells.v)
	@$(call RUN_BENCH,$(SIMULATE_NETLIST) $(BENCH_TOP) $(ACCEPTANCE_DIR)/cells.v $(NETLIST_MODELS) $(FINAL_NETLIST) \
	  $(BENCH_FILES),$(ACCEPTANCE_DIR)/netlist,workload)
	@$(call REPORT_BENCH,$(ACCEPTANCE_DIR)/rtl $(ACCEPTANCE_DIR)/netlist,^FIGURE window_cycles [0-9])

# Idle power against full load at TT, from gate-level runs of the bench on the placed netlist
IDLE_POWER_DIR := $(BUILD_DIR)/idle_power
IDLE_POWER_MAX_PCT ?= 15
IDLE_POWER_RUNS := workload idle
TYPICAL_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
BENCH_TOP := sardana_glm_tb

# The placed design by default; the sign-off target gives the routed one with its parasitics.
# A failed run leaves no VCD, which the check reports.
IDLE_POWER_DB ?= $(PLACE_DIR)/place.odb
IDLE_POWER_NETLIST ?= $(PLACE_DIR)/sardana_glm.v
IDLE_POWER_SPEF ?=
$(IDLE_POWER_DIR)/cells.v: $(IDLE_POWER_DB)
	@mkdir -p $(IDLE_POWER_DIR)
	$(call CELL_MODELS,$(IDLE_POWER_NETLIST),$@)
$(IDLE_POWER_DIR)/%.vcd: $(IDLE_POWER_DIR)/cells.v $(BENCH_FILES)
	$(TIMED) $(call SIMULATE_NETLIST_VCD,$@) $(BENCH_TOP) $< $(NETLIST_MODELS) $(IDLE_POWER_NETLIST) \
	  $(BENCH_FILES) +test=$* > $(IDLE_POWER_DIR)/$*.log 2>&1 \
	  || { tail -5 $(IDLE_POWER_DIR)/$*.log; echo "gate-level $* run failed"; rm -f $@; }

idle-power: $(IDLE_POWER_DB) $(foreach run,$(IDLE_POWER_RUNS),$(IDLE_POWER_DIR)/$(run).vcd) scripts/idle_power.tcl
	INPUT_DB=$< SPEF_FILE=$(IDLE_POWER_SPEF) REPORT_DIR=$(IDLE_POWER_DIR) FUNC_SDC=constraints/sardana_glm_func.sdc \
	  BENCH_SCOPE=$(BENCH_TOP)/dut SPARES_USED=$(SPARES_USED) \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) \
	  $(TIMED) $(RUN_LAYOUT) scripts/idle_power.tcl 2>&1 | tee $(IDLE_POWER_DIR)/idle_power.log

# Landing checks: the bench and its mutants beside the flow through placement
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/sardana_glm.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/function

ci-flow: check-tools
	$(MAKE) place check-floorplan equivalence early unit bench-x

check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
