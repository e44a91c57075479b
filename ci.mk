# Checks run on every landing (make ci), about 20 minutes

CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-lock ci-docs ci-signoff ci-early

ci: ci-lock ci-docs ci-signoff bench-probes prove-reset-bypass ci-flow ci-early test-checks test-own-checks
	@echo "ci: every check passed"

ci-lock:
	signoff lock

# every document must build without a warning
ci-docs:
	for doc in doc/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

# testbench, design description and lock at each level, each in its own
# folder, and of the second revision at the levels that it changes
ECO_CONFIGS := rsp_bank_eco rsp_top_eco
CI_ECO_CHECKS ?= lock,design,bench

ci-signoff: eco-designs
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI_OUT)/$$level || exit 1; \
	done
	for config in $(ECO_CONFIGS); do \
		signoff run signoff/$$config.toml --only $(CI_ECO_CHECKS) --out $(CI_OUT)/$$config || exit 1; \
	done

# constraints and taps: the bank on the DEF that CI placed, the others on
# their synthesized netlists
ci-early: $(BUILD)/rsp_bank/global_place.odb $(BUILD)/rsp_cseq/synth.v $(BUILD)/rsp_top/synth.v
	signoff run signoff/rsp_bank.toml --early $(BUILD)/rsp_bank/global_place.def --out $(CI_OUT)/rsp_bank.early
	signoff run signoff/rsp_cseq.toml --early $(BUILD)/rsp_cseq/synth.v --out $(CI_OUT)/rsp_cseq.early
	signoff run signoff/rsp_top.toml --early $(BUILD)/rsp_top/synth.v --out $(CI_OUT)/rsp_top.early

# Both revisions to GDS, the ECO's netlist proved equal to the patched RTL,
# the sign-off command at each level of both, the project's own checks on
# both and the hand-off views; outside CI. Every
# step runs, and the target fails at the end if any of them failed. The
# second revision's top needs its bank's run, so the order is fixed. The
# sign-off runs write their figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS := $(LEVELS) $(ECO_CONFIGS)
.PHONY: signoff
signoff: final top-final eco eco-changes eco-views eco-top-gds eco-designs
	@failed=""; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	$(MAKE) eco-equiv || failed="$$failed eco-equiv"; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) own-checks-eco || failed="$$failed own-checks-eco"; \
	$(MAKE) timing-correlation timing-correlation-eco || failed="$$failed timing-correlation"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The release run's target tables of both revisions, copied into runs/:
# make release-records RELEASE_BUILD=FOLDER, the build folder of the clean
# checkout that ran make signoff
.PHONY: release-records
release-records:
	@test -n "$(RELEASE_BUILD)" || { echo "release-records: RELEASE_BUILD is not set"; exit 2; }
	@for table in own-checks/targets.rst own-checks-eco/targets.rst; do \
		test -f $(RELEASE_BUILD)/$$table || { echo "release-records: no $(RELEASE_BUILD)/$$table"; exit 2; }; \
	done
	cp $(RELEASE_BUILD)/own-checks/targets.rst runs/targets.rst
	cp $(RELEASE_BUILD)/own-checks-eco/targets.rst runs/targets_eco.rst
