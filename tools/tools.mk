# Tool command lines, included by the top Makefile
#
# Stages redo their work only when the content of their inputs changes: each
# has a stamp (NAME.md5) that is rewritten only when the digest differs.

GATESYN := gatesyn
LAYPNR := laypnr -exit -no_init -no_splash -threads 4
POPPY_SIM := poppy sim
EQCHECK_JOB := tools/eqcheck.sh

# Writes the output of $(1) to the target, only where it changed
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: lib synth-osp_chan synth-moshi_osp eqcheck-osp_chan eqcheck-moshi_osp content_stamp_check

content_stamp_check:

# Library set
KIT := $(FLOW_HOME)/platforms/asap7

lib: build/lib/library.mk

build/synth_work/lib.md5: content_stamp_check
	$(call content_stamp,md5sum flow/lib_setup.sh; ls -lL $(KIT)/lib/NLDM $(KIT)/lef)

build/lib/library.mk: build/synth_work/lib.md5
	flow/lib_setup.sh build/lib

# Synthesis: build/LEVEL/1_synth.v and 1_synth.sdc, with reports beside them.
# The top takes the partition as a black box unless PARTITION_LIB names its
# slow timing view.
PARTITION_LIB ?=
SYNTH_INPUTS_osp_chan = rtl/osp_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/chan/*.sv)) \
  tools/synth.tcl tools/osp_clock_gate_icg.sv tools/osp_reset_sync_cells.sv constraints/osp_chan.sdc build/lib/library.mk
SYNTH_INPUTS_moshi_osp = rtl/osp_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/chan/*.sv rtl/top/*.sv)) \
  tools/synth.tcl tools/osp_clock_gate_icg.sv tools/osp_reset_sync_cells.sv constraints/moshi_osp.sdc build/lib/library.mk $(PARTITION_LIB)
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl $* build/$* $(if $(filter moshi_osp,$*),$(PARTITION_LIB))

synth-osp_chan: build/osp_chan/1_synth.v
synth-moshi_osp: build/moshi_osp/1_synth.v

build/osp_chan/1_synth.md5 build/moshi_osp/1_synth.md5: build/%/1_synth.md5: build/lib/library.mk content_stamp_check
	$(call content_stamp,gatesyn --version; echo '$(SYNTH_COMMAND)'; md5sum $(SYNTH_INPUTS_$*))

build/osp_chan/1_synth.v build/moshi_osp/1_synth.v: build/%/1_synth.v: build/%/1_synth.md5
	$(SYNTH_COMMAND) > build/$*/1_synth.log 2>&1 || { tail -30 build/$*/1_synth.log; exit 1; }
	@cat build/$*/1_synth_counts.txt

build/osp_chan/1_synth.sdc build/moshi_osp/1_synth.sdc: build/%/1_synth.sdc: build/%/1_synth.v ;

# Equivalence with the RTL: the synthesized netlist, and then a later netlist
# of the flow where EQCHECK_NETLIST_LEVEL names one (for example
# build/osp_chan/6_scan_stitch.v), against the synthesized one.
EQCHECK_NETLIST_osp_chan ?= $(LATER_NETLIST_osp_chan)
EQCHECK_NETLIST_moshi_osp ?= $(LATER_NETLIST_moshi_osp)

EQCHECK_COMMAND = $(EQCHECK_JOB) $* build/$*/1_synth.v build/$*/1_synth_stages build/$*/1_synth_eqcheck \
  $(EQCHECK_NETLIST_$*) > build/$*/1_synth_eqcheck.log 2>&1 \
  || { grep -a -v "at work" build/$*/1_synth_eqcheck.log | tail -20; exit 1; }

eqcheck-osp_chan: eqcheck-%: build/%/1_synth.v $(EQCHECK_NETLIST_osp_chan)
	$(EQCHECK_COMMAND)
	@grep -a "Verdict" build/$*/1_synth_eqcheck.log

eqcheck-moshi_osp: eqcheck-%: build/%/1_synth.v $(EQCHECK_NETLIST_moshi_osp)
	$(EQCHECK_COMMAND)
	@grep -a "Verdict" build/$*/1_synth_eqcheck.log

# Names the rest of the project uses
.PHONY: equivalence-osp_chan equivalence-moshi_osp
LAYOUT_RUN := $(LAYPNR)
equivalence-osp_chan: eqcheck-osp_chan
equivalence-moshi_osp: eqcheck-moshi_osp
