# Power by group: the workload from sign-off's own tables, the block at idle
# from a simulation of the final netlists, and the workload again from
# sign-off's activity in the project's own power session

POWER ?= $(BUILD)/power
POWER_SOURCE ?= $(BUILD)/signoff
POWER_CORNER := TT
POWER_SETTINGS := signoff/rsp_bank.limits.toml signoff/rsp_cseq.limits.toml
IDLE = $(POWER)/idle

power_netlist = $(POWER_SOURCE)/$(1)/layout/final.v
power_spef = $(POWER_SOURCE)/$(1)/parasitics/$(POWER_CORNER).spef
power_views = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(POWER_CORNER).lib)

# One session of the power report: $(call run_power_session,LOG)
run_power_session = timeout $(CHECK_TIME_LIMIT) sta -no_init -no_splash -threads $(CHECK_THREADS) \
	-exit scripts/power_report.tcl > $(1) 2>&1

.PHONY: power power-workload idle-power power-crosscheck test-power

power: power-workload idle-power power-crosscheck

# workload, from sign-off's instance tables
power-workload:
	@mkdir -p $(POWER)
	@python3 scripts/power_groups.py signoff $(addprefix $(POWER_SOURCE)/,$(LEVELS)) \
		$(addprefix --settings ,$(POWER_SETTINGS)) > $(POWER)/workload.txt; \
		status=$$?; cat $(POWER)/workload.txt; exit $$status

# idle: clocks running, resets released, no traffic, on the whole block
idle-power:
	@rm -rf $(IDLE) && mkdir -p $(IDLE)
	@python3 scripts/idle_power.py prepare --out $(IDLE) \
		$(foreach l,$(LEVELS),--netlist $(l)=$(call power_netlist,$(l))) \
		$(addprefix --macro ,$(SRAM_MODELS)) --cell-models $(KIT_MODELS)
	@$(call run_four_state,$(IDLE)/sim.f,rsp_idle_tb,$(IDLE)/sim.log,1,+dump=$(IDLE)/idle.vcd); \
		python3 scripts/idle_power.py judge --log $(IDLE)/sim.log --dump $(IDLE)/idle.vcd \
		$(foreach p,$(FLAT_PARTITIONS),--partition $(word 1,$(subst =, ,$(p)))) --status $$? \
		> $(IDLE)/activity.txt; \
		status=$$?; cat $(IDLE)/activity.txt; exit $$status
	@OUT=$(IDLE) NAME=idle TOP=rsp_top LIBS="$(call check_libs,$(POWER_CORNER))" \
		NETLISTS="$(foreach l,$(LEVELS),$(call power_netlist,$(l)))" TOP_SPEF=$(call power_spef,rsp_top) \
		INSTANCE_SPEFS="$(foreach p,$(FLAT_PARTITIONS),$(word 1,$(subst =, ,$(p))) $(call power_spef,$(word 2,$(subst =, ,$(p)))))" \
		SDC=constraints/rsp_top.func.sdc ACTIVITY_KIND=vcd ACTIVITY=$(IDLE)/idle.vcd SCOPE=rsp_idle_tb/dut \
		$(call run_power_session,$(IDLE)/session.log); \
		status=$$?; grep -E '^(FAIL|power_report)' $(IDLE)/session.log >> $(IDLE)/activity.txt; \
		tail -n 1 $(IDLE)/activity.txt; exit $$status
	@python3 scripts/power_groups.py session --instances $(IDLE)/idle.instances.tsv --top rsp_top \
		$(foreach l,$(LEVELS),--netlist $(l)=$(call power_netlist,$(l))) \
		$(addprefix --settings ,$(POWER_SETTINGS)) > $(IDLE)/groups.txt; \
		status=$$?; cat $(IDLE)/activity.txt $(IDLE)/groups.txt > $(POWER)/idle.txt; cat $(IDLE)/groups.txt; exit $$status

# The workload again, each level alone in the project's power session with
# sign-off's activity, set beside sign-off's own instance table. The top
# holds the partitions as their views, as in its sign-off run.
power-crosscheck: $(foreach l,$(LEVELS),power-crosscheck-$(l))

power-crosscheck-%:
	@mkdir -p $(POWER)/crosscheck
	@OUT=$(POWER)/crosscheck NAME=$* TOP=$* \
		LIBS="$(call check_libs,$(POWER_CORNER)) $(if $(filter rsp_top,$*),$(power_views))" \
		NETLISTS=$(call power_netlist,$*) TOP_SPEF=$(call power_spef,$*) INSTANCE_SPEFS="" \
		SDC=constraints/$*.func.sdc ACTIVITY_KIND=signoff ACTIVITY=$(POWER_SOURCE)/$*/activity/activity.tcl \
		$(call run_power_session,$(POWER)/crosscheck/$*.log); \
		status=$$?; grep -E '^(FAIL|power_report)' $(POWER)/crosscheck/$*.log; exit $$status
	@python3 scripts/power_groups.py session --instances $(POWER)/crosscheck/$*.instances.tsv --top $* \
		--netlist $*=$(call power_netlist,$*) $(addprefix --partition ,$(if $(filter rsp_top,$*),$(PARTITIONS))) \
		$(addprefix --settings ,$(POWER_SETTINGS)) --compare $(POWER_SOURCE)/$* > $(POWER)/crosscheck/$*.txt; \
		status=$$?; cat $(POWER)/crosscheck/$*.txt; exit $$status

# Each must fail on its bad input: exit 1 for a failed check, 2 for one
# that cannot run.
TEST_POWER = $(POWER)/tests
power_case = python3 scripts/power_groups.py session --top power_case --netlist power_case=$(2) \
	--instances $(1) --settings signoff/rsp_bank.limits.toml

test-power:
	@rm -rf $(TEST_POWER) && mkdir -p $(TEST_POWER)
	@echo "power groups, a small netlist and its table"
	@$(call expect_status,0,$(call power_case,tests/cases/power_case.tsv,tests/cases/power_case.v) > $(TEST_POWER)/good.txt)
	@grep -qE '^  clock network +2 ' $(TEST_POWER)/good.txt || { echo "power groups: no clock network of 2 cells"; exit 1; }
	@echo "power groups, a table with a column that no rule reads"
	@$(call expect_status,2,$(call power_case,tests/cases/power_case_column.tsv,tests/cases/power_case.v))
	@echo "power groups, a cell that no group takes"
	@$(call expect_status,2,$(call power_case,tests/cases/power_case_odd.tsv,tests/cases/power_case_odd.v))
	@echo "power groups, no table"
	@$(call expect_status,2,$(call power_case,tests/cases/no_such_table.tsv,tests/cases/power_case.v))
	@echo "idle simulation, a run in which the block was busy"
	@$(call expect_status,1,python3 scripts/idle_power.py judge --log tests/cases/idle_busy.log \
		--dump tests/cases/idle_busy.log)
	@echo "power session, an activity dump that covers only the clock"
	@$(call expect_status,1,OUT=$(TEST_POWER) NAME=case TOP=power_case LIBS="$(call check_libs,$(POWER_CORNER))" \
		NETLISTS=tests/cases/power_case.v TOP_SPEF=tests/cases/power_case.spef INSTANCE_SPEFS="" \
		SDC=tests/cases/power_case.sdc ACTIVITY_KIND=vcd ACTIVITY=tests/cases/power_case_clock.vcd SCOPE=bench/dut \
		$(call run_power_session,$(TEST_POWER)/session.log))
	@grep -q "^FAIL activity on" $(TEST_POWER)/session.log || { echo "power_report: no failed activity share"; exit 1; }
	@echo "test-power: every power check failed on its bad input, as it must"

test-own-checks: test-power
