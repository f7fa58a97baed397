# Flat timing of the whole block from both levels' sign-off outputs

TOP_OUT ?= build/signoff/moshi_osp_900
PARTITION_OUT ?= build/signoff/osp_chan_900
FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff

.PHONY: flat-timing test-flat-timing

# Every corner and mode runs even after a failure, and the target fails
# after the last one if any failed. A verdict counts only where the exit
# status agrees with it.
flat-timing: build/lib/library.mk
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    CORNER=$$corner OSP_MODE=$$mode TOP_OUT=$(TOP_OUT) PARTITION_OUT=$(PARTITION_OUT) FLAT_DIR=$(FLAT_DIR) \
	      $(LAYOUT_RUN) flow/flat_timing.tcl > $$log 2>&1; \
	    code=$$?; \
	    verdict=$$(grep "^flat timing" $$log); \
	    case "$$code,$$verdict" in \
	      0,*", pass"|[1-9]*,*FAIL*) ;; \
	      *) verdict="flat timing $$mode $$corner: FAIL, exit status $$code without a matching verdict in $$log" ;; \
	    esac; \
	    echo "$$verdict"; \
	  done; \
	done | tee $(FLAT_DIR)/summary.txt
	@! grep -v ", pass$$" $(FLAT_DIR)/summary.txt > /dev/null

# The flat run must refuse a partition SPEF cut short, and for that reason.
test-flat-timing: build/lib/library.mk
	TOP_OUT=$(TOP_OUT) PARTITION_OUT=$(PARTITION_OUT) FLAT_DIR=$(FLAT_DIR)/tests LAYOUT_RUN="$(LAYOUT_RUN)" \
	  tests/cases/flat_timing_short_spef.sh
