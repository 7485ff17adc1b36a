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

.PHONY: all synth floorplan place check-floorplan equivalence early unit scan-shift reset-x idle-power ci ci-function \
  ci-flow check-tools picture versions clean
all: place check-floorplan

# Synthesis
synth: $(SYNTH_DIR)/sardana_glm.v
$(SYNTH_DIR)/sardana_glm.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/config.mk
	@mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, macros, pins, taps, power grid and scan flops
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DIR)/floorplan.odb: $(SYNTH_DIR)/sardana_glm.v $(SDC_FILES) flow/config.mk \
    flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
    flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl
	@mkdir -p $(FLOORPLAN_DIR)
	SYNTH_NETLIST=$< STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# Global placement, scan stitching, repair and detailed placement
place: $(PLACE_DIR)/place.odb
$(PLACE_DIR)/place.odb: $(FLOORPLAN_DIR)/floorplan.odb flow/config.mk flow/scripts/load.tcl flow/scripts/place.tcl \
    flow/scripts/scan_util.tcl flow/scripts/scan_stitch.tcl flow/scripts/report_stage.tcl
	@mkdir -p $(PLACE_DIR)
	INPUT_DB=$< STAGE_DIR=$(PLACE_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# Clock trees with the SRAM clock pins ahead of their registers, repair at both corners, detailed placement
.PHONY: cts grt clock-report
cts: $(CTS_DIR)/cts.odb
$(CTS_DIR)/cts.odb: $(PLACE_DIR)/place.odb $(SDC_FILES) flow/config.mk flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/corner_slacks.tcl \
    flow/scripts/report_stage.tcl flow/scripts/scan_util.tcl flow/scripts/scan_reorder.tcl
	@mkdir -p $(CTS_DIR)
	INPUT_DB=$< STAGE_DIR=$(CTS_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# Skew, insertion delay and SRAM clock leads of the trees at both corners
CLOCK_REPORT_DB ?= $(CTS_DIR)/cts.odb
CLOCK_REPORT_DIR ?= $(CTS_DIR)
CLOCK_REPORT_SPEF ?=
clock-report: $(CLOCK_REPORT_DB)
	INPUT_DB=$< STAGE_DIR=$(CLOCK_REPORT_DIR) SPEF_FILE=$(CLOCK_REPORT_SPEF) $(RUN_LAYOUT) scripts/clock_report.tcl 2>&1 \
	  | tee $(CLOCK_REPORT_DIR)/clock_report.log

# Global route, congestion, and timing at both corners on global-route parasitics
grt: $(GRT_DIR)/grt.odb
$(GRT_DIR)/grt.odb: $(CTS_DIR)/cts.odb $(SDC_FILES) flow/config.mk flow/scripts/load.tcl flow/scripts/grt.tcl \
    flow/scripts/corner_slacks.tcl
	@mkdir -p $(GRT_DIR)
	INPUT_DB=$< STAGE_DIR=$(GRT_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/grt.tcl 2>&1 | tee $(GRT_DIR)/grt.log

# Detailed route, fillers and timing on extracted parasitics
.PHONY: route final views signoff vt-share
route: $(ROUTE_DIR)/route.odb
$(ROUTE_DIR)/route.odb: $(GRT_DIR)/grt.odb $(SDC_FILES) flow/config.mk flow/scripts/load.tcl flow/scripts/route.tcl \
    flow/scripts/corner_slacks.tcl
	@mkdir -p $(ROUTE_DIR)
	INPUT_DB=$< STAGE_DIR=$(ROUTE_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

# Final database, netlist, parasitics and GDS with the cells' layouts merged
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
final: $(FINAL_DIR)/sardana_glm.gds
$(FINAL_DIR)/sardana_glm.gds: $(ROUTE_DIR)/route.odb scripts/gds_merge.py flow/scripts/write_netlist.tcl
	@mkdir -p $(FINAL_DIR)
	cp $(ROUTE_DIR)/route.odb $(FINAL_DIR)/sardana_glm.odb
	cp $(ROUTE_DIR)/route.def $(FINAL_DIR)/sardana_glm.def
	cp $(ROUTE_DIR)/sardana_glm.spef $(FINAL_DIR)/sardana_glm.spef
	INPUT_DB=$< OUTPUT_NETLIST=$(FINAL_DIR)/sardana_glm.v $(RUN_LAYOUT) flow/scripts/write_netlist.tcl
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' $(FINAL_DIR)/sardana_glm.def $(FINAL_DIR)/partial.gds 2>&1 | tee $(FINAL_DIR)/gds.log
	mv $(FINAL_DIR)/partial.gds $@

# Hand-off views: the abstract, a timing model at each corner, and the netlist, parasitics, GDS and modes
# The mode files source the clocks and ports files beside them, so those are copied too.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_COPIES := sardana_glm.v sardana_glm.spef sardana_glm.gds sardana_glm_func.sdc sardana_glm_shift.sdc \
  sardana_glm_clocks.sdc sardana_glm_ports.sdc
views: $(VIEWS_DIR)/sardana_glm.lef $(foreach corner,slow typical fast,$(VIEWS_DIR)/sardana_glm_$(corner).lib) \
  $(addprefix $(VIEWS_DIR)/,$(VIEW_COPIES))
$(FINAL_DIR)/sardana_glm.odb $(FINAL_DIR)/sardana_glm.v $(FINAL_DIR)/sardana_glm.spef: $(FINAL_DIR)/sardana_glm.gds
$(VIEWS_DIR)/sardana_glm.lef: $(FINAL_DIR)/sardana_glm.odb flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract INPUT_DB=$< STAGE_DIR=$(VIEWS_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
$(VIEWS_DIR)/sardana_glm_%.lib: $(FINAL_DIR)/sardana_glm.odb $(FINAL_DIR)/sardana_glm.spef $(SDC_FILES) \
    flow/scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* INPUT_DB=$< SPEF_FILE=$(FINAL_DIR)/sardana_glm.spef VIEW_SDC=constraints/sardana_glm_views.sdc \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" STAGE_DIR=$(VIEWS_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log
$(addprefix $(VIEWS_DIR)/,$(filter-out %.sdc,$(VIEW_COPIES))): $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(addprefix $(VIEWS_DIR)/,$(filter %.sdc,$(VIEW_COPIES))): $(VIEWS_DIR)/%: constraints/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The whole sign-off from a clean checkout: the flow to GDS, the sign-off command, and the project's own checks on
# the final layout. Each step runs even when one before it fails; the target fails if any did.
SIGNOFF_THREADS ?= 8
signoff: $(FINAL_DIR)/sardana_glm.gds
	status=0; \
	signoff run signoff/sardana_glm.toml -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) vt-share || status=1; \
	$(MAKE) clock-report CLOCK_REPORT_DB=$(FINAL_DIR)/sardana_glm.odb CLOCK_REPORT_DIR=$(FINAL_DIR) \
	  CLOCK_REPORT_SPEF=$(FINAL_DIR)/sardana_glm.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/sardana_glm.v SCAN_DIR=$(FINAL_DIR)/scan || status=1; \
	$(MAKE) reset-x RESET_NETLIST=$(FINAL_DIR)/sardana_glm.v RESET_DIR=$(FINAL_DIR)/reset || status=1; \
	$(MAKE) idle-power IDLE_POWER_DIR=$(FINAL_DIR)/idle_power IDLE_POWER_DB=$(FINAL_DIR)/sardana_glm.odb \
	  IDLE_POWER_NETLIST=$(FINAL_DIR)/sardana_glm.v IDLE_POWER_SPEF=$(FINAL_DIR)/sardana_glm.spef || status=1; \
	exit $$status

# SLVT share of the final design
VT_SHARE_DB ?= $(FINAL_DIR)/sardana_glm.odb
vt-share: $(VT_SHARE_DB)
	INPUT_DB=$< $(RUN_LAYOUT) scripts/vt_share.tcl 2>&1 | tee $(dir $(VT_SHARE_DB))vt_share.log

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/place.odb
	INPUT_DB=$< STAGE_DIR=$(PLACE_DIR) $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log

# Equivalence of the placed netlist with the RTL, scan outputs removed and scan_en held at 0
# The checker refuses paths through links, so it runs in the real folder.
equivalence: $(PLACE_DIR)/place.odb
	rm -rf $(BUILD_DIR)/equivalence && mkdir -p $(BUILD_DIR)/equivalence/in
	INPUT_DB=$< OUTPUT_NETLIST=$(BUILD_DIR)/equivalence/in/netlist.v \
	  $(RUN_LAYOUT) flow/scripts/write_equivalence_netlist.tcl
	$(REFERENCE) -o $(BUILD_DIR)/equivalence/in/reference.v $(RTL_FILES)
	tools/equivalence_job.sh $(BUILD_DIR)/equivalence $(SYNTH_DIR)/stages > $(BUILD_DIR)/equivalence/job.yaml
	cd $$(realpath $(BUILD_DIR)/equivalence) && $(TIMED) $(CHECK_EQUIVALENCE) job.yaml 2>&1 | tee equivalence.log

# Layout picture of the final design for the README
PICTURE_DEF ?= $(FINAL_DIR)/sardana_glm.def
picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# Early sign-off of the constraints and taps on the placed DEF
early: $(PLACE_DIR)/place.odb
	signoff run signoff/sardana_glm.toml --early $(PLACE_DIR)/place.def -j 4 --out $(BUILD_DIR)/early

# Unit benches, each with every RTL file and the library models
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_FILES := $(RTL_FILES) tb/glm_sram_trace_pkg.sv tb/glm_model_pkg.sv $(wildcard tb/models/*.sv)
unit:
	@mkdir -p $(BUILD_DIR)/unit
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  $(SIMULATE) $$bench $(UNIT_FILES) tb/unit/$$bench.sv > $(BUILD_DIR)/unit/$$bench.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/unit/$$bench.log; echo "unit bench $$bench failed"; exit 1; }; \
	  grep -E '^[0-9]+ passed, 0 failed' $(BUILD_DIR)/unit/$$bench.log \
	    || { tail -20 $(BUILD_DIR)/unit/$$bench.log; echo "unit bench $$bench gave no passing count"; exit 1; }; \
	done

# Gate-level runs: cell models from the Liberty functions of the slow corner, and the bench's SRAM model
CELL_LIBRARIES := $(filter-out %/$(SRAM_MASTER).lib,$(SLOW_LIB_FILES))
NETLIST_MODELS := tb/glm_sram_trace_pkg.sv tb/models/$(SRAM_MASTER).sv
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
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
	$(TIMED) $(SIMULATE_NETLIST) glm_scan_shift_tb -I$(SCAN_DIR) $(SCAN_DIR)/cells.v $(NETLIST_MODELS) $(SCAN_NETLIST) \
	  tb/scan/glm_scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; echo $$? > $(SCAN_DIR)/shift.status
	@$(call REPORT_RUNS,$(SCAN_DIR)/shift)

# Four-state run from unknown through each order of the resets, on the RTL and on the placed netlist
RESET_DIR := $(BUILD_DIR)/reset
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(PLACE_DIR)/sardana_glm.v
reset-x: $(PLACE_DIR)/place.odb
	@mkdir -p $(RESET_DIR)
	$(TIMED) $(SIMULATE) glm_reset_x_tb $(RESET_RTL) $(NETLIST_MODELS) tb/models/ICGx2_ASAP7_75t_L.sv \
	  tb/reset/glm_reset_x_tb.sv > $(RESET_DIR)/rtl.log 2>&1; echo $$? > $(RESET_DIR)/rtl.status
	$(call CELL_MODELS,$(RESET_NETLIST),$(RESET_DIR)/cells.v)
	$(TIMED) $(SIMULATE_NETLIST) glm_reset_x_tb $(RESET_DIR)/cells.v $(NETLIST_MODELS) $(RESET_NETLIST) \
	  tb/reset/glm_reset_x_tb.sv > $(RESET_DIR)/netlist.log 2>&1; echo $$? > $(RESET_DIR)/netlist.status
	@$(call REPORT_RUNS,$(RESET_DIR)/rtl $(RESET_DIR)/netlist)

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
$(IDLE_POWER_DIR)/%.vcd: $(IDLE_POWER_DIR)/cells.v tb/glm_model_pkg.sv tb/sardana_glm_tb.sv
	$(TIMED) $(call SIMULATE_NETLIST_VCD,$@) $(BENCH_TOP) $< $(NETLIST_MODELS) $(IDLE_POWER_NETLIST) \
	  tb/glm_model_pkg.sv tb/sardana_glm_tb.sv +test=$* > $(IDLE_POWER_DIR)/$*.log 2>&1 \
	  || { tail -5 $(IDLE_POWER_DIR)/$*.log; echo "gate-level $* run failed"; rm -f $@; }

idle-power: $(IDLE_POWER_DB) $(foreach run,$(IDLE_POWER_RUNS),$(IDLE_POWER_DIR)/$(run).vcd) scripts/idle_power.tcl
	INPUT_DB=$< SPEF_FILE=$(IDLE_POWER_SPEF) REPORT_DIR=$(IDLE_POWER_DIR) FUNC_SDC=constraints/sardana_glm_func.sdc \
	  BENCH_SCOPE=$(BENCH_TOP)/dut \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) \
	  $(TIMED) $(RUN_LAYOUT) scripts/idle_power.tcl 2>&1 | tee $(IDLE_POWER_DIR)/idle_power.log

# Landing checks: the bench and its mutants beside the flow through placement
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/sardana_glm.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/function

ci-flow: check-tools
	$(MAKE) place check-floorplan equivalence early unit

check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
