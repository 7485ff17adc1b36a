# Release 1.4: IRQ_STATUS bit 5 CONFIG_DONE and version byte 0x02, a metal-only ECO on release 1.3's routed design.
# Release 1.3's files stay as they are. The patches of this folder are applied to a copy under the build folder, the
# copy is synthesized with release 1.3's script as the ECO's reference netlist, and the ECO stage rewires spare
# cells and version pairs of release 1.3's final database. Included by the Makefile, after the release 1.3 stages.

CONFIG_DONE_DIR := $(BUILD_DIR)/config_done
CONFIG_DONE_SRC := $(CONFIG_DONE_DIR)/src
CONFIG_DONE_PATCHES := $(sort $(wildcard eco/config_done/*.patch))
CONFIG_DONE_RTL := $(patsubst rtl/%,$(CONFIG_DONE_SRC)/rtl/%,$(RTL_FILES))
CONFIG_DONE_SYNTH_DIR := $(CONFIG_DONE_DIR)/synth
CONFIG_DONE_ECO_DIR := $(CONFIG_DONE_DIR)/eco
CONFIG_DONE_FINAL_DIR := $(CONFIG_DONE_DIR)/final
CONFIG_DONE_SIGNOFF_DIR := $(CONFIG_DONE_DIR)/signoff

.PHONY: config-done-src config-done-synth config-done-start config-done-cones config-done-eco config-done-final \
  config-done-signoff config-done-ci config-done-paths config-done-masks config-done-match config-done-windows \
  config-done-unit config-done-picture

# The patched copy of rtl/ and tb/. A patch that does not apply stops the build.
config-done-src: $(CONFIG_DONE_SRC)/applied
$(CONFIG_DONE_SRC)/applied: $(call stamp,config_done_src,$(wildcard rtl/*.sv) $(shell find tb -type f) \
    $(CONFIG_DONE_PATCHES))
	rm -rf $(CONFIG_DONE_SRC) && mkdir -p $(CONFIG_DONE_SRC)
	cp -r rtl tb $(CONFIG_DONE_SRC)/
	for patch in $(CONFIG_DONE_PATCHES); do \
	  echo "applying $$patch"; \
	  (cd $(CONFIG_DONE_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	find $(CONFIG_DONE_SRC) -name '*.rej' -o -name '*.orig' | { ! grep . ; }
	echo $(CONFIG_DONE_PATCHES) > $@

# The ECO's reference netlist: the patched RTL through release 1.3's synthesis script
config-done-synth: $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v
$(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v: $(call stamp,config_done_synth,$(RTL_FILES) eco/config_done/rtl.patch \
    $(SDC_FILES) tools/synth.tcl tools/synth_setup.tcl tools/tools.mk flow/config.mk) | $(CONFIG_DONE_SRC)/applied
	@mkdir -p $(CONFIG_DONE_SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) $(CONFIG_DONE_SYNTH_DIR) $(SDC_FILE) $(CONFIG_DONE_RTL) 2>&1 \
	  | tee $(CONFIG_DONE_SYNTH_DIR)/synth.log

# The base layers are release 1.3's masks, made from signoff-9's layout: the rebuilt final DEF must be that layout
config-done-start: $(CONFIG_DONE_DIR)/start.ok
$(CONFIG_DONE_DIR)/start.ok: $(FINAL_DIR)/sardana_glm.def eco/config_done/start.sha256
	@mkdir -p $(CONFIG_DONE_DIR)
	cd $(FINAL_DIR) && sha256sum --check $(CURDIR)/eco/config_done/start.sha256 \
	  || { echo "the final DEF is not release 1.3's layout (signoff-9); the ECO would not fit its masks"; exit 1; }
	touch $@

# Endpoints that differ between the final netlist and the reference netlist, with the cones that make them
config-done-cones: $(CONFIG_DONE_ECO_DIR)/cones.txt
$(CONFIG_DONE_ECO_DIR)/cones.txt: $(FINAL_DIR)/sardana_glm.v $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v \
    scripts/eco_cones.py scripts/scan_cell_models.py
	@mkdir -p $(CONFIG_DONE_ECO_DIR)
	$(TIMED) python3 scripts/eco_cones.py $(FINAL_DIR)/sardana_glm.v $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v \
	  $@.partial $(SLOW_LIB_FILES) 2>&1 | tee $(CONFIG_DONE_ECO_DIR)/cones.log
	mv $@.partial $@

# The ECO on release 1.3's final database: the spares of the mapping rewired, the version byte moved, the touched
# nets routed again
config-done-eco: $(CONFIG_DONE_ECO_DIR)/eco.odb
$(CONFIG_DONE_ECO_DIR)/eco.odb: $(CONFIG_DONE_DIR)/start.ok $(FINAL_DIR)/sardana_glm.odb \
    $(call stamp,config_done_eco,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl flow/scripts/corner_slacks.tcl \
    flow/scripts/scan_util.tcl flow/scripts/eco_config_done.tcl eco/config_done/mapping.tsv)
	@mkdir -p $(CONFIG_DONE_ECO_DIR)
	INPUT_DB=$(FINAL_DIR)/sardana_glm.odb SPEF_FILE=$(FINAL_DIR)/sardana_glm.spef \
	  MAPPING_FILE=eco/config_done/mapping.tsv VERSION_BYTE=0x02 STAGE_DIR=$(CONFIG_DONE_ECO_DIR) \
	  $(TIMED) $(RUN_LAYOUT) flow/scripts/eco_config_done.tcl 2>&1 | tee $(CONFIG_DONE_ECO_DIR)/eco.log

# Final database, netlist, parasitics and GDS of release 1.4
config-done-final: $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds
$(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds: $(CONFIG_DONE_ECO_DIR)/eco.odb $(call stamp,config_done_final, \
    scripts/gds_merge.py flow/scripts/write_netlist.tcl)
	@mkdir -p $(CONFIG_DONE_FINAL_DIR)
	cp $(CONFIG_DONE_ECO_DIR)/eco.odb $(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb
	cp $(CONFIG_DONE_ECO_DIR)/eco.def $(CONFIG_DONE_FINAL_DIR)/sardana_glm.def
	cp $(CONFIG_DONE_ECO_DIR)/sardana_glm.spef $(CONFIG_DONE_FINAL_DIR)/sardana_glm.spef
	cp $(FINAL_DIR)/spares.tsv $(CONFIG_DONE_FINAL_DIR)/spares.tsv
	cp $(CONFIG_DONE_ECO_DIR)/spares_used.tsv $(CONFIG_DONE_FINAL_DIR)/spares_used.tsv
	INPUT_DB=$< OUTPUT_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v $(RUN_LAYOUT) flow/scripts/write_netlist.tcl
	$(call MERGE_GDS,$(CONFIG_DONE_FINAL_DIR))
$(addprefix $(CONFIG_DONE_FINAL_DIR)/,sardana_glm.odb sardana_glm.def sardana_glm.v sardana_glm.spef spares.tsv \
    spares_used.tsv): $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds

# The ECO's netlist against the reference netlist by the same random runs that chose the endpoints: none may differ
config-done-match: $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v
	python3 scripts/eco_cones.py $(CONFIG_DONE_FINAL_DIR)/sardana_glm.v $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v \
	  $(CONFIG_DONE_DIR)/match.txt $(SLOW_LIB_FILES) --rename $(CONFIG_DONE_ECO_DIR)/renames.txt 2>&1 \
	  | tee $(CONFIG_DONE_DIR)/match.log
	grep -q '^eco_cones: 0 changed and 0 new endpoints' $(CONFIG_DONE_DIR)/match.log

# Sign-off of release 1.4: the sign-off command on the ECO's configuration, and beside it the project's own checks on
# the ECO's final layout, with the patched RTL and bench where they simulate. Each step runs even when one before it
# fails; the target fails if any did.
CONFIG_DONE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
CONFIG_DONE_BENCH := $(CONFIG_DONE_SRC)/tb/glm_model_pkg.sv $(CONFIG_DONE_SRC)/tb/sardana_glm_tb.sv
CONFIG_DONE_SIMULATION = BENCH_RTL="$(CONFIG_DONE_RTL)" BENCH_FILES="$(CONFIG_DONE_BENCH)" \
  BENCH_DESIGN=eco/config_done/design.json
CONFIG_DONE_USED := $(CONFIG_DONE_FINAL_DIR)/spares_used.tsv
config-done-signoff: $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v
	status=0; \
	{ signoff run signoff/sardana_glm_config_done.toml -j $(SIGNOFF_THREADS) $(CONFIG_DONE_SIGNOFF_ARGS) \
	  --out $(CONFIG_DONE_SIGNOFF_DIR) > $(CONFIG_DONE_DIR)/signoff.log 2>&1; \
	  echo $$? > $(CONFIG_DONE_DIR)/signoff.status; } & \
	$(MAKE) config-done-match || status=1; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_DB=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb SPARES_USED=$(CONFIG_DONE_USED) \
	  || status=1; \
	$(MAKE) vt-share VT_SHARE_DB=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb SPARES_USED=$(CONFIG_DONE_USED) || status=1; \
	$(MAKE) spare-check SPARE_DB=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb SPARE_RECORD=$(CONFIG_DONE_FINAL_DIR)/spares.tsv \
	  SPARES_USED=$(CONFIG_DONE_USED) SPARE_VERSION=0x02 || status=1; \
	$(MAKE) clock-report CLOCK_REPORT_DB=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb CLOCK_REPORT_DIR=$(CONFIG_DONE_FINAL_DIR) \
	  CLOCK_REPORT_SPEF=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.spef SPARES_USED=$(CONFIG_DONE_USED) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v SCAN_DIR=$(CONFIG_DONE_FINAL_DIR)/scan \
	  SPARES_USED=$(CONFIG_DONE_USED) || status=1; \
	$(MAKE) reset-x RESET_RTL="$(CONFIG_DONE_RTL)" RESET_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v \
	  RESET_DIR=$(CONFIG_DONE_FINAL_DIR)/reset || status=1; \
	$(MAKE) idle-power $(CONFIG_DONE_SIMULATION) IDLE_POWER_DIR=$(CONFIG_DONE_FINAL_DIR)/idle_power \
	  IDLE_POWER_DB=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.odb IDLE_POWER_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v \
	  IDLE_POWER_SPEF=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.spef SPARES_USED=$(CONFIG_DONE_USED) || status=1; \
	$(MAKE) views VIEWS_FROM=$(CONFIG_DONE_FINAL_DIR) VIEWS_DIR=$(CONFIG_DONE_DIR)/views \
	  VIEWS_CHECK_DIR=$(CONFIG_DONE_DIR)/views_check || status=1; \
	$(MAKE) bench-x $(CONFIG_DONE_SIMULATION) BENCH_X_DIR=$(CONFIG_DONE_DIR)/bench_x || status=1; \
	$(MAKE) acceptance $(CONFIG_DONE_SIMULATION) FINAL_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v \
	  ACCEPTANCE_DIR=$(CONFIG_DONE_DIR)/acceptance || status=1; \
	$(MAKE) version-trial-read VERSION_READ_NETLIST=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.v VERSION_TRIAL_ID=474C4D02 \
	  VERSION_READ_DIR=$(CONFIG_DONE_DIR)/version_read || status=1; \
	$(MAKE) config-done-masks || status=1; \
	wait; \
	tail -3 $(CONFIG_DONE_DIR)/signoff.log; \
	[ "$$(cat $(CONFIG_DONE_DIR)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) timing-tables TABLES_FROM=$(CONFIG_DONE_FINAL_DIR) SIGNOFF_DIR=$(CONFIG_DONE_SIGNOFF_DIR) \
	  TABLES_DIR=$(CONFIG_DONE_DIR)/timing_tables || status=1; \
	$(MAKE) config-done-paths || status=1; \
	$(MAKE) config-done-windows || status=1; \
	exit $$status

# Landing checks of the ECO's RTL and bench: the patches must apply, and the sign-off command's function checks run on
# the patched copy
config-done-ci: $(CONFIG_DONE_SRC)/applied config-done-unit
	signoff run signoff/sardana_glm_config_done.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(CONFIG_DONE_DIR)/function

# Worst paths through the ECO's cells at SS (setup) and FF (hold), on the sign-off run's parasitics
CONFIG_DONE_PATHS_DIR := $(CONFIG_DONE_DIR)/paths
config-done-paths:
	rm -rf $(CONFIG_DONE_PATHS_DIR) && mkdir -p $(CONFIG_DONE_PATHS_DIR)
	for run in "SS max $(SLOW_LIB_FILES)" "FF min $(FAST_LIB_FILES)"; do \
	  set -- $$run; corner=$$1; side=$$2; shift 2; \
	  LIB_FILES="$$*" CORNER=$$corner PATH_DELAY=$$side INPUT_DEF=$(CONFIG_DONE_FINAL_DIR)/sardana_glm.def \
	    SPEF_FILE=$(CONFIG_DONE_SIGNOFF_DIR)/parasitics/$$corner.spef MODE_SDC=constraints/sardana_glm_func.sdc \
	    ECO_CELLS="$$(awk -F'\t' '$$1 == "used" { printf "%s ", $$2 }' $(CONFIG_DONE_USED))" \
	    REPORT_DIR=$(CONFIG_DONE_PATHS_DIR) \
	    openroad -no_splash -no_init -threads 2 -exit scripts/eco_paths.tcl > $(CONFIG_DONE_PATHS_DIR)/$$corner.log 2>&1 & \
	done; \
	wait; \
	grep -h '^eco_paths' $(CONFIG_DONE_PATHS_DIR)/*.log; \
	! grep -l -E '^Error' $(CONFIG_DONE_PATHS_DIR)/*.log

# Masks: the metal and via layers whose shapes differ from release 1.3's, net by net in the DEFs and by a GDS XOR,
# split into the nets that the ECO touched and the neighbours that the router moved
CONFIG_DONE_MASKS_DIR := $(CONFIG_DONE_DIR)/masks
config-done-masks: $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds $(FINAL_DIR)/sardana_glm.gds scripts/mask_diff.py
	@mkdir -p $(CONFIG_DONE_MASKS_DIR) && rm -f $(CONFIG_DONE_MASKS_DIR)/shapes.tsv
	$(PYTHON_KLAYOUT) scripts/mask_diff.py --before $(FINAL_DIR)/sardana_glm.def \
	  --after $(CONFIG_DONE_FINAL_DIR)/sardana_glm.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --eco-nets $(CONFIG_DONE_ECO_DIR)/touched_nets.txt --shapes $(CONFIG_DONE_MASKS_DIR)/shapes.tsv \
	  --gds-before $(FINAL_DIR)/sardana_glm.gds --gds-after $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds \
	  --tech $(KLAYOUT_TECH_FILE) --threads 4 2>&1 | tee $(CONFIG_DONE_MASKS_DIR)/mask_diff.log

# The sign-off run's DRC windows that hold the ECO's changed shapes; the run drew the ECO's layout, so the added
# shapes must be found in them
config-done-windows: scripts/drc_windows.py
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --drc $(CONFIG_DONE_SIGNOFF_DIR)/drc --shapes $(CONFIG_DONE_MASKS_DIR)/shapes.tsv \
	  --layout after --tech $(KLAYOUT_TECH_FILE) --boxes $(CONFIG_DONE_MASKS_DIR)/window_boxes.tsv --threads 4 2>&1 \
	  | tee $(CONFIG_DONE_MASKS_DIR)/drc_windows.log

# The register block's unit bench of the patched copy, on the patched RTL
config-done-unit: $(CONFIG_DONE_SRC)/applied
	$(MAKE) unit UNIT_BENCHES=glm_ahb_regs_tb UNIT_DIR=$(CONFIG_DONE_SRC)/tb/unit UNIT_LOG_DIR=$(CONFIG_DONE_DIR)/unit \
	  UNIT_FILES="$(CONFIG_DONE_RTL) $(addprefix $(CONFIG_DONE_SRC)/,tb/glm_sram_trace_pkg.sv tb/glm_model_pkg.sv \
	  $(wildcard tb/models/*.sv))"

# Picture of the ECO: the used spares and the wires that it added and removed, over the final layout
config-done-picture: $(CONFIG_DONE_MASKS_DIR)/shapes.tsv scripts/eco_picture.py
	$(PYTHON_KLAYOUT) scripts/eco_picture.py $(CONFIG_DONE_FINAL_DIR)/sardana_glm.def --lef $(TECH_LEF) $(SC_LEF) \
	  $(ADDITIONAL_LEFS) --shapes $< --used $(CONFIG_DONE_USED) --picture runs/eco.png
