# Scan shift and reset checks in poppy, included by the top Makefile

# keep the including makefile's default goal
SIM_GOAL_BEFORE := $(.DEFAULT_GOAL)

CHECKS := build/checks
POPPY_SIM ?= poppy sim
CHECK_SIM := $(POPPY_SIM) -nospecify --timescale 1ns/1ps --threads 4

# Netlists and scan reports of the levels
CHECK_NETLIST_osp_chan ?= build/osp_chan/final.v
CHECK_NETLIST_moshi_osp ?= build/moshi_osp/final.v
CHECK_CHAINS_osp_chan ?= build/osp_chan/6_scan_stitch.chains
CHECK_CHAINS_moshi_osp ?= build/moshi_osp/6_scan_stitch.chains

# Cell models: the kit ships RVT models only. The LVT ones are the same
# cells, so they are made from them by name, without the repeated UDPs.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
LVT_CELL_MODELS := $(CHECKS)/cells/asap7_lvt.v
CELL_MODELS := $(KIT_CELL_MODELS) $(LVT_CELL_MODELS) $(sort $(wildcard rtl/macros/*.sv))

$(LVT_CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(KIT_CELL_MODELS) \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# Netlist files of each level; the top links the partition's netlist
CHECK_FILES_osp_chan = $(CHECK_NETLIST_osp_chan)
CHECK_FILES_moshi_osp = $(CHECK_NETLIST_moshi_osp) $(CHECK_NETLIST_osp_chan)
CHECK_PARTITION_osp_chan =
CHECK_PARTITION_moshi_osp = --partition osp_chan=$(CHECK_CHAINS_osp_chan)

.PHONY: scan-shift-osp_chan scan-shift-moshi_osp test-scan-shift test-snapshot-reset \
  reset-check-rtl reset-check-osp_chan reset-check-moshi_osp test-reset-check

# $(call check_sim,OUT,HARNESS,FILES): the simulation's log and exit code
# go to OUT, for the check's report to judge.
define check_sim
	@start=$$(date +%s); \
	$(CHECK_SIM) +incdir+$(1) --top $(basename $(notdir $(2))) $(2) $(3) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.exit; \
	echo "simulation: $$(( $$(date +%s) - start )) s" | tee -a $(1)/sim.log
endef

# Scan shift: $(call scan_shift_sim,OUT,FILES,NETLIST,CHAINS,PARTITION OPTION),
# then $(call scan_shift_report,OUT,NETLIST,CHAINS,PARTITION OPTION)
define scan_shift_sim
	@mkdir -p $(1)
	python3 scripts/scan_shift.py bench --netlist $(3) --chains $(4) $(5) --out $(1)
	$(call check_sim,$(1),scripts/scan_shift.sv,$(2) $(CELL_MODELS))
endef

scan_shift_report = python3 scripts/scan_shift.py report --netlist $(2) --chains $(3) $(4) \
  --log $(1)/sim.log --sim-exit $$(cat $(1)/sim.exit) --out $(1)/scan_shift.rpt

scan-shift-osp_chan scan-shift-moshi_osp: scan-shift-%: $(LVT_CELL_MODELS)
	$(call scan_shift_sim,$(CHECKS)/scan_shift_$*,$(CHECK_FILES_$*),$(CHECK_NETLIST_$*),$(CHECK_CHAINS_$*),$(CHECK_PARTITION_$*))
	$(call scan_shift_report,$(CHECKS)/scan_shift_$*,$(CHECK_NETLIST_$*),$(CHECK_CHAINS_$*),$(CHECK_PARTITION_$*))

# Reset check: $(call reset_check_sim,OUT,FILES,PORT SOURCE,TOP), then
# $(call reset_check_report,OUT,NAME,PORT SOURCE,TOP)
define reset_check_sim
	@mkdir -p $(1)
	python3 scripts/reset_check.py bench --source $(3) --top $(4) --out $(1)
	$(call check_sim,$(1),scripts/reset_check.sv,$(2))
endef

reset_check_report = python3 scripts/reset_check.py report --source $(3) --top $(4) --name $(2) \
  --log $(1)/sim.log --sim-exit $$(cat $(1)/sim.exit) --out $(1)/reset_check.rpt

RTL_FILES := rtl/osp_pkg.sv $(sort $(wildcard rtl/macros/*.sv rtl/common/*.sv rtl/chan/*.sv rtl/top/*.sv))

reset-check-rtl:
	$(call reset_check_sim,$(CHECKS)/reset_check_rtl,$(RTL_FILES),rtl/top/moshi_osp.sv,moshi_osp)
	$(call reset_check_report,$(CHECKS)/reset_check_rtl,rtl,rtl/top/moshi_osp.sv,moshi_osp)

reset-check-osp_chan reset-check-moshi_osp: reset-check-%: $(LVT_CELL_MODELS)
	$(call reset_check_sim,$(CHECKS)/reset_check_$*,$(CHECK_FILES_$*) $(CELL_MODELS),$(CHECK_NETLIST_$*),$*)
	$(call reset_check_report,$(CHECKS)/reset_check_$*,$*,$(CHECK_NETLIST_$*),$*)

# $(call expect_lines,CASE LOG,KEY,REPORT,TEST): each line "KEY: REGEX" of
# the case's log must match a line of the report, and there must be one.
define expect_lines
	@grep -q '^$(2): ' $(1) || { echo "$(4): FAIL, $(1) gives no $(2) line"; exit 1; }
	@sed -n 's/^$(2): //p' $(1) | while IFS= read -r pattern; do \
	  grep -qE -- "$$pattern" $(3) || { echo "$(4): FAIL, no line matches '$$pattern' in $(3)"; exit 1; }; \
	done
endef

# The scan shift check must refuse the partition netlist with the middle
# flop of chain 1 bypassed and a link of chain 2 left open, naming chain 1
# one stage short in the other polarity and chain 2 unknown, and must refuse
# a chains file that is missing or unparsable.
SCAN_TEST := $(CHECKS)/test_scan_shift

test-scan-shift: $(LVT_CELL_MODELS)
	@mkdir -p $(SCAN_TEST)
	@rm -f $(SCAN_TEST)/missing.chains
	@if python3 scripts/scan_shift.py bench --netlist $(CHECK_NETLIST_osp_chan) \
	    --chains $(SCAN_TEST)/missing.chains --out $(SCAN_TEST)/missing > $(SCAN_TEST)/missing.log 2>&1 \
	    || ! grep -q "cannot read chains file" $(SCAN_TEST)/missing.log; then \
	  echo "test-scan-shift: FAIL, a missing chains file was not refused"; exit 1; fi
	@head -3 $(CHECK_CHAINS_osp_chan) | sed '2s/.*/chain 1 clock clk/' > $(SCAN_TEST)/broken.chains
	@if python3 scripts/scan_shift.py bench --netlist $(CHECK_NETLIST_osp_chan) \
	    --chains $(SCAN_TEST)/broken.chains --out $(SCAN_TEST)/broken > $(SCAN_TEST)/broken.log 2>&1 \
	    || ! grep -q "cannot parse" $(SCAN_TEST)/broken.log; then \
	  echo "test-scan-shift: FAIL, an unparsable chains file was not refused"; exit 1; fi
	python3 tests/cases/scan_broken_links.py $(CHECK_NETLIST_osp_chan) $(CHECK_CHAINS_osp_chan) \
	  $(SCAN_TEST)/broken_links.v 1 2 > $(SCAN_TEST)/case.log
	@cat $(SCAN_TEST)/case.log
	$(call scan_shift_sim,$(SCAN_TEST),$(SCAN_TEST)/broken_links.v,$(SCAN_TEST)/broken_links.v,$(CHECK_CHAINS_osp_chan))
	@if $(call scan_shift_report,$(SCAN_TEST),$(SCAN_TEST)/broken_links.v,$(CHECK_CHAINS_osp_chan)) \
	    > $(SCAN_TEST)/report.log; then \
	  echo "test-scan-shift: FAIL, the check passed broken chain links"; exit 1; fi
	$(call expect_lines,$(SCAN_TEST)/case.log,expect,$(SCAN_TEST)/scan_shift.rpt,test-scan-shift)
	@echo "test-scan-shift: pass, the broken links and the bad chains files are refused"

# The reset check must pass ch_cmd_valid on the partition netlist and refuse
# a copy in which the flop behind ch_cmd_valid has lost its reset.
RESET_TEST := $(CHECKS)/test_reset_check
RESET_TEST_PORT := ch_cmd_valid

test-reset-check: $(LVT_CELL_MODELS)
	@mkdir -p $(RESET_TEST)/built $(RESET_TEST)/cut
	python3 tests/cases/reset_cut.py $(CHECK_NETLIST_osp_chan) $(RESET_TEST_PORT) \
	  $(RESET_TEST)/reset_cut.v > $(RESET_TEST)/case.log
	@cat $(RESET_TEST)/case.log
	$(call reset_check_sim,$(RESET_TEST)/built,$(CHECK_NETLIST_osp_chan) $(CELL_MODELS),$(CHECK_NETLIST_osp_chan),osp_chan)
	@$(call reset_check_report,$(RESET_TEST)/built,built,$(CHECK_NETLIST_osp_chan),osp_chan) \
	  > $(RESET_TEST)/built/report.log || true
	$(call expect_lines,$(RESET_TEST)/case.log,baseline,$(RESET_TEST)/built/reset_check.rpt,test-reset-check)
	$(call reset_check_sim,$(RESET_TEST)/cut,$(RESET_TEST)/reset_cut.v $(CELL_MODELS),$(RESET_TEST)/reset_cut.v,osp_chan)
	@if $(call reset_check_report,$(RESET_TEST)/cut,cut,$(RESET_TEST)/reset_cut.v,osp_chan) \
	    > $(RESET_TEST)/cut/report.log; then \
	  echo "test-reset-check: FAIL, the check passed a flop without reset"; exit 1; fi
	$(call expect_lines,$(RESET_TEST)/case.log,expect,$(RESET_TEST)/cut/reset_check.rpt,test-reset-check)
	@echo "test-reset-check: pass, the flop without reset behind $(RESET_TEST_PORT) is refused"

# Snapshot handshake across rst_n pulses: the APB, configuration and status
# units alone, at the clock periods of design.json. SNAPSHOT_RTL may name
# another rtl/ folder, such as an earlier release's, to see the bench fail.
SNAPSHOT_RTL ?= rtl
SNAPSHOT_OUT := $(CHECKS)/snapshot_reset
SNAPSHOT_UNITS := osp_pkg.sv common/osp_clock_gate.sv common/osp_reset_sync.sv common/osp_sync2.sv \
  top/osp_apb.sv top/osp_config.sv top/osp_status.sv
CLOCK_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][$(1)]['period_ns'])")

test-snapshot-reset:
	@mkdir -p $(SNAPSHOT_OUT)
	$(POPPY_SIM) --timescale 1ns/1ps --threads 1 --top osp_snapshot_tb -I$(SNAPSHOT_RTL) \
	  $(addprefix $(SNAPSHOT_RTL)/,$(SNAPSHOT_UNITS)) tb/osp_snapshot_tb.sv \
	  +period_ns=$(call CLOCK_PERIOD,0) +pclk_ns=$(call CLOCK_PERIOD,1) > $(SNAPSHOT_OUT)/sim.log 2>&1; \
	  echo $$? > $(SNAPSHOT_OUT)/sim.exit
	@grep "^snapshot: \|^BENCH FAIL: " $(SNAPSHOT_OUT)/sim.log | head -16
	@if [ "$$(cat $(SNAPSHOT_OUT)/sim.exit)" != 0 ] || ! grep -q "^BENCH PASS" $(SNAPSHOT_OUT)/sim.log \
	    || grep -q "BENCH FAIL" $(SNAPSHOT_OUT)/sim.log; then \
	  echo "test-snapshot-reset: FAIL, see $(SNAPSHOT_OUT)/sim.log"; exit 1; fi
	@echo "test-snapshot-reset: pass, at most one capture for each snapshot request across rst_n"

.DEFAULT_GOAL := $(SIM_GOAL_BEFORE)
