# Protocol model checks, run by hand outside CI: make model

# keep the including makefile's default goal
MODEL_GOAL_BEFORE := $(.DEFAULT_GOAL)
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

# Each check is: name | model | expected outcome | constants that differ
# from the model file. The outcome is pass, or text of the error that must
# end the run. A check whose outcome differs fails the target.
define MODEL_CHECKS
msg-bound                  | msg  | pass
msg-liveness               | msg  | pass     | BLOCKS=2 CHECK_LIVENESS=true
msg-no-partly-sent         | msg  | pass     | BOUND_PARTLY_SENT=false
msg-verify-off             | msg  | pass     | BLOCKS=2 VERIFY_ENABLE=false
msg-held-after-status      | msg  | pass     | BLOCKS=2 PREDECESSOR_AFTER_STATUS=true
msg-three-wordlines        | msg  | pass     | BLOCKS=2 WORDLINES=3 QLC_BLOCKS=0 RECORDS=4 DIEPLANES=1 FAIL_BLOCK=9
msg-no-predecessor         | msg  | deadlock | BLOCKS=2 WORDLINES=3 QLC_BLOCKS=0 RECORDS=4 DIEPLANES=1 FAIL_BLOCK=9 PREDECESSOR_RULE=false
msg-no-whole-wordline      | msg  | deadlock | BOUND_WHOLE_WORDLINE=false
msg-no-open-blocks         | msg  | deadlock | ENTRIES=2 CHAIN_LIMIT=1 OPEN_BLOCK_LIMIT=1 QLC_BLOCKS=0 RECORDS=4 FAIL_BLOCK=9 BOUND_OPEN_BLOCKS=false
msg-no-open-blocks-chain   | msg  | deadlock | ENTRIES=2 CHAIN_LIMIT=1 OPEN_BLOCK_LIMIT=1 QLC_BLOCKS=0 RECORDS=4 FAIL_BLOCK=9 BOUND_OPEN_BLOCKS=false CHAIN_RULE=false
msg-few-slots              | msg  | pass     | ENTRIES=4 CHAIN_LIMIT=3 OPEN_BLOCK_LIMIT=3 QLC_BLOCKS=0 RECORDS=4 DIEPLANES=1 FAIL_BLOCK=9
msg-few-slots-partly-sent  | msg  | deadlock | ENTRIES=4 CHAIN_LIMIT=3 OPEN_BLOCK_LIMIT=3 QLC_BLOCKS=0 RECORDS=4 DIEPLANES=1 FAIL_BLOCK=9 BOUND_PARTLY_SENT=false
msg-more-slots             | msg  | pass     | BLOCKS=2 QLC_BLOCKS=2 SLOTS=3 DIEPLANES=1 FAIL_BLOCK=9
msg-short-records          | msg  | deadlock | BLOCKS=2 QLC_BLOCKS=2 RECORDS=5
msg-faults                 | msg  | deadlock | BLOCKS=2 DIEPLANES=1 FAULTS=2 FAIL_BLOCK=9
msg-faults-fixed           | msg  | pass     | BLOCKS=2 DIEPLANES=1 FAULTS=2 FAIL_BLOCK=9 REJECT_RETAINED=true REJECT_HOLDS_OFFER=true
msg-mode-mismatch          | msg  | deadlock | BLOCKS=2 DIEPLANES=1 QLC_BLOCKS=0 FAULTS=3 FAIL_BLOCK=9 REJECT_RETAINED=true REJECT_HOLDS_OFFER=true
pipe                       | pipe | pass
pipe-record-port           | pipe | record SRAM written and read in one cycle | RECORD_PORT_STALL=false
pipe-one-dieplane          | pipe | pass     | DIEPLANES=1 FAIL_BLOCK=0
pipe-status-freed-off      | pipe | pass     | FREED_ON_STATUS=false
pipe-freed-wins            | pipe | pass     | GATHER_FREED_WINS=true
pipe-freed-during-offer    | pipe | pass     | GATHER_FREED_DURING_OFFER=true
pipe-forward-frees         | pipe | pass     | FORWARD_FREES=true
endef
export MODEL_CHECKS

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "$$MODEL_CHECKS" | MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) \
	  bash -c 'while IFS="|" read -r name model expect settings; do \
	      name=$$(echo $$name); model=$$(echo $$model); expect=$$(echo $$expect); \
	      [ -n "$$name" ] || continue; \
	      $(MODEL_DIR)/check.sh "$$name" "$$model" "$$expect" $$settings; \
	    done' | tee $(MODEL_BUILD)/summary.txt
	@! grep -q -v -E '^\S+ +yes ' $(MODEL_BUILD)/summary.txt

.DEFAULT_GOAL := $(MODEL_GOAL_BEFORE)
