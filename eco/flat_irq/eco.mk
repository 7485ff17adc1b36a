# Release 1.2: the flat-window interrupt as a functional ECO on release 1.1's routed design.
# Release 1.1's files stay as they are: the patches of this folder are applied to a copy under the build folder,
# the copy is synthesized with release 1.1's synthesis script, and the ECO stage works on release 1.1's final
# database. Included by the Makefile, after the release 1.1 stages.

FLAT_IRQ_DIR := $(BUILD_DIR)/flat_irq
FLAT_IRQ_SRC := $(FLAT_IRQ_DIR)/src
FLAT_IRQ_PATCHES := $(sort $(wildcard eco/flat_irq/*.patch))
FLAT_IRQ_RTL := $(patsubst rtl/%,$(FLAT_IRQ_SRC)/rtl/%,$(RTL_FILES))
FLAT_IRQ_SYNTH_DIR := $(FLAT_IRQ_DIR)/synth
FLAT_IRQ_ECO_DIR := $(FLAT_IRQ_DIR)/eco
FLAT_IRQ_FINAL_DIR := $(FLAT_IRQ_DIR)/final
FLAT_IRQ_SIGNOFF_DIR := $(FLAT_IRQ_DIR)/signoff

.PHONY: flat-irq-src flat-irq-synth flat-irq-eco flat-irq-final flat-irq-signoff flat-irq-ci

# The patched copy of rtl/ and tb/. A patch that does not apply stops the build.
flat-irq-src: $(FLAT_IRQ_SRC)/applied
$(FLAT_IRQ_SRC)/applied: $(call stamp,flat_irq_src,$(wildcard rtl/*.sv) $(shell find tb -type f) $(FLAT_IRQ_PATCHES))
	rm -rf $(FLAT_IRQ_SRC) && mkdir -p $(FLAT_IRQ_SRC)
	cp -r rtl tb $(FLAT_IRQ_SRC)/
	for patch in $(FLAT_IRQ_PATCHES); do \
	  echo "applying $$patch"; \
	  (cd $(FLAT_IRQ_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	find $(FLAT_IRQ_SRC) -name '*.rej' -o -name '*.orig' | { ! grep . ; }
	echo $(FLAT_IRQ_PATCHES) > $@

# The ECO's reference netlist: the patched RTL through release 1.1's synthesis script
flat-irq-synth: $(FLAT_IRQ_SYNTH_DIR)/sardana_glm.v
$(FLAT_IRQ_SYNTH_DIR)/sardana_glm.v: $(call stamp,flat_irq_synth,$(RTL_FILES) eco/flat_irq/rtl.patch $(SDC_FILES) \
    tools/synth.tcl tools/synth_setup.tcl tools/tools.mk flow/config.mk) | $(FLAT_IRQ_SRC)/applied
	@mkdir -p $(FLAT_IRQ_SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) $(FLAT_IRQ_SYNTH_DIR) $(SDC_FILE) $(FLAT_IRQ_RTL) 2>&1 | tee $(FLAT_IRQ_SYNTH_DIR)/synth.log

# The patch: the new netlist's cones of the endpoints that changed against release 1.1's final netlist
flat-irq-eco: $(FLAT_IRQ_ECO_DIR)/eco.odb
$(FLAT_IRQ_ECO_DIR)/patch.txt: $(FINAL_DIR)/sardana_glm.v $(FLAT_IRQ_SYNTH_DIR)/sardana_glm.v scripts/eco_cones.py \
    scripts/scan_cell_models.py
	@mkdir -p $(FLAT_IRQ_ECO_DIR)
	$(TIMED) python3 scripts/eco_cones.py $(FINAL_DIR)/sardana_glm.v $(FLAT_IRQ_SYNTH_DIR)/sardana_glm.v $@.partial \
	  $(SLOW_LIB_FILES) 2>&1 | tee $(FLAT_IRQ_ECO_DIR)/patch.log
	mv $@.partial $@

# The ECO on release 1.1's final database, restartable from the patch
$(FLAT_IRQ_ECO_DIR)/eco.odb: $(FLAT_IRQ_ECO_DIR)/patch.txt $(FINAL_DIR)/sardana_glm.odb \
    $(call stamp,flat_irq_eco,$(SDC_FILES) flow/config.mk flow/scripts/load.tcl flow/scripts/corner_slacks.tcl \
    flow/scripts/scan_util.tcl flow/scripts/eco_flat_irq.tcl)
	INPUT_DB=$(FINAL_DIR)/sardana_glm.odb SPEF_FILE=$(FINAL_DIR)/sardana_glm.spef PATCH_FILE=$< \
	  STAGE_DIR=$(FLAT_IRQ_ECO_DIR) $(TIMED) $(RUN_LAYOUT) flow/scripts/eco_flat_irq.tcl 2>&1 \
	  | tee $(FLAT_IRQ_ECO_DIR)/eco.log

# Final database, netlist, parasitics and GDS of release 1.2
flat-irq-final: $(FLAT_IRQ_FINAL_DIR)/sardana_glm.gds
$(FLAT_IRQ_FINAL_DIR)/sardana_glm.gds: $(FLAT_IRQ_ECO_DIR)/eco.odb $(call stamp,flat_irq_final,scripts/gds_merge.py \
    flow/scripts/write_netlist.tcl)
	@mkdir -p $(FLAT_IRQ_FINAL_DIR)
	cp $(FLAT_IRQ_ECO_DIR)/eco.odb $(FLAT_IRQ_FINAL_DIR)/sardana_glm.odb
	cp $(FLAT_IRQ_ECO_DIR)/eco.def $(FLAT_IRQ_FINAL_DIR)/sardana_glm.def
	cp $(FLAT_IRQ_ECO_DIR)/sardana_glm.spef $(FLAT_IRQ_FINAL_DIR)/sardana_glm.spef
	INPUT_DB=$< OUTPUT_NETLIST=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.v $(RUN_LAYOUT) flow/scripts/write_netlist.tcl
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' $(FLAT_IRQ_FINAL_DIR)/sardana_glm.def \
	  $(FLAT_IRQ_FINAL_DIR)/partial.gds 2>&1 | tee $(FLAT_IRQ_FINAL_DIR)/gds.log
	mv $(FLAT_IRQ_FINAL_DIR)/partial.gds $@

# Sign-off of release 1.2: the sign-off command on the ECO's configuration, and beside it the project's own checks on
# the ECO's final layout, with the patched RTL and bench where they simulate. Each step runs even when one before it
# fails; the target fails if any did.
# FLAT_IRQ_SIGNOFF_ARGS=--record writes the ECO's figures to runs/signoff.csv, while release 1.1's are compared.
FLAT_IRQ_SIGNOFF_ARGS ?=
FLAT_IRQ_BENCH := $(FLAT_IRQ_SRC)/tb/glm_model_pkg.sv $(FLAT_IRQ_SRC)/tb/sardana_glm_tb.sv
FLAT_IRQ_SIMULATION = BENCH_RTL="$(FLAT_IRQ_RTL)" BENCH_FILES="$(FLAT_IRQ_BENCH)" BENCH_DESIGN=eco/flat_irq/design.json
flat-irq-signoff: $(FLAT_IRQ_FINAL_DIR)/sardana_glm.gds
	status=0; \
	{ signoff run signoff/sardana_glm_flat_irq.toml -j $(SIGNOFF_THREADS) $(FLAT_IRQ_SIGNOFF_ARGS) --out $(FLAT_IRQ_SIGNOFF_DIR) \
	  > $(FLAT_IRQ_DIR)/signoff.log 2>&1; \
	  echo $$? > $(FLAT_IRQ_DIR)/signoff.status; } & \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_DB=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.odb || status=1; \
	$(MAKE) vt-share VT_SHARE_DB=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.odb || status=1; \
	$(MAKE) clock-report CLOCK_REPORT_DB=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.odb CLOCK_REPORT_DIR=$(FLAT_IRQ_FINAL_DIR) \
	  CLOCK_REPORT_SPEF=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.v SCAN_DIR=$(FLAT_IRQ_FINAL_DIR)/scan || status=1; \
	$(MAKE) reset-x RESET_RTL="$(FLAT_IRQ_RTL)" RESET_NETLIST=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.v \
	  RESET_DIR=$(FLAT_IRQ_FINAL_DIR)/reset || status=1; \
	$(MAKE) idle-power $(FLAT_IRQ_SIMULATION) IDLE_POWER_DIR=$(FLAT_IRQ_FINAL_DIR)/idle_power \
	  IDLE_POWER_DB=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.odb IDLE_POWER_NETLIST=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.v \
	  IDLE_POWER_SPEF=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.spef || status=1; \
	$(MAKE) views VIEWS_FROM=$(FLAT_IRQ_FINAL_DIR) VIEWS_DIR=$(FLAT_IRQ_DIR)/views \
	  VIEWS_CHECK_DIR=$(FLAT_IRQ_DIR)/views_check || status=1; \
	$(MAKE) bench-x $(FLAT_IRQ_SIMULATION) BENCH_X_DIR=$(FLAT_IRQ_DIR)/bench_x || status=1; \
	$(MAKE) acceptance $(FLAT_IRQ_SIMULATION) FINAL_NETLIST=$(FLAT_IRQ_FINAL_DIR)/sardana_glm.v \
	  ACCEPTANCE_DIR=$(FLAT_IRQ_DIR)/acceptance || status=1; \
	wait; \
	tail -3 $(FLAT_IRQ_DIR)/signoff.log; \
	[ "$$(cat $(FLAT_IRQ_DIR)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) timing-tables TABLES_FROM=$(FLAT_IRQ_FINAL_DIR) SIGNOFF_DIR=$(FLAT_IRQ_SIGNOFF_DIR) \
	  TABLES_DIR=$(FLAT_IRQ_DIR)/timing_tables || status=1; \
	exit $$status

# Landing checks of the ECO's RTL and bench: the patches must apply, and the sign-off command's function checks run on
# the patched copy
flat-irq-ci: $(FLAT_IRQ_SRC)/applied
	signoff run signoff/sardana_glm_flat_irq.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(FLAT_IRQ_DIR)/function
