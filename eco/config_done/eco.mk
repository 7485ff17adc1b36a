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
  config-done-signoff config-done-ci config-done-paths config-done-masks config-done-match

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
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' $(CONFIG_DONE_FINAL_DIR)/sardana_glm.def \
	  $(CONFIG_DONE_FINAL_DIR)/partial.gds 2>&1 | tee $(CONFIG_DONE_FINAL_DIR)/gds.log
	mv $(CONFIG_DONE_FINAL_DIR)/partial.gds $@
$(addprefix $(CONFIG_DONE_FINAL_DIR)/,sardana_glm.odb sardana_glm.def sardana_glm.v sardana_glm.spef spares.tsv \
    spares_used.tsv): $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds

# The ECO's netlist against the reference netlist by the same random runs that chose the endpoints: none may differ
config-done-match: $(CONFIG_DONE_FINAL_DIR)/sardana_glm.gds $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v
	python3 scripts/eco_cones.py $(CONFIG_DONE_FINAL_DIR)/sardana_glm.v $(CONFIG_DONE_SYNTH_DIR)/sardana_glm.v \
	  $(CONFIG_DONE_DIR)/match.txt $(SLOW_LIB_FILES) --rename $(CONFIG_DONE_ECO_DIR)/renames.txt 2>&1 \
	  | tee $(CONFIG_DONE_DIR)/match.log
	grep -q '^eco_cones: 0 changed and 0 new endpoints' $(CONFIG_DONE_DIR)/match.log
