# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(MODEL_DIR)/../../build/murphi)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
BROKEN ?= CORRECT
EXPECT ?= pass
SUFFIX ?=

# Each check is a model and the constants that it overrides
messages-collide := messages.m LINES=1 ROWS=1 USE_RANGE=false USE_RESIZE=false
messages-victim := messages.m LINE1_FIRST_CORE=2 USE_RANGE=false USE_RESIZE=false
messages-range := messages.m LINE1_FIRST_CORE=2 USE_RESIZE=false
messages-resize := messages.m CORES=2 LINE0_LAST_CORE=0 USE_RANGE=false
messages-second := messages.m CORES=2 LINES=1 ROWS=1 USE_RANGE=false USE_RESIZE=false SECOND_READ=true
messages-purge := messages.m LINES=1 ROWS=1 INGRESS_DEPTH=2 USE_RESIZE=false REQUEST_AHEAD=true
pipeline-ways := pipeline.m ROWS=1 LINES=3 WAYS=2 LAST_LINE_FIRST_CORE=1 USE_RESIZE=false
pipeline-resize := pipeline.m ROWS=2 LINES=2 WAYS=1

CHECKS := messages-collide messages-victim messages-range messages-resize \
          messages-second messages-purge pipeline-ways pipeline-resize

# Broken variants and the check that must fail on each
BROKEN_RUNS := \
  messages-collide:NO_WRITEBACK_BUFFER \
  messages-collide:ONE_KIND_AT_ONCE \
  messages-collide:ONE_KIND_WAIT \
  messages-collide:KEEP_STALE_FILL \
  messages-collide:SILENT_CLEAN_DROP \
  messages-collide:REQUEST_IN_BUFFER \
  messages-victim:VICTIM_NOT_SKIPPED \
  messages-range:RANGE_WITHOUT_WALK \
  messages-range:RANGE_NOT_HELD \
  messages-range:RANGE_IGNORES_VICTIMS \
  messages-resize:NO_RESIZE_REPLAY \
  messages-second:OWNER_READ_UNCHANGED \
  messages-second:OWNER_HOLDS_RECALL \
  messages-purge:PURGE_BEFORE_QUEUED \
  pipeline-ways:NO_WRITE_SLOT \
  pipeline-ways:NO_BYPASS \
  pipeline-resize:VICTIM_NOT_SKIPPED \
  pipeline-ways:HOLD_IN_PIPELINE \
  pipeline-ways:REQUESTS_FIRST

.PHONY: all broken clean $(CHECKS)

all: $(CHECKS)

$(CHECKS):
	@command -v $(RUMUR) > /dev/null || { echo "$@: FAIL, rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "$@$(SUFFIX): generating with BROKEN=$(BROKEN)"
	@cp $(MODEL_DIR)/$(word 1,$($@)) $(BUILD)/$@$(SUFFIX).m
	@for setting in $(wordlist 2,20,$($@)) BROKEN=$(BROKEN); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$key : " $(BUILD)/$@$(SUFFIX).m || { echo "$@: no constant $$key"; exit 1; }; \
	  sed -i -E "s/^(  $$key : ).*;/\1$$value;/" $(BUILD)/$@$(SUFFIX).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --colour off \
	  --output $(BUILD)/$@$(SUFFIX).c $(BUILD)/$@$(SUFFIX).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@$(SUFFIX) $(BUILD)/$@$(SUFFIX).c -lpthread
	@echo "$@$(SUFFIX): checking, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@$(SUFFIX) > $(BUILD)/$@$(SUFFIX).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(BUILD)/$@$(SUFFIX).log | tail -1); \
	failure=$$(grep -A2 "error trace for the error" $(BUILD)/$@$(SUFFIX).log | sed -n 3p | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@$(SUFFIX): FAIL, past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "$@$(SUFFIX): no error, $$states, $$seconds s"; \
	  [ "$(EXPECT)" = pass ] || { echo "$@$(SUFFIX): FAIL, the broken variant passed"; exit 1; }; \
	else \
	  echo "$@$(SUFFIX): error \"$$failure\", $$states, $$seconds s"; \
	  [ "$(EXPECT)" = fail ] || { echo "$@$(SUFFIX): FAIL, see $(BUILD)/$@$(SUFFIX).log"; exit 1; }; \
	fi

broken:
	@for run in $(BROKEN_RUNS); do \
	  check=$${run%%:*}; variant=$${run#*:}; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile $$check \
	    BROKEN=$$variant EXPECT=fail SUFFIX=-$$variant || exit 1; \
	done

clean:
	rm -rf $(BUILD)
