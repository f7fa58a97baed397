# Release 1.3: the load pending flag and the revision in CHn_STATUS, as a
# metal-only ECO on the routed 1.2 top's spare cells. The 1.2 sources stay as
# they are. The patch is applied to a copy under build/, which is synthesized
# for the change list and its proof, and the ECO script rewires the 1.2
# top's final database.

ECO_LEVEL := moshi_osp_load_pending
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/load_pending.patch
ECO_SCRIPT := eco/load_pending.tcl
ECO_START := $(BUILD)/moshi_osp/final.odb
ECO_START_CHAINS := $(BUILD)/moshi_osp/6_scan_stitch.chains
ECO_SOURCES := $(shell find rtl tb tools constraints -type f 2>/dev/null | sort)

.PHONY: eco-src eco-synth eco eco-gds eco-picture equivalence-eco

# The release's levels for the hand-off. RELEASE=1.2 hands off the 1.2 top
# from build/moshi_osp; release 1.3 takes the ECO top through a folder of
# links laid out as build/ is.
RELEASE ?= 1.3
RELEASE_BUILD := $(BUILD)/release
HANDOFF_BUILD := $(if $(filter 1.2,$(RELEASE)),$(BUILD),$(RELEASE_BUILD))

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

# The ECO on the 1.2 top's final database: the netlist edit on the spare
# cells, the route of the touched nets in a scratch session that holds every
# other wire, and the splice of their wiring into the edited DEF
ECO_SCRIPTS := eco/load_pending.tcl eco/route_touched.tcl eco/finish.tcl
ECO_START_DEF := $(BUILD)/moshi_osp/final.def
ECO_ENV = LEVEL=moshi_osp ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_DEF=$(ECO_START_DEF) \
  ECO_CHAINS=$(ECO_START_CHAINS) ECO_SDC=$(ECO_DIR)/1_synth.sdc

eco: $(ECO_DIR)/final.gds
	@cat $(ECO_DIR)/eco.rpt | head -12

$(ECO_DIR)/eco.md5: $(ECO_SCRIPTS) $(ECO_START) $(ECO_START_DEF) $(ECO_START_CHAINS) $(ECO_DIR)/1_synth.sdc \
    $(LAYOUT_COMMON) $(LEVEL_INPUTS_moshi_osp) content_stamp_check
	$(call content_stamp,echo '$(LAYOUT_RUN)'; \
	  md5sum $(ECO_SCRIPTS) $(ECO_START) $(ECO_START_DEF) $(ECO_START_CHAINS) $(ECO_DIR)/1_synth.sdc \
	  $(LAYOUT_COMMON) $(LEVEL_INPUTS_moshi_osp))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.md5
	for script in $(ECO_SCRIPTS); do \
	  log=$(ECO_DIR)/$$(basename $$script .tcl).log; \
	  $(ECO_ENV) $(LAYOUT_RUN) $$script > $$log 2>&1 || { grep "^eco" $$log; tail -20 $$log; exit 1; }; \
	  grep "^eco" $$log; \
	done

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/6_scan_stitch.chains $(ECO_DIR)/spares_used.txt: $(ECO_DIR)/final.odb ;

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

# Project checks of the ECO top, on the files that make eco left: scan shift
# through the ECO's chains, the reset check, the floorplan and scan targets
# of its final DEF, and the Vt report of its netlist and GDS. Each one but
# the reset check reads the list of used spares.
ECO_SPARES_USED := $(ECO_DIR)/spares_used.txt
ECO_CHECKS := $(CHECKS)/$(ECO_LEVEL)

.PHONY: checks-eco scan-shift-eco reset-check-eco check-eco vt-report-eco test-floorplan-used-spares

checks-eco: scan-shift-eco reset-check-eco check-eco vt-report-eco

scan-shift-eco reset-check-eco: CHECK_NETLIST_moshi_osp = $(ECO_DIR)/final.v
scan-shift-eco: CHECK_CHAINS_moshi_osp = $(ECO_DIR)/6_scan_stitch.chains

ECO_SCAN_OPTIONS = $(CHECK_PARTITION_moshi_osp) --used-spares $(ECO_SPARES_USED)

scan-shift-eco: $(LVT_CELL_MODELS)
	$(call scan_shift_sim,$(ECO_CHECKS)/scan_shift,$(CHECK_FILES_moshi_osp),$(CHECK_NETLIST_moshi_osp),$(CHECK_CHAINS_moshi_osp),$(ECO_SCAN_OPTIONS))
	$(call scan_shift_report,$(ECO_CHECKS)/scan_shift,$(CHECK_NETLIST_moshi_osp),$(CHECK_CHAINS_moshi_osp),$(ECO_SCAN_OPTIONS))

reset-check-eco: $(LVT_CELL_MODELS)
	$(call reset_check_sim,$(ECO_CHECKS)/reset_check,$(CHECK_FILES_moshi_osp) $(CELL_MODELS),$(CHECK_NETLIST_moshi_osp),moshi_osp)
	$(call reset_check_report,$(ECO_CHECKS)/reset_check,$(ECO_LEVEL),$(CHECK_NETLIST_moshi_osp),moshi_osp)

check-eco:
	LEVEL=moshi_osp STAGE=final DEF=$(ECO_DIR)/final.def SPARES_USED=$(ECO_SPARES_USED) \
	  $(OPENROAD) -exit -no_init scripts/floorplan_check.tcl

vt-report-eco:
	python3 scripts/vt_report.py --level moshi_osp --used-spares $(ECO_SPARES_USED) $(ECO_DIR)/final.v $(ECO_DIR)/final.gds

# The floorplan check must refuse the ECO top against a list of used spares
# with a used flop and gate left out and four wrong entries.
test-floorplan-used-spares:
	OPENROAD=$(OPENROAD) DEF=$(ECO_DIR)/final.def USED=$(ECO_SPARES_USED) CHAINS=$(ECO_DIR)/6_scan_stitch.chains \
	  WORK=$(ECO_CHECKS)/test_floorplan tests/cases/floorplan_check_used_spares.sh

# The reset check of the patched RTL, from the copy
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,rtl/osp_pkg.sv $(sort $(patsubst $(ECO_SRC)/%,%,$(wildcard \
  $(ECO_SRC)/rtl/macros/*.sv $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/chan/*.sv $(ECO_SRC)/rtl/top/*.sv))))

.PHONY: reset-check-rtl-eco
reset-check-rtl-eco: $(ECO_SRC)/patched
	$(call reset_check_sim,$(ECO_CHECKS)/reset_check_rtl,$(ECO_RTL_FILES),$(ECO_SRC)/rtl/top/moshi_osp.sv,moshi_osp)
	$(call reset_check_report,$(ECO_CHECKS)/reset_check_rtl,rtl,$(ECO_SRC)/rtl/top/moshi_osp.sv,moshi_osp)

# The bench's load pending check must fail bench run load_pending on each
# fault copy of release 1.3's RTL in tests/cases (a stale snapshot, a value
# compare, a slow clear and a lost load), and pass on the RTL itself.
.PHONY: test-load-pending-check
test-load-pending-check: $(ECO_SRC)/patched
	SOURCE_ROOT=$(ECO_SRC) tests/cases/load_pending_faults.sh $(ECO_CHECKS)/test_load_pending
