# Checks run on every landing (make ci), about 20 minutes

CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-lock ci-docs ci-signoff ci-early

ci: ci-lock ci-docs ci-signoff bench-probes ci-flow ci-early test-checks test-own-checks
	@echo "ci: every check passed"

ci-lock:
	signoff lock

# every document must build without a warning
ci-docs:
	for doc in doc/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

# testbench, design description and lock at each level, each in its own folder
ci-signoff:
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI_OUT)/$$level || exit 1; \
	done

# constraints and taps: the bank on the DEF that CI placed, the others on
# their synthesized netlists
ci-early: $(BUILD)/rsp_bank/global_place.odb $(BUILD)/rsp_cseq/synth.v $(BUILD)/rsp_top/synth.v
	signoff run signoff/rsp_bank.toml --early $(BUILD)/rsp_bank/global_place.def --out $(CI_OUT)/rsp_bank.early
	signoff run signoff/rsp_cseq.toml --early $(BUILD)/rsp_cseq/synth.v --out $(CI_OUT)/rsp_cseq.early
	signoff run signoff/rsp_top.toml --early $(BUILD)/rsp_top/synth.v --out $(CI_OUT)/rsp_top.early

# Every level to GDS, then the sign-off command at each level and the
# project's own checks; outside CI. Every step runs, and the target fails at
# the end if any of them failed. The sign-off runs write their figures to
# runs/signoff.csv.
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff: final top-final
	@failed=""; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
