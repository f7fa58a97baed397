# Release 1.1: CHn_CFG reloaded after either reset, as an ECO on the routed
# 1.0 top. The 1.0 sources stay as they are. The patch is applied to a copy
# under build/, which is synthesized for the change list and its proof, and
# the ECO script edits the 1.0 top's final database.

ECO_LEVEL := moshi_osp_cfg_reload
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/cfg_reload.patch
ECO_SCRIPT := eco/cfg_reload.tcl
ECO_START := $(BUILD)/moshi_osp/final.odb
ECO_START_CHAINS := $(BUILD)/moshi_osp/6_scan_stitch.chains
ECO_SOURCES := $(shell find rtl tb tools constraints -type f 2>/dev/null | sort)

.PHONY: eco-src eco-synth eco eco-gds eco-picture equivalence-eco

# The release's levels for the hand-off. RELEASE=1.0 hands off the 1.0 top
# from build/moshi_osp; release 1.1 takes the ECO top through a folder of
# links laid out as build/ is.
RELEASE ?= 1.1
RELEASE_BUILD := $(BUILD)/release
HANDOFF_BUILD := $(if $(filter 1.0,$(RELEASE)),$(BUILD),$(RELEASE_BUILD))

# Patched copy of the sources
eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.md5: $(ECO_PATCH) $(ECO_SOURCES) content_stamp_check
	$(call content_stamp,md5sum $(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO_DIR)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/build
	cp -r rtl tb tools constraints $(ECO_SRC)/
	ln -s $(abspath $(BUILD)/lib) $(ECO_SRC)/build/lib
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesis of the patched top, in the copy
eco-synth: $(ECO_DIR)/synth/1_synth.v

$(ECO_DIR)/synth.md5: $(ECO_DIR)/src.md5 $(PARTITION_LIB) content_stamp_check
	$(call content_stamp,echo 'partition view $(PARTITION_LIB)'; cat $(ECO_DIR)/src.md5; \
	  $(if $(PARTITION_LIB),md5sum $(PARTITION_LIB),true))

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/synth.md5 $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(call SYNTH_TOP_IN_COPY,$(abspath $(ECO_DIR))/synth,$(abspath $(PARTITION_LIB))) \
	  > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }
	cp $(ECO_DIR)/synth/1_synth.sdc $(ECO_DIR)/1_synth.sdc
	cp $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/1_synth.v
	@cat $(ECO_DIR)/synth/1_synth_counts.txt

$(ECO_DIR)/1_synth.sdc $(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth/1_synth.v ;

# The ECO on the 1.0 top's final database
eco: $(ECO_DIR)/final.gds
	@grep -A4 "^eco, routed" $(ECO_DIR)/eco.rpt
	@grep "^cells added\|^fill taken\|^nets touched" $(ECO_DIR)/eco.rpt

$(ECO_DIR)/eco.md5: $(ECO_SCRIPT) $(ECO_START) $(ECO_START_CHAINS) $(ECO_DIR)/1_synth.sdc $(LAYOUT_COMMON) \
    $(LEVEL_INPUTS_moshi_osp) content_stamp_check
	$(call content_stamp,echo '$(LAYOUT_RUN)'; \
	  md5sum $(ECO_SCRIPT) $(ECO_START) $(ECO_START_CHAINS) $(ECO_DIR)/1_synth.sdc $(LAYOUT_COMMON) $(LEVEL_INPUTS_moshi_osp))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.md5
	LEVEL=moshi_osp ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_CHAINS=$(ECO_START_CHAINS) \
	  $(LAYOUT_RUN) $(ECO_SCRIPT) > $(ECO_DIR)/eco.log 2>&1 \
	  || { grep "^eco" $(ECO_DIR)/eco.log; tail -20 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/6_scan_stitch.chains: $(ECO_DIR)/final.odb ;

eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final_gds.md5: $(ECO_DIR)/final.def flow/stream_gds.py $(LAYOUT_COMMON) \
    $(GDS_INPUTS_moshi_osp) content_stamp_check
	$(call content_stamp,echo '$(KLAYOUT) $(KIT_LYT) $(CELL_GDS) $(GDS_ALLOW_EMPTY)'; \
	  md5sum $(ECO_DIR)/final.def flow/stream_gds.py $(LAYOUT_COMMON) $(GDS_INPUTS_moshi_osp))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final_gds.md5
	$(KLAYOUT) -zz -rd def=$(ECO_DIR)/final.def -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(GDS_LEFS_moshi_osp))" \
	  -rd cells="$(abspath $(CELL_GDS) $(GDS_CELLS_moshi_osp))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(ECO_DIR)/final.gds -r flow/stream_gds.py > $(ECO_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final_gds.log; exit 1; }

# Pictures: the release top, and the ECO's corner with its new cells
# highlighted, which needs the viewer's selection and so its GUI mode
eco-picture: $(ECO_DIR)/final.png $(ECO_DIR)/eco_area.png

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def flow/picture.tcl | $(RELEASE_BUILD)/links
	BUILD_ROOT=$(RELEASE_BUILD) LEVEL=moshi_osp STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

$(ECO_DIR)/eco_area.png: $(ECO_DIR)/final.def eco/picture.tcl $(PARTITION_VIEWS)/osp_chan.lef
	ECO_DIR=$(ECO_DIR) PARTITION_LEF=$(PARTITION_VIEWS)/osp_chan.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit eco/picture.tcl > $(ECO_DIR)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_picture.log; exit 1; }

# Equivalence: the patched RTL against its synthesis, then that netlist
# against the ECO's netlist
equivalence-eco: $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/final.v
	cd $(ECO_SRC) && $(call EQUIVALENCE_IN_COPY,../synth,../final.v,../equivalence)

# Links of the release folder
$(RELEASE_BUILD)/links:
	mkdir -p $(RELEASE_BUILD)/signoff $(BUILD)/signoff
	ln -sfn ../$(ECO_LEVEL) $(RELEASE_BUILD)/moshi_osp
	ln -sfn ../osp_chan $(RELEASE_BUILD)/osp_chan
	ln -sfn ../lib $(RELEASE_BUILD)/lib
	ln -sfn ../../signoff/$(ECO_LEVEL) $(RELEASE_BUILD)/signoff/moshi_osp
	ln -sfn ../../signoff/osp_chan $(RELEASE_BUILD)/signoff/osp_chan
	touch $@

# Files seen through the links are made where the links point.
$(RELEASE_BUILD)/moshi_osp/final.odb $(RELEASE_BUILD)/moshi_osp/final.v $(RELEASE_BUILD)/moshi_osp/final.gds: \
  $(RELEASE_BUILD)/moshi_osp/%: $(ECO_DIR)/% | $(RELEASE_BUILD)/links ;
$(RELEASE_BUILD)/%: | $(RELEASE_BUILD)/links ;
