# Murphi models of the message protocol and the bank pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
MODEL_BUILD ?= ../build/model

CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

MODELS = message pipeline pipeline-backpressure
CHECKS = dr1-check dr5-check hold-check row-valid-check post-lane-check alias-check

.PHONY: all models checks $(MODELS) $(CHECKS) tool clean

all: models checks

models: $(MODELS)

checks: $(CHECKS)

tool:
	@command -v $(RUMUR) > /dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD):
	@mkdir -p $@

# copy a model and set some of its constants, failing on a name it lacks
define override
	@cp $(1) $(2).tmp
	@for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(2).tmp || \
	    { echo "model: $(1) has no constant $$name"; rm -f $(2).tmp; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(2).tmp; \
	done
	@mv $(2).tmp $(2)
endef

# run a verifier that must find no error
define pass
	@echo "model: $(1)"
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -h "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed "s/^[[:space:]]*/model: $(1): /"; \
	if [ $$status -eq 124 ]; then echo "model: $(1): FAIL, cut at $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  grep -h -A2 "error trace for the error\|not hit" $(MODEL_BUILD)/$(1).log; \
	  echo "model: $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1): pass"
endef

# run a verifier on a broken variant, which must report the given violation
define fail
	@echo "model: $(1), expecting: $(2)"
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -h "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed "s/^[[:space:]]*/model: $(1): /"; \
	if [ $$status -eq 1 ] && grep -q "$(2)" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1): violation found as expected, pass"; \
	else \
	  echo "model: $(1): FAIL, the variant did not report the violation (status $$status)"; exit 1; \
	fi
endef

# model sources
$(MODEL_BUILD)/message.m: message.m | $(MODEL_BUILD)
	$(call override,$<,$@,)

$(MODEL_BUILD)/pipeline.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,)

$(MODEL_BUILD)/pipeline-backpressure.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,ROW_COUNT=1 MAX_COUNT=3 BACKPRESSURE=true)

$(MODEL_BUILD)/pipeline-dr1.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,FORWARD_QUALIFIED=false)

$(MODEL_BUILD)/pipeline-dr5.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,ROW_COUNT=1 MAX_COUNT=3 BACKPRESSURE=true REPORT_RETURNED_AT_M=false)

$(MODEL_BUILD)/pipeline-hold.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,HOLD_FORWARDING=false)

$(MODEL_BUILD)/pipeline-row-valid.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,ROW_VALID_AFTER_R=false)

$(MODEL_BUILD)/pipeline-post-lane.m: pipeline.m | $(MODEL_BUILD)
	$(call override,$<,$@,POST_FORWARDS_EVERY_LANE=false)

$(MODEL_BUILD)/message-alias.m: message.m | $(MODEL_BUILD)
	$(call override,$<,$@,LATENESS_BOUND=false)

# One thread on the broken variants gives the shortest counterexample.
VARIANTS = pipeline-dr1 pipeline-dr5 pipeline-hold pipeline-row-valid pipeline-post-lane message-alias
$(VARIANTS:%=$(MODEL_BUILD)/%.c): THREADS = 1

.SECONDARY:

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | tool
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# models
message: $(MODEL_BUILD)/message
	$(call pass,message)

pipeline: $(MODEL_BUILD)/pipeline
	$(call pass,pipeline)

pipeline-backpressure: $(MODEL_BUILD)/pipeline-backpressure
	$(call pass,pipeline-backpressure)

# broken variants
dr1-check: $(MODEL_BUILD)/pipeline-dr1
	$(call fail,pipeline-dr1,differs from the reference)

dr5-check: $(MODEL_BUILD)/pipeline-dr5
	$(call fail,pipeline-dr5,gets its output entries)

hold-check: $(MODEL_BUILD)/pipeline-hold
	$(call fail,pipeline-hold,context read of a row written at the same edge was used)

row-valid-check: $(MODEL_BUILD)/pipeline-row-valid
	$(call fail,pipeline-row-valid,differs from the reference)

post-lane-check: $(MODEL_BUILD)/pipeline-post-lane
	$(call fail,pipeline-post-lane,bitmap read of a row written at the same edge was used)

alias-check: $(MODEL_BUILD)/message-alias
	$(call fail,message-alias,an early or late packet was taken for the posted message)

clean:
	rm -rf $(MODEL_BUILD)
