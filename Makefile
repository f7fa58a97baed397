# Moshi-OSP build

SHELL := /bin/bash
LEVELS := osp_chan moshi_osp
BUILD := build
export BUILD_ROOT := $(BUILD)

# The top is synthesized against the partition's slow timing view.
PARTITION_VIEWS := $(BUILD)/osp_chan/views
PARTITION_LIB := $(PARTITION_VIEWS)/osp_chan_ss.lib

include tools/tools.mk
-include build/lib/library.mk
-include model/model.mk
-include tools/sim.mk
-include scripts/flat_timing.mk

# The layout tool's command line (LAYOUT_RUN) comes from tools/tools.mk.
OPENROAD ?= openroad

.PHONY: all help ci signoff decap-cells ci-flow test-floorplan-check test-floorplan-spares test-scan-shift-spares \
  test-load-pending-check test-reuse-faults views-osp_chan handoff check-handoff test-handoff-pins test-handoff-timing \
  $(foreach level,$(LEVELS),floorplan-$(level) pdn-$(level) scan-$(level) \
    place-$(level) cts-$(level) route-$(level) final-$(level) eco-$(level) gds-$(level) \
    picture-$(level) placed-picture-$(level) spares-$(level) check-$(level) \
    classes-$(level) leakage-$(level))

all: final-moshi_osp final-osp_chan check-osp_chan check-moshi_osp

help:
	@echo "lib, synth-LEVEL        library set and synthesis (tools/tools.mk)"
	@echo "floorplan-LEVEL         outline, macros, taps and pins"
	@echo "pdn-LEVEL               power grid"
	@echo "scan-LEVEL              scan swap, global placement and scan stitch"
	@echo "place-LEVEL             through detailed placement, with its timing"
	@echo "cts-LEVEL               clock tree, with setup and hold repair"
	@echo "route-LEVEL             global and detailed route"
	@echo "final-LEVEL             decap, fill, ECO, final.odb, .def, .v, .gds and .png"
	@echo "decap-cells             decap cells' capacitance and leakage from simulation"
	@echo "eco-LEVEL               the ECO stage again, on sign-off's parasitics if newer"
	@echo "views-osp_chan          partition abstract and timing views for the top"
	@echo "handoff                 GDS, netlists, LEF, Liberty, SPEF, SDC and reports in build/handoff"
	@echo "check-handoff           the top's timing model against sign-off, and the LEF pins"
	@echo "test-handoff-pins       the LEF pin check refusing an abstract with two pins swapped"
	@echo "test-handoff-timing     the model's timing check refusing a port group 20 ps late"
	@echo "picture-LEVEL           layout picture of the final level"
	@echo "placed-picture-LEVEL    layout picture of the placed level"
	@echo "spares-LEVEL            picture of the final level with its spare groups marked"
	@echo "check-LEVEL             floorplan and scan targets of the placed level"
	@echo "classes-LEVEL           worst setup path of each timing class against its margin, placed"
	@echo "leakage-LEVEL           leakage of the final level's own cells at TT and SS, by Vt"
	@echo "ci-flow                 partition through global placement, with its checks"
	@echo "test-floorplan-spares   the floorplan check refusing the partition without one spare group"
	@echo "test-scan-shift-spares  the scan shift bench refusing a chain that takes a spare flop"
	@echo "test-load-pending-check bench run load_pending failing on each fault copy of the RTL"
	@echo "test-reuse-faults       bench osp_reuse_tb failing on each fault copy of the RTL"
	@echo "test-snapshot-reset     the snapshot handshake's unit bench across rst_n pulses"
	@echo "signoff                 every level rebuilt to GDS, signed off, and the project's checks"
	@echo "LEVEL is one of: $(LEVELS)"

# GDS: the kit's cells merged into the streamed DEF. The SRAMs have no
# layout in the kit and stay empty, as in the kit's own flow.
KLAYOUT ?= klayout
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeram.*
GDS_INPUTS_moshi_osp := $(BUILD)/osp_chan/final.gds $(PARTITION_VIEWS)/osp_chan.lef
GDS_LEFS_moshi_osp := $(PARTITION_VIEWS)/osp_chan.lef
GDS_CELLS_moshi_osp := $(BUILD)/osp_chan/final.gds

# Layout stages
# Each stage reads the previous checkpoint in $(BUILD)/LEVEL/ and writes its
# own odb, DEF and netlist. It is redone only when the digest of its inputs
# (STAGE.md5) changes.
LAYOUT_COMMON := flow/common.tcl tools/hooks_backend.tcl build/lib/library.mk
VIEW_FILES := $(PARTITION_VIEWS)/osp_chan.lef \
  $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/osp_chan_$(corner).lib)
LEVEL_INPUTS_osp_chan := flow/settings/osp_chan.tcl $(BUILD)/osp_chan/1_synth.sdc
LEVEL_INPUTS_moshi_osp := flow/settings/moshi_osp.tcl $(BUILD)/moshi_osp/1_synth.sdc $(VIEW_FILES)

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define layout_stage
$(BUILD)/$(1)/$(2).md5: $(4) $(LAYOUT_COMMON) $(LEVEL_INPUTS_$(1)) content_stamp_check
	$$(call content_stamp,echo '$$(LAYOUT_RUN) flow/$(3).tcl'; \
	  md5sum flow/$(3).tcl $(4) $(LAYOUT_COMMON) $(LEVEL_INPUTS_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).md5
	LEVEL=$(1) $$(LAYOUT_RUN) flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

$(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v: $(BUILD)/$(1)/$(2).odb ;
endef

define layout_level
$(call layout_stage,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/1_synth.v scripts/pin_order.tcl)
$(call layout_stage,$(1),3_pdn,pdn,$(BUILD)/$(1)/2_floorplan.odb)
$(call layout_stage,$(1),4_scan_swap,scan_swap,$(BUILD)/$(1)/3_pdn.odb)
$(call layout_stage,$(1),5_global_place,global_place,$(BUILD)/$(1)/4_scan_swap.odb)
$(call layout_stage,$(1),6_scan_stitch,scan_stitch,$(BUILD)/$(1)/5_global_place.odb flow/spare_cells.tcl)
$(call layout_stage,$(1),7_detail_place,detail_place,$(BUILD)/$(1)/6_scan_stitch.odb)

$(call layout_stage,$(1),8_cts,clock_tree,$(BUILD)/$(1)/7_detail_place.odb)
$(call layout_stage,$(1),9_global_route,global_route,$(BUILD)/$(1)/8_cts.odb)
$(call layout_stage,$(1),10_detail_route,detail_route,$(BUILD)/$(1)/9_global_route.odb)
$(call layout_stage,$(1),11_final,final,$(BUILD)/$(1)/10_detail_route.odb flow/decap.tcl flow/decap_cells.tsv)
$(call layout_stage,$(1),12_eco,eco,$(BUILD)/$(1)/11_final.odb flow/decap.tcl flow/decap_cells.tsv)

# The ECO stage takes the parasitics of the level's sign-off run where they
# are newer than the routed database.
$(BUILD)/$(1)/12_eco.odb: export ECO_PARASITICS := $(BUILD)/signoff/$(1)_900/parasitics

$(BUILD)/$(1)/6_scan_stitch.chains: $(BUILD)/$(1)/6_scan_stitch.odb ;

# The final database is the ECO stage's, which copies the routed one where
# nothing misses.
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/12_eco.odb
	cp $(BUILD)/$(1)/12_eco.odb $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/12_eco.def $(BUILD)/$(1)/final.def
	cp $(BUILD)/$(1)/12_eco.v $(BUILD)/$(1)/final.v

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

# The GDS and the picture follow the content of their inputs as well, so a
# fresh checkout beside a finished build streams and draws nothing again.
$(BUILD)/$(1)/final_gds.md5: $(BUILD)/$(1)/final.def flow/stream_gds.py $(LAYOUT_COMMON) \
    $(GDS_INPUTS_$(1)) content_stamp_check
	$$(call content_stamp,echo '$$(KLAYOUT) $(KIT_LYT) $$(CELL_GDS) $(GDS_ALLOW_EMPTY)'; \
	  md5sum $(BUILD)/$(1)/final.def flow/stream_gds.py $(LAYOUT_COMMON) $(GDS_INPUTS_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final_gds.md5
	$$(KLAYOUT) -zz -rd def=$(BUILD)/$(1)/final.def -rd lyt=$(KIT_LYT) \
	  -rd lefs="$$(abspath $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $(GDS_LEFS_$(1)))" \
	  -rd cells="$$(abspath $$(CELL_GDS) $(GDS_CELLS_$(1)))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(BUILD)/$(1)/final.gds -r flow/stream_gds.py > $(BUILD)/$(1)/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final_gds.log; exit 1; }

$(BUILD)/$(1)/final_png.md5: $(BUILD)/$(1)/final.def flow/picture.tcl $(LEVEL_INPUTS_$(1)) content_stamp_check
	$$(call content_stamp,md5sum $(BUILD)/$(1)/final.def flow/picture.tcl $(LEVEL_INPUTS_$(1)))

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final_png.md5
	LEVEL=$(1) STAGE=final QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init \
	  flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

cts-$(1): $(BUILD)/$(1)/8_cts.odb
	@head -12 $(BUILD)/$(1)/8_cts.rpt
route-$(1): $(BUILD)/$(1)/10_detail_route.odb
	@head -6 $(BUILD)/$(1)/10_detail_route.rpt
gds-$(1): $(BUILD)/$(1)/final.gds
final-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
	@head -6 $(BUILD)/$(1)/11_final.rpt
	@head -6 $(BUILD)/$(1)/12_eco.rpt
picture-$(1): $(BUILD)/$(1)/final.png

spares-$(1): $(BUILD)/$(1)/spares.png

$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.def flow/spare_picture.tcl $(LEVEL_INPUTS_$(1))
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -gui -no_init -exit \
	  flow/spare_picture.tcl > $(BUILD)/$(1)/spare_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/spare_picture.log; exit 1; }

# The ECO again, for instance on the parasitics of a sign-off run that
# followed the last one
eco-$(1):
	rm -f $(BUILD)/$(1)/12_eco.md5
	$$(MAKE) final-$(1)

floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
scan-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
place-$(1): $(BUILD)/$(1)/7_detail_place_func.timing
	@head -4 $(BUILD)/$(1)/7_detail_place_func.timing

# placed timing in the functional mode, with the worst paths
$(BUILD)/$(1)/7_detail_place_func.timing: $(BUILD)/$(1)/7_detail_place.odb flow/timing_report.tcl
	LEVEL=$(1) STAGE=7_detail_place OSP_MODE=func $$(LAYOUT_RUN) flow/timing_report.tcl \
	  > $(BUILD)/$(1)/7_detail_place_func.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/7_detail_place_func.log; exit 1; }

placed-picture-$(1): $(BUILD)/$(1)/7_detail_place.def $(LEVEL_INPUTS_$(1))
	LEVEL=$(1) STAGE=7_detail_place QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init \
	  flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/$(1)/7_detail_place.png"

check-$(1): $(BUILD)/$(1)/7_detail_place.def $(BUILD)/$(1)/6_scan_stitch.chains $(LEVEL_INPUTS_$(1))
	LEVEL=$(1) STAGE=7_detail_place $$(OPENROAD) -exit -no_init scripts/floorplan_check.tcl

# worst setup path of each timing class against its margin, at placement
classes-$(1): $(BUILD)/$(1)/7_detail_place.odb flow/timing_classes.tcl
	LEVEL=$(1) STAGE=7_detail_place OSP_MODE=func OUT=$(BUILD)/$(1)/7_detail_place.classes $$(LAYOUT_RUN) flow/timing_classes.tcl \
	  > $(BUILD)/$(1)/7_detail_place_classes.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/7_detail_place_classes.log; exit 1; }
	@cat $(BUILD)/$(1)/7_detail_place.classes

# leakage of the final level's own cells at TT and SS, by threshold voltage
leakage-$(1): $(BUILD)/$(1)/final.odb flow/leakage.tcl
	@for corner in tt ss; do \
	  LEVEL=$(1) CORNER=$$$$corner OUT=$(BUILD)/$(1)/leakage_$$$$corner.txt $$(LAYOUT_RUN) flow/leakage.tcl \
	    > $(BUILD)/$(1)/leakage_$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/leakage_$$$$corner.log; exit 1; }; \
	  cat $(BUILD)/$(1)/leakage_$$$$corner.txt; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Capacitance and leakage of the kit's decap cells, which have no Liberty
# view, from simulation of their netlists at the library set's corners. The
# table is committed, and the final stage reads it.
decap-cells: build/lib/library.mk
	python3 scripts/decap_cells.py --library build/lib/library.tcl --work $(BUILD)/decap_cells --out flow/decap_cells.tsv

# Partition views for the top, each corner in a session of its own, from
# the final database
VIEW_STAGE := final

views-osp_chan: $(VIEW_FILES)

$(BUILD)/osp_chan/views.md5: $(BUILD)/osp_chan/$(VIEW_STAGE).odb flow/views.tcl \
    $(LAYOUT_COMMON) $(LEVEL_INPUTS_osp_chan) content_stamp_check
	$(call content_stamp,echo '$(LAYOUT_RUN) $(VIEW_STAGE)'; \
	  md5sum flow/views.tcl $(BUILD)/osp_chan/$(VIEW_STAGE).odb $(LAYOUT_COMMON) $(LEVEL_INPUTS_osp_chan))

$(PARTITION_VIEWS)/osp_chan_%.lib: $(BUILD)/osp_chan/views.md5
	@mkdir -p $(PARTITION_VIEWS)
	LEVEL=osp_chan CORNER=$* STAGE=$(VIEW_STAGE) $(LAYOUT_RUN) flow/views.tcl \
	  > $(PARTITION_VIEWS)/views_$*.log 2>&1 \
	  || { tail -30 $(PARTITION_VIEWS)/views_$*.log; exit 1; }

$(PARTITION_VIEWS)/osp_chan.lef $(PARTITION_VIEWS)/osp_chan.v: $(PARTITION_VIEWS)/osp_chan_ss.lib ;

build/moshi_osp/1_synth.md5: $(PARTITION_LIB)

# The release that main builds. An older release is built from its own
# commit (README, Releases).
RELEASE ?= 2.1

# Hand-off for chip integration
# Views of the top are written from its final database with the parasitics
# of the sign-off run that judged it, each corner in a session of its own,
# and the boundary SDC for each mode and corner from the block's own
# constraints. build/handoff/ is then laid out afresh with its manifest.
HANDOFF_BUILD := $(BUILD)

# Output folders of signoff/moshi_osp_900.toml and signoff/osp_chan_900.toml
TOP_SIGNOFF := $(HANDOFF_BUILD)/signoff/moshi_osp_900
PARTITION_SIGNOFF := $(HANDOFF_BUILD)/signoff/osp_chan_900
HANDOFF_SIGNOFF := --signoff moshi_osp=$(TOP_SIGNOFF) --signoff osp_chan=$(PARTITION_SIGNOFF)

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
TOP_VIEWS := $(HANDOFF_BUILD)/moshi_osp/views
TOP_PARASITICS := $(TOP_SIGNOFF)/parasitics/SS.spef
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# Names of the sign-off runs for the manifest, such as "osp_chan=S22 moshi_osp=S23"
HANDOFF_RUNS ?=
TOP_VIEW_FILES := $(TOP_VIEWS)/moshi_osp.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/moshi_osp_$(corner).lib $(TOP_VIEWS)/moshi_osp_$(corner).arrival)
BOUNDARY_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(TOP_VIEWS)/moshi_osp_$(mode)_$(corner).boundary.sdc))
HANDOFF_INPUTS = $(shell python3 scripts/handoff.py --build $(HANDOFF_BUILD) $(HANDOFF_SIGNOFF) --inputs)
HANDOFF_CHECK_CORNERS := ss ff

$(HANDOFF_BUILD)/moshi_osp/views.md5: $(HANDOFF_BUILD)/moshi_osp/final.odb $(TOP_PARASITICS) flow/top_views.tcl \
    $(LAYOUT_COMMON) $(LEVEL_INPUTS_moshi_osp) content_stamp_check
	$(call content_stamp,echo '$(LAYOUT_RUN) final'; \
	  md5sum flow/top_views.tcl $(HANDOFF_BUILD)/moshi_osp/final.odb $(TOP_PARASITICS) $(LAYOUT_COMMON) $(LEVEL_INPUTS_moshi_osp))

$(TOP_VIEWS)/moshi_osp_%.lib: $(HANDOFF_BUILD)/moshi_osp/views.md5
	@mkdir -p $(TOP_VIEWS)
	BUILD_ROOT=$(HANDOFF_BUILD) LEVEL=moshi_osp CORNER=$* STAGE=final PARASITICS=$(TOP_PARASITICS) $(LAYOUT_RUN) flow/top_views.tcl \
	  > $(TOP_VIEWS)/views_$*.log 2>&1 || { tail -30 $(TOP_VIEWS)/views_$*.log; exit 1; }

$(TOP_VIEWS)/moshi_osp_%.arrival: $(TOP_VIEWS)/moshi_osp_%.lib ;
$(TOP_VIEWS)/moshi_osp.lef: $(TOP_VIEWS)/moshi_osp_ss.lib ;

$(TOP_VIEWS)/boundary.md5: $(TOP_VIEW_FILES) $(HANDOFF_BUILD)/moshi_osp/final.v flow/boundary_sdc.tcl \
    flow/boundary_wrapper.tcl constraints/moshi_osp.sdc build/lib/library.mk content_stamp_check
	$(call content_stamp,echo '$(LAYOUT_RUN)'; md5sum $(TOP_VIEW_FILES) $(HANDOFF_BUILD)/moshi_osp/final.v \
	  flow/boundary_sdc.tcl flow/boundary_wrapper.tcl constraints/moshi_osp.sdc build/lib/library.mk)

$(BOUNDARY_SDC) $(TOP_VIEWS)/moshi_osp_boundary.v &: $(TOP_VIEWS)/boundary.md5
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "boundary SDC $$mode $$corner"; \
	    BUILD_ROOT=$(HANDOFF_BUILD) LEVEL=moshi_osp OSP_MODE=$$mode CORNER=$$corner $(LAYOUT_RUN) flow/boundary_sdc.tcl \
	      > $(TOP_VIEWS)/boundary_$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(TOP_VIEWS)/boundary_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

$(BUILD)/handoff.md5: $(HANDOFF_INPUTS) scripts/handoff.py scripts/vt_report.py content_stamp_check
	$(call content_stamp,echo '$(RELEASE) $(HANDOFF_RUNS)'; git rev-parse HEAD; \
	  git status --porcelain | grep -q . && echo modified; \
	  md5sum $(HANDOFF_INPUTS) scripts/handoff.py scripts/vt_report.py)

$(HANDOFF)/MANIFEST.txt: $(BUILD)/handoff.md5
	python3 scripts/handoff.py --build $(HANDOFF_BUILD) $(HANDOFF_SIGNOFF) --out $(HANDOFF) --release $(RELEASE) $(addprefix --run ,$(HANDOFF_RUNS))

handoff: $(HANDOFF)/MANIFEST.txt
	@head -5 $(HANDOFF)/MANIFEST.txt

# Checks of the hand-off: the top's timing model in its wrapper under the
# boundary SDC against the port slack of the sign-off run at SS and FF (for
# inputs, of the routed top timed with that run's constraints and
# parasitics), and each LEF abstract against its netlist, DEF and the pin
# order. Every step runs even after a failure, and the target fails after
# the last one.
check-handoff: $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  BUILD_ROOT=$(HANDOFF_BUILD) LEVEL=moshi_osp CORNER=$$corner HANDOFF=$(HANDOFF) OUT=$(HANDOFF_CHECK)/model_ports_$$corner.tsv \
	    $(LAYOUT_RUN) scripts/model_port_slack.tcl > $(HANDOFF_CHECK)/model_ports_$$corner.log 2>&1 \
	    || { grep "model port slack" $(HANDOFF_CHECK)/model_ports_$$corner.log || tail -20 $(HANDOFF_CHECK)/model_ports_$$corner.log; failed=1; }; \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  BUILD_ROOT=$(HANDOFF_BUILD) LEVEL=moshi_osp STAGE=final CORNER=$$corner OUT=$(HANDOFF_CHECK)/design_ports_$$corner.tsv \
	    SDC=$(TOP_SIGNOFF)/timing/func/$$upper/effective.sdc PARASITICS=$(TOP_SIGNOFF)/parasitics/$$upper.spef \
	    $(LAYOUT_RUN) scripts/design_port_slack.tcl > $(HANDOFF_CHECK)/design_ports_$$corner.log 2>&1 \
	    || { grep "design port slack" $(HANDOFF_CHECK)/design_ports_$$corner.log || tail -20 $(HANDOFF_CHECK)/design_ports_$$corner.log; failed=1; }; \
	done; \
	python3 scripts/handoff_timing.py --out $(HANDOFF_CHECK)/model_timing.txt \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),--corner $(corner) $(HANDOFF_CHECK)/model_ports_$(corner).tsv \
	    $(HANDOFF_CHECK)/design_ports_$(corner).tsv \
	    $(TOP_SIGNOFF)/timing/func/$(shell echo $(corner) | tr a-z A-Z)/sta.tsv) || failed=1; \
	for level in $(LEVELS); do \
	  LEVEL=$$level LEF=$(HANDOFF)/lef/$$level.lef NETLIST=$(HANDOFF)/netlist/$$level.v DEF=$(HANDOFF_BUILD)/$$level/final.def \
	    TABLE=$(HANDOFF_CHECK)/pins_$$level.txt $(OPENROAD) -exit -no_init scripts/lef_pin_check.tcl \
	    > $(HANDOFF_CHECK)/lef_pins_$$level.log 2>&1 || failed=1; \
	  grep "^lef pin check" $(HANDOFF_CHECK)/lef_pins_$$level.log || { tail -20 $(HANDOFF_CHECK)/lef_pins_$$level.log; failed=1; }; \
	done; \
	exit $$failed

# The LEF pin check must refuse the top's abstract with two pins swapped,
# and the timing comparison a port table with one group 20 ps late.
test-handoff-pins: $(HANDOFF)/MANIFEST.txt
	OPENROAD=$(OPENROAD) HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECK)/tests tests/cases/lef_pin_swap.sh

test-handoff-timing:
	HANDOFF_CHECK=$(HANDOFF_CHECK) SIGNOFF_TSV=$(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	  tests/cases/handoff_timing_shift.sh

# CI: the partition through global placement and scan stitch, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, then on the floorplan and scan targets.
ci-flow: $(BUILD)/osp_chan/6_scan_stitch.odb
	LEVEL=osp_chan STAGE=6_scan_stitch $(LAYOUT_RUN) flow/ci_check.tcl \
	  > $(BUILD)/osp_chan/ci_check.log 2>&1 \
	  || { grep "^ci check" $(BUILD)/osp_chan/ci_check.log; tail -20 $(BUILD)/osp_chan/ci_check.log; exit 1; }
	@grep "^ci check" $(BUILD)/osp_chan/ci_check.log
	LEVEL=osp_chan STAGE=6_scan_stitch $(OPENROAD) -exit -no_init scripts/floorplan_check.tcl

# The floorplan check must refuse the placed partition with a bank turned
# R90, and with a spare group taken out.
FLOORPLAN_TEST := $(BUILD)/checks/test_floorplan

test-floorplan-check: $(BUILD)/osp_chan/6_scan_stitch.def
	OPENROAD=$(OPENROAD) STAGE=6_scan_stitch WORK=$(FLOORPLAN_TEST) tests/cases/floorplan_check_r90.sh
	OPENROAD=$(OPENROAD) STAGE=6_scan_stitch WORK=$(FLOORPLAN_TEST) tests/cases/floorplan_check_spare_group.sh

test-floorplan-spares: $(BUILD)/osp_chan/6_scan_stitch.def
	OPENROAD=$(OPENROAD) STAGE=6_scan_stitch WORK=$(FLOORPLAN_TEST) tests/cases/floorplan_check_spare_group.sh

# The scan shift bench must refuse a chain that takes a spare flop, with no
# list of used spares and with a list that leaves it out.
test-scan-shift-spares: $(CHECK_NETLIST_osp_chan) $(CHECK_CHAINS_osp_chan)
	NETLIST=$(CHECK_NETLIST_osp_chan) CHAINS=$(CHECK_CHAINS_osp_chan) tests/cases/scan_shift_spare.sh

# The bench's load pending check must fail bench run load_pending on each
# fault copy of the RTL in tests/cases (a stale snapshot, a value compare, a
# slow clear and a lost load), and pass on the RTL itself.
test-load-pending-check:
	tests/cases/load_pending_faults.sh $(CHECKS)/test_load_pending

# The second top bench must fail on each fault copy in tests/cases: record_pool
# on a free map that loses records, verify_wait on a scoreboard that completes
# an entry without its verify status.
test-reuse-faults:
	tests/cases/reuse_faults.sh $(CHECKS)/test_reuse_faults

# Every landing: bench and mutants, partition flow with its checks,
# equivalence and the early sign-off of both levels
ci:
	scripts/ci.sh

# Every level to GDS, its whole sign-off run, and the project's own checks:
# Vt report, floorplan targets, scan shift, reset, flat timing
signoff:
	scripts/signoff_all.sh
