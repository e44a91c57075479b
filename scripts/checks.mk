# The project's own checks beside sign-off: scan shift, a four-state start,
# flat timing across the levels and the targets that sign-off leaves out

include tools/checks_tools.mk

OWN = $(BUILD)/own-checks
CHECK_THREADS = $(THREADS)
CHECK_TIME_LIMIT := 1200
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := macros/fakeregfile_64x64.sv macros/fakeram_256x64.sv
# The reset synchronizer instantiates a kit cell for its scan bypass, and
# the clock gate wrapper the kit's integrated gate, whose latch primitive
# the buffer file defines.
KIT_CELLS_IN_RTL := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_FILES := tb/rsp_ref_model.sv tb/rsp_tb.sv
# The probe runs also hold every clock gate to its row of the gating
# table. These files bind checkers inside the RTL, so sign-off's bench,
# which must stay at the ports, does not read them.
GATE_CHECK_FILES := tb/rsp_gate_check.sv tb/rsp_gate_bind_bank.sv tb/rsp_gate_bind_cseq.sv tb/rsp_gate_bind_top.sv

# What the checks read, which the second revision replaces (see eco.mk)
CHECK_RTL_TOP = $(RTL_rsp_top)
CHECK_PARTITION_RTL = $(PARTITION_RTL)
FLAT_SOURCE = $(BUILD)/signoff
BENCH_PLUSARGS =

# Netlist of a level: NETLIST_<level> if given, else the final one once the
# level is routed, else that of the latest stage that writes one. Sign-off's
# copy counts only beside a final layout, because a run on an earlier
# layout leaves one too.
NETLIST_STAGES := clock detail_place global_place
level_netlist = $(or $(NETLIST_$(1)),$(firstword $(wildcard $(BUILD)/$(1)/final.v) \
	$(if $(wildcard $(BUILD)/$(1)/final.def),$(wildcard $(BUILD)/signoff/$(1)/layout/final.v)) \
	$(wildcard $(foreach stage,$(NETLIST_STAGES),$(BUILD)/$(1)/$(stage).v))))
top_layout = $(firstword $(wildcard $(BUILD)/rsp_top/final.def $(BUILD)/rsp_top/detail_place.def \
	$(BUILD)/rsp_top/global_place.def $(BUILD)/rsp_top/floorplan.def))

.PHONY: bench-probes own-checks scan-shift xcheck xcheck-rtl xcheck-synth xcheck-layout flat-timing flat-timing-placed \
	bench-figures targets test-own-checks prove-reset-bypass gate-shares hold-buffers check-pins

# The target table reads the flat timing report, so it comes last.
own-checks: scan-shift xcheck flat-timing check-pins
	@$(MAKE) --no-print-directory targets

# partition pins against their tables: each partition's layout and
# abstract, and the top that places them
PIN_LAYOUT_rsp_bank = $(BUILD)/rsp_bank
PIN_LAYOUT_rsp_cseq = $(BUILD)/rsp_cseq
PIN_TOP_LAYOUT = $(BUILD)/rsp_top/final.def

check-pins:
	@mkdir -p $(OWN)
	@for level in $(PARTITIONS); do \
		case $$level in rsp_bank) layout=$(PIN_LAYOUT_rsp_bank);; rsp_cseq) layout=$(PIN_LAYOUT_rsp_cseq);; esac; \
		python3 scripts/check_pins.py --table flow/$$level/pins.csv --macro $$level --def $$layout/final.def \
			--lef $$layout/views/$$level.lef --top-def $(PIN_TOP_LAYOUT) > $(OWN)/pins.$$level.txt; \
		status=$$?; tail -1 $(OWN)/pins.$$level.txt; [ $$status -eq 0 ] || exit $$status; \
	done

# scan shift
# $(call scan_shift,LEVEL,OUT,NETLIST,PARTITIONS), PARTITIONS as MODULE=NETLIST
scan_shift = rm -rf $(2) && mkdir -p $(2) && \
	python3 scripts/scan_shift.py prepare --level $(1) --netlist "$(3)" $(addprefix --partition ,$(4)) \
		$(addprefix --macro ,$(SRAM_MODELS)) --cell-models $(KIT_MODELS) --out $(2) && \
	{ $(call run_four_state,$(2)/sim.f,scan_shift_tb,$(2)/sim.log,1); \
	python3 scripts/scan_shift.py judge --level $(1) --out $(2) --log $(2)/sim.log --status $$?; }

scan_partitions_rsp_top = $(foreach p,$(PARTITIONS),$(p)=$(call level_netlist,$(p)))

scan-shift: $(foreach l,$(LEVELS),scan-shift-$(l))

scan-shift-%:
	@echo "scan shift of $*"
	@$(call scan_shift,$*,$(OWN)/scan/$*,$(call level_netlist,$*),$(scan_partitions_$*))

# four-state start: the RTL, the synthesized top with the partitions' RTL,
# and every level's layout netlist
# $(call xcheck,VARIANT,OUT,RTL,NETLISTS), NETLISTS as LEVEL=NETLIST
xcheck = rm -rf $(2) && mkdir -p $(2) && \
	python3 scripts/xcheck.py prepare --variant $(1) --out $(2) --rtl $(3) \
		$(addprefix --netlist ,$(4)) $(addprefix --macro ,$(SRAM_MODELS)) --cell-models $(KIT_MODELS) && \
	{ $(call run_four_state,$(2)/sim.f,xcheck_tb,$(2)/sim.log,1); \
	python3 scripts/xcheck.py judge --variant $(1) --log $(2)/sim.log --status $$?; }

PARTITION_RTL = rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv,$(RTL_rsp_bank) $(RTL_rsp_cseq))

xcheck: xcheck-rtl xcheck-synth xcheck-layout

xcheck-rtl:
	@$(call xcheck,rtl,$(OWN)/xcheck/rtl,$(CHECK_RTL_TOP))

xcheck-synth:
	@$(call xcheck,synth,$(OWN)/xcheck/synth,$(CHECK_PARTITION_RTL),rsp_top=$(BUILD)/rsp_top/synth.v)

xcheck-layout:
	@$(call xcheck,layout,$(OWN)/xcheck/layout,rtl/rsp_pkg.sv,$(foreach l,$(LEVELS),$(l)=$(call level_netlist,$(l))))

# flat timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_PARTITIONS := u_bank0=rsp_bank u_bank1=rsp_bank u_bank2=rsp_bank u_bank3=rsp_bank u_cseq=rsp_cseq
TYPICAL_ONLY := fakeregfile_64x64 fakeram_256x64

# Cell libraries of every flavour at one corner, and the SRAMs' only view
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(TYPICAL_ONLY)))

# $(call flat_timing,SOURCE,OUT,CLOCKS,LABEL): every mode at every corner
# from the netlists and parasitics under SOURCE/LEVEL, laid out as sign-off
# leaves them
define flat_timing
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/flat_timing.py inputs --source $(1) --levels $(LEVELS) --corners $(FLAT_CORNERS) \
		--sdc $(foreach m,$(FLAT_MODES),constraints/rsp_top.$(m).sdc)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		echo "flat timing, $$mode at $$corner"; \
		STEP=time OUT=$(2) MODE=$$mode CORNER=$$corner CLOCKS=$(3) TOP=rsp_top \
		LIBS="$(call check_libs,$${corner})" \
		NETLISTS="$(foreach l,$(LEVELS),$(1)/$(l)/layout/final.v)" \
		TOP_SPEF=$(1)/rsp_top/parasitics/$${corner}.spef \
		INSTANCE_SPEFS="$(foreach p,$(FLAT_PARTITIONS),$(word 1,$(subst =, ,$(p))) $(1)/$(word 2,$(subst =, ,$(p)))/parasitics/$${corner}.spef)" \
		SDC=constraints/rsp_top.$$mode.sdc TYPICAL_ONLY="$(TYPICAL_ONLY)" \
		$(call run_timing_session,scripts/flat_timing.tcl,$(2)/$$mode.$$corner.log) \
			|| echo "flat timing, $$mode at $$corner: session failed, see $(2)/$$mode.$$corner.log"; \
	done; done
	@python3 scripts/flat_timing.py judge --out $(2) --label "$(4)" --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--partitions $(FLAT_PARTITIONS) --constraints constraints
endef

flat-timing:
	$(call flat_timing,$(FLAT_SOURCE),$(OWN)/flat/signoff,propagated,the signed-off layouts)

# A look before routing: each level's detailed placement with the
# parasitics that placement estimates, and ideal clocks, since the top has
# no clock tree yet. It is no sign-off result.
PLACED_STAGE ?= detail_place

flat-timing-placed:
	@for level in $(LEVELS); do \
		STEP=estimate OUT=$(OWN)/flat/placed/$$level LEVEL=$$level DATABASE=$(BUILD)/$$level/$(PLACED_STAGE).odb \
		LIBS="$(call check_libs,SS)" REMOVED_CELLS=TAPCELL_ASAP7_75t_R RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
		$(call run_timing_session,scripts/flat_timing.tcl,$(OWN)/flat/placed/$$level.log) \
			|| { echo "placed stand-in of $$level: failed, see $(OWN)/flat/placed/$$level.log"; exit 2; }; \
	done
	$(call flat_timing,$(OWN)/flat/placed,$(OWN)/flat/placed-timing,ideal,the placed layouts with estimated parasitics)

# Hold buffers of each level by the endpoints they serve, at the stage
# named by HOLD_STAGE (clock, global_route, detail_route or final). At the
# top the partitions' inputs count as macro inputs.
HOLD_STAGE ?= final
HOLD_LEFS = $(addprefix --lef ,$(call cell_lefs,LVT RVT) $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x64.lef)

hold-buffers:
	@for level in $(PARTITIONS); do \
		python3 scripts/hold_buffers.py $(BUILD)/$$level/$(HOLD_STAGE).def $(HOLD_LEFS) || exit $$?; \
	done
	@python3 scripts/hold_buffers.py $(BUILD)/rsp_top/$(HOLD_STAGE).def $(HOLD_LEFS) $(addprefix --lef ,$(PARTITION_LEFS))

# The testbench's runs with its internal probes (RSP_TB_PROBES), which look
# inside the RTL and so stay out of the sign-off runs on netlists
bench-probes:
	@rm -rf $(OWN)/probes && mkdir -p $(OWN)/probes
	@printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS_IN_RTL) $(RTL_rsp_top) $(BENCH_FILES) $(GATE_CHECK_FILES) > $(OWN)/probes/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(OWN)/probes/runs.txt
	@test -s $(OWN)/probes/runs.txt
	@failed=0; run=0; while read -r args; do \
		run=$$((run + 1)); \
		$(call run_four_state,$(OWN)/probes/files.f,rsp_tb,$(OWN)/probes/run$$run.log,1,$(call sim_define,RSP_TB_PROBES) $$args); \
		result=$$(tail -n 1 $(OWN)/probes/run$$run.log); echo "probes, $$args: $$result"; \
		[ "$$result" = "BENCH PASS" ] || failed=1; \
	done < $(OWN)/probes/runs.txt; exit $$failed

# targets
BENCH_FIGURE_TESTS := workload one_message latency
TARGETS_TABLE ?= $(OWN)/targets.rst
TARGETS_RUN ?= the build of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain --untracked-files=no -- . ":!runs" 2>/dev/null), with uncommitted changes)

bench-figures:
	@rm -rf $(OWN)/bench && mkdir -p $(OWN)/bench
	@printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS_IN_RTL) $(CHECK_RTL_TOP) $(BENCH_FILES) > $(OWN)/bench/files.f
	@for test in $(BENCH_FIGURE_TESTS); do \
		$(call run_four_state,$(OWN)/bench/files.f,rsp_tb,$(OWN)/bench/$$test.log,1,+test=$$test $(BENCH_PLUSARGS)); \
		echo "testbench run $$test: $$(tail -n 1 $(OWN)/bench/$$test.log)"; \
	done

targets: bench-figures
	@python3 scripts/targets.py $(foreach l,$(LEVELS),--netlist $(l)=$(call level_netlist,$(l))) \
		$(foreach l,$(PARTITIONS),--synth $(l)=$(BUILD)/$(l)/synth.v --floorplan $(l)=$(BUILD)/$(l)/floorplan.def) \
		$(addprefix --lef ,$(TECH_LEF) $(call cell_lefs,LVT RVT SLVT) $(LEF_DIR)/fakeregfile_64x64.lef \
			$(LEF_DIR)/fakeram_256x64.lef $(PARTITION_LEFS)) \
		--top-def "$(top_layout)" --flat $(OWN)/flat/signoff/func.SS.txt --scan $(OWN)/scan/rsp_top/chains.txt \
		--spares rsp_bank=$(PIN_LAYOUT_rsp_bank)/final.def --spares rsp_cseq=$(PIN_LAYOUT_rsp_cseq)/final.def \
		--spares rsp_top=$(or $(PIN_TOP_LAYOUT),$(BUILD)/rsp_top/final.def) --spares-half-free rsp_bank \
		$(foreach t,$(BENCH_FIGURE_TESTS),--bench $(t)=$(OWN)/bench/$(t).log) --table $(TARGETS_TABLE) \
		--run "$(TARGETS_RUN)" --pending tb/pending

# Sign-off keeps the mutant with scan_mode stuck at 0 in the reset
# synchronizer's test_off as a survivor. This proof reads the bypass cell's
# function from the kit's Liberty and shows the mutant equivalent to the RTL.
RESET_BYPASS_LIBERTY = $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

prove-reset-bypass:
	@scripts/reset_bypass_equivalence.sh $(OWN)/reset_bypass $(RESET_BYPASS_LIBERTY) rtl/rsp_reset_sync.sv \
		-e "s/!scan_mode/!1'b0/"

# One session of the timing model check, in the open timer
# $(call run_model_timing,LOG)
run_model_timing = timeout $(CHECK_TIME_LIMIT) sta -no_init -no_splash -threads $(CHECK_THREADS) \
	-exit scripts/model_port_timing.tcl > $(1) 2>&1

# clock gates of each level, with their enables' share of the sign-off
# workload, from sign-off's activity of the final netlist
gate-shares: $(foreach l,$(LEVELS),gate-shares-$(l))

gate-shares-%:
	@mkdir -p $(OWN)/gates
	@python3 scripts/gate_shares.py --level $* --netlist "$(call level_netlist,$*)" \
		--activity $(FLAT_SOURCE)/$*/activity/activity.tcl -o $(OWN)/gates/$*.tsv

# Each check must fail on its bad input in tests/cases: exit 1 for a failed
# check, 2 for one that cannot run.
TEST_OWN = $(OWN)/tests
expect_status = ( $(2) ); status=$$?; [ $$status -eq $(1) ] || { echo "exit $$status, expected $(1)"; exit 1; }

test-own-checks: $(BUILD)/rsp_bank/floorplan.odb
	@rm -rf $(TEST_OWN) && mkdir -p $(TEST_OWN)
	@echo "scan shift, a chain cut after its first flop"
	@$(call expect_status,1,$(call scan_shift,scan_case,$(TEST_OWN)/scan_cut,tests/cases/scan_broken_chain.v))
	@echo "scan shift, a flop whose clock scan_mode stops"
	@$(call expect_status,1,$(call scan_shift,scan_case,$(TEST_OWN)/scan_gated,tests/cases/scan_gated_clock.v))
	@echo "scan shift, no netlist"
	@$(call expect_status,2,$(call scan_shift,scan_case,$(TEST_OWN)/scan_none,tests/cases/no_such_netlist.v))
	@echo "four-state start, a ready from a register that no reset reaches"
	@$(call expect_status,1,$(call xcheck,bad,$(TEST_OWN)/xcheck,rtl/rsp_pkg.sv tests/cases/xcheck_unknown_ready.sv))
	@echo "flat timing, a clock far too fast for a path through a partition"
	@mkdir -p $(TEST_OWN)/flat && STEP=time OUT=$(TEST_OWN)/flat MODE=func CORNER=SS CLOCKS=propagated TOP=flat_top \
		LIBS="$(call check_libs,SS)" NETLISTS="tests/cases/flat_part.v tests/cases/flat_top.v" \
		TOP_SPEF=tests/cases/flat_top.spef INSTANCE_SPEFS="u_part tests/cases/flat_part.spef" \
		SDC=tests/cases/flat_too_fast.sdc TYPICAL_ONLY="" \
		$(call run_timing_session,scripts/flat_timing.tcl,$(TEST_OWN)/flat/session.log)
	@$(call expect_status,1,python3 scripts/flat_timing.py judge --out $(TEST_OWN)/flat --label "the bad case" \
		--modes func --corners SS --partitions u_part=flat_part --constraints tests/cases)
	@echo "flat timing, a partition input that the top drives 99 ps after the clock, against a -min of 150 ps"
	@mkdir -p $(TEST_OWN)/flat_budget && STEP=time OUT=$(TEST_OWN)/flat_budget MODE=func CORNER=SS CLOCKS=propagated \
		TOP=flat_top LIBS="$(call check_libs,SS)" NETLISTS="tests/cases/flat_part.v tests/cases/flat_top.v" \
		TOP_SPEF=tests/cases/flat_top.spef INSTANCE_SPEFS="u_part tests/cases/flat_part.spef" \
		SDC=tests/cases/flat_budget.sdc TYPICAL_ONLY="" \
		$(call run_timing_session,scripts/flat_timing.tcl,$(TEST_OWN)/flat_budget/session.log)
	@$(call expect_status,1,python3 scripts/flat_timing.py judge --out $(TEST_OWN)/flat_budget --label "the early input" \
		--modes func --corners SS --partitions u_part=flat_part_early --constraints tests/cases > $(TEST_OWN)/flat_early.txt)
	@grep -Eq "^FAIL func +SS input u_part/d: " $(TEST_OWN)/flat_early.txt || { echo "flat timing: no failed input u_part/d"; exit 1; }
	@echo "flat timing, a partition output that a top flop needs held 14 ps after the clock, against a -min of 0 ps"
	@$(call expect_status,1,python3 scripts/flat_timing.py judge --out $(TEST_OWN)/flat_budget --label "the short hold" \
		--modes func --corners SS --partitions u_part=flat_part_held --constraints tests/cases > $(TEST_OWN)/flat_held.txt)
	@grep -Eq "^FAIL func +SS output u_part/q: " $(TEST_OWN)/flat_held.txt || { echo "flat timing: no failed output u_part/q"; exit 1; }
	@echo "flat timing, the same case within its hold budgets"
	@$(call expect_status,0,python3 scripts/flat_timing.py judge --out $(TEST_OWN)/flat_budget --label "the kept budgets" \
		--modes func --corners SS --partitions u_part=flat_part --constraints tests/cases > $(TEST_OWN)/flat_kept.txt)
	@echo "flat timing, a partition without hold budgets"
	@$(call expect_status,2,python3 scripts/flat_timing.py judge --out $(TEST_OWN)/flat_budget --label "no budgets" \
		--modes func --corners SS --partitions u_part=no_such_partition --constraints tests/cases > $(TEST_OWN)/flat_none.txt)
	@echo "flat timing, no layouts"
	@$(call expect_status,2,python3 scripts/flat_timing.py inputs --source $(TEST_OWN)/no_layouts --levels $(LEVELS) \
		--corners $(FLAT_CORNERS))
	@echo "targets, a channel of 20 um, an aspect ratio of 1.2, too many SLVT cells and a scan chain of 701 flops"
	@$(call expect_status,1,python3 scripts/targets.py --lef tests/cases/targets_partitions.lef \
		--top-def tests/cases/targets_wide_channel.def --netlist rsp_bank=tests/cases/vt_share_over.v \
		--scan tests/cases/targets_long_chain.txt > $(TEST_OWN)/targets.txt)
	@for target in "channel width" "aspect ratio" "SLVT share" "longest core_clk scan chain"; do \
		grep -E "^$$target .*FAIL$$" $(TEST_OWN)/targets.txt || { echo "targets: no failed $$target row"; exit 1; }; \
	done
	@echo "targets, a listed miss that does not fail"
	@$(call expect_status,1,python3 scripts/targets.py --lef tests/cases/targets_partitions.lef \
		--top-def tests/cases/targets_wide_channel.def --pending tests/cases/targets_pending_stale.txt \
		> $(TEST_OWN)/targets_stale.txt)
	@grep -q "listed but not failing: target/slvt-share/rsp_bank" $(TEST_OWN)/targets_stale.txt || \
		{ echo "targets: no stale listing reported"; exit 1; }
	@echo "power sources, a configuration whose VSS bumps moved"
	@$(call expect_status,1,python3 scripts/power_sources.py tests/cases/power_sources.toml tests/cases/power_sources_stale.toml)
	@echo "power sources, a floorplan fragment without sources"
	@$(call expect_status,2,python3 scripts/power_sources.py tests/cases/power_sources_stale.toml tests/cases/power_sources_stale.toml)
	@echo "partition pins, a table with one pin moved by a track"
	@awk -F, 'BEGIN {OFS = ","} $$1 == "op_data[5]" {$$4 += 1; $$5 = sprintf("%.3f", $$5 + 0.048)} {print}' \
		flow/rsp_bank/pins.csv > $(TEST_OWN)/pins_moved.csv
	@$(call expect_status,1,python3 scripts/check_pins.py --table $(TEST_OWN)/pins_moved.csv --macro rsp_bank \
		--def $(BUILD)/rsp_bank/floorplan.def > $(TEST_OWN)/pins_moved.txt)
	@grep -q "FAIL .*pin op_data\[5\] on the bottom edge" $(TEST_OWN)/pins_moved.txt || { echo "check_pins: no moved op_data[5]"; exit 1; }
	@echo "partition pins, the same table against its layout"
	@$(call expect_status,0,python3 scripts/check_pins.py --table flow/rsp_bank/pins.csv --macro rsp_bank \
		--def $(BUILD)/rsp_bank/floorplan.def > $(TEST_OWN)/pins_same.txt)
	@echo "partition pins, no table"
	@$(call expect_status,2,python3 scripts/check_pins.py --table tests/cases/no_such_table.csv --macro rsp_bank \
		--def $(BUILD)/rsp_bank/floorplan.def)
	@echo "pin order, a pin inside the die"
	@$(call expect_status,1,python3 scripts/pin_order.py tests/cases/pin_order_off_edge.def)
	@echo "pin order, no DEF"
	@$(call expect_status,2,python3 scripts/pin_order.py tests/cases/no_such_layout.def)
	@echo "reset bypass proof, scan_mode stuck at 0 in the bypass term"
	@$(call expect_status,1,scripts/reset_bypass_equivalence.sh $(TEST_OWN)/reset_bypass $(RESET_BYPASS_LIBERTY) \
		rtl/rsp_reset_sync.sv -f tests/cases/reset_bypass_stuck.sed)
	@echo "reset bypass proof, no Liberty"
	@$(call expect_status,2,scripts/reset_bypass_equivalence.sh $(TEST_OWN)/reset_bypass_none \
		tests/cases/no_such_liberty.lib rtl/rsp_reset_sync.sv -f tests/cases/reset_bypass_stuck.sed)
	@echo "hand-off inputs, a sign-off run on another layout"
	@$(call expect_status,1,python3 scripts/handoff_inputs.py --revision case --list $(TEST_OWN)/handoff_inputs.txt \
		--verdicts PASS --read tests/cases/handoff_signoff_report.json=tests/cases/pin_order_off_edge.def)
	@echo "gate shares, a gate whose enable has no activity"
	@$(call expect_status,2,python3 scripts/gate_shares.py --level gate_case --netlist tests/cases/gate_shares.v \
		--activity tests/cases/gate_shares_no_enable.tcl -o $(TEST_OWN)/gate_shares.tsv)
	@echo "gate shares, one gate and two flops behind a leaf buffer"
	@python3 scripts/gate_shares.py --level gate_case --netlist tests/cases/gate_shares.v \
		--activity tests/cases/gate_shares_activity.tcl -o $(TEST_OWN)/gate_shares.tsv
	@grep -q "^u_gate.u_cell	2	0	0.2500	0.2500$$" $(TEST_OWN)/gate_shares.tsv || { echo "gate shares: wrong row"; exit 1; }
	@echo "spare table, a spare flop in no chain"
	@$(call expect_status,1,python3 scripts/spare_table.py tests/cases/spare_table_no_chain.def --level spare_case \
		--output $(TEST_OWN)/spares.csv --summary $(TEST_OWN)/spares.txt 2> $(TEST_OWN)/spares.log)
	@grep -q "spare_ff01 reaches no scan output" $(TEST_OWN)/spares.log || { cat $(TEST_OWN)/spares.log; exit 1; }
	@echo "targets, a level with spares of two kinds only"
	@$(call expect_status,1,python3 scripts/targets.py --lef $(TECH_LEF) --spares rsp_bank=tests/cases/spare_table_few_kinds.def \
		> $(TEST_OWN)/targets_spares.txt)
	@grep -q "no and2, ao21" $(TEST_OWN)/targets_spares.txt || { cat $(TEST_OWN)/targets_spares.txt; exit 1; }
	@echo "spare access, a spare gate under M2 wires on every track and one in the clear"
	@python3 scripts/spare_access.py tests/cases/spare_access_crowded.def --tech-lef $(TECH_LEF) \
		$(addprefix --lef ,$(call cell_lefs,LVT)) -o $(TEST_OWN)/spare_access.txt > $(TEST_OWN)/spare_access.log
	@grep -q "^spare_g01_ao22_1 " $(TEST_OWN)/spare_access.txt || { echo "spare_access: the crowded AO22 is not listed"; exit 1; }
	@! grep -q "^spare_g02_nand2_1 " $(TEST_OWN)/spare_access.txt || { echo "spare_access: the NAND2 in the clear is listed"; exit 1; }
	@echo "open nets, a SPEF whose branch to one load is apart from its driver"
	@$(call expect_status,1,python3 scripts/spef_open_nets.py tests/cases/spef_open_net.spef > $(TEST_OWN)/spef_open.txt)
	@grep -q "^FAIL branch_left_apart: " $(TEST_OWN)/spef_open.txt || { cat $(TEST_OWN)/spef_open.txt; exit 1; }
	@grep -q "FAIL joined" $(TEST_OWN)/spef_open.txt && { echo "spef_open_nets: a whole net judged open"; exit 1; } || true
	@echo "open nets, no SPEF"
	@$(call expect_status,2,python3 scripts/spef_open_nets.py tests/cases/no_such_layout.spef > $(TEST_OWN)/spef_open_none.txt)
	@echo "cell kinds, a cell that no rule takes"
	@$(call expect_status,1,python3 scripts/cell_kinds.py tests/cases/cell_kinds_unknown.def > $(TEST_OWN)/cell_kinds.txt)
	@echo "cell kinds, no layout"
	@$(call expect_status,2,python3 scripts/cell_kinds.py tests/cases/no_such_layout.def > $(TEST_OWN)/cell_kinds_none.txt)
	@echo "hold buffers, a net that does not parse"
	@$(call expect_status,2,python3 scripts/hold_buffers.py tests/cases/hold_buffers_unparsed.def $(HOLD_LEFS) \
		> $(TEST_OWN)/hold_buffers_unparsed.txt)
	@echo "hold buffers, a cell that no LEF has"
	@$(call expect_status,2,python3 scripts/hold_buffers.py tests/cases/hold_buffers_unknown_cell.def $(HOLD_LEFS) \
		> $(TEST_OWN)/hold_buffers_unknown.txt)
	@echo "hand-off SDC, one that reads on its own"
	@$(call expect_status,0,python3 scripts/check_handoff_sdc.py tests/cases/handoff_sdc_plain.sdc \
		--netlist tests/cases/flat_top.v --top flat_top --liberty $(call corner_libs,RVT,TT) > $(TEST_OWN)/handoff_sdc_plain.txt)
	@echo "hand-off SDC, one that sources the clock-arrival helper"
	@$(call expect_status,2,python3 scripts/check_handoff_sdc.py tests/cases/handoff_sdc_sources.sdc \
		--netlist tests/cases/flat_top.v --top flat_top)
	@echo "hand-off SDC, a reference register and a port that the netlist does not have"
	@$(call expect_status,1,python3 scripts/check_handoff_sdc.py tests/cases/handoff_sdc_stale_pin.sdc \
		--netlist tests/cases/flat_top.v --top flat_top > $(TEST_OWN)/handoff_sdc_stale.txt)
	@for fault in "get_pins t2/CLK" "get_ports data\[\*\]" "lib_cell BUFx2_ASAP7_75t_R"; do \
		grep -q "$$fault: no such" $(TEST_OWN)/handoff_sdc_stale.txt || { echo "check_handoff_sdc: no '$$fault'"; exit 1; }; \
	done
	@echo "abstract against layout, the abstract of the same block"
	@$(call expect_status,0,python3 scripts/lef_layout_compare.py tests/cases/lef_compare_block.lef tests/cases/lef_compare_block.def)
	@echo "abstract against layout, a pin moved, one renamed, one on another layer and an OBS left out"
	@$(call expect_status,1,python3 scripts/lef_layout_compare.py tests/cases/lef_compare_stale.lef tests/cases/lef_compare_block.def \
		> $(TEST_OWN)/lef_compare.txt)
	@for fault in "pin sel is in the abstract" "pin data_in: abstract" "pin data_out: on M6" "routes on M3"; do \
		grep -q "$$fault" $(TEST_OWN)/lef_compare.txt || { echo "lef_layout_compare: no '$$fault'"; exit 1; }; \
	done
	@echo "abstract against layout, no DEF"
	@$(call expect_status,2,python3 scripts/lef_layout_compare.py tests/cases/lef_compare_block.lef tests/cases/no_such_layout.def)
	@echo "timing model against layout, an input whose model arc is 200 ps short of the layout"
	@rm -rf $(TEST_OWN)/model && mkdir -p $(TEST_OWN)/model
	@cp tests/cases/model_ports.layout.tsv $(TEST_OWN)/model/func.SS.layout.tsv
	@cp tests/cases/model_ports.references.tsv $(TEST_OWN)/model/func.SS.references.tsv
	@$(call expect_status,1,STEP=model MODE=func CORNER=SS OUT=$(TEST_OWN)/model LIBS="" MODEL=tests/cases/model_ports.lib \
		SDC=tests/cases/model_ports.sdc $(call run_model_timing,$(TEST_OWN)/model/session.log))
	@grep -q "^FAIL rxd_valid setup" $(TEST_OWN)/model/func.SS.compare.rpt || { echo "model_port_timing: no failed rxd_valid"; exit 1; }
	@echo "timing model against layout, no layout slacks"
	@rm $(TEST_OWN)/model/func.SS.layout.tsv
	@$(call expect_status,2,STEP=model MODE=func CORNER=SS OUT=$(TEST_OWN)/model LIBS="" MODEL=tests/cases/model_ports.lib \
		SDC=tests/cases/model_ports.sdc $(call run_model_timing,$(TEST_OWN)/model/session.log))
	@echo "gate checks, the test enable of lane 2's SRAM read gate held at 1"
	@rm -rf $(TEST_OWN)/gate_read && mkdir -p $(TEST_OWN)/gate_read && cp -r rtl $(TEST_OWN)/gate_read
	@patch -s -p1 -d $(TEST_OWN)/gate_read < tests/cases/gate_lane2_read_test_held.patch
	@printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS_IN_RTL) $(addprefix $(TEST_OWN)/gate_read/,$(RTL_rsp_top)) $(BENCH_FILES) \
		$(GATE_CHECK_FILES) > $(TEST_OWN)/gate_read/files.f
	@$(call expect_status,1,$(call run_four_state,$(TEST_OWN)/gate_read/files.f,rsp_tb,$(TEST_OWN)/gate_read/run.log,1,$(call sim_define,RSP_TB_PROBES) +test=latency))
	@grep -q "u_lane2.u_ram.u_read_gate (.*): test enable high with scan_en low" $(TEST_OWN)/gate_read/run.log || \
		{ echo "gate checks: no failed read gate in lane 2"; exit 1; }
	@echo "gate checks, a pop alone clocking the newest entry of bank 2's queue"
	@rm -rf $(TEST_OWN)/gate_queue && mkdir -p $(TEST_OWN)/gate_queue && cp -r rtl $(TEST_OWN)/gate_queue
	@patch -s -p1 -d $(TEST_OWN)/gate_queue < tests/cases/gate_bank2_queue_push_held.patch
	@printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS_IN_RTL) $(addprefix $(TEST_OWN)/gate_queue/,$(RTL_rsp_top)) $(BENCH_FILES) \
		$(GATE_CHECK_FILES) > $(TEST_OWN)/gate_queue/files.f
	@$(call expect_status,1,$(call run_four_state,$(TEST_OWN)/gate_queue/files.f,rsp_tb,$(TEST_OWN)/gate_queue/run.log,1,$(call sim_define,RSP_TB_PROBES) +test=ready_toggle))
	@grep -q "u_bank2.u_queue.g_entry\[[0-9]*\].u_gate (.*): gate opens without its condition" $(TEST_OWN)/gate_queue/run.log || \
		{ echo "gate checks: no failed queue entry in bank 2"; exit 1; }
	@echo "timing correlation, a sign-off slack that does not parse"
	@$(call expect_status,2,python3 scripts/timing_correlation.py ends --signoff tests/cases/correlation_signoff \
		--modes func --corners SS --out $(TEST_OWN)/correlation > $(TEST_OWN)/correlation_unparsed.txt)
	@grep -q "sta.tsv:3: line not understood" $(TEST_OWN)/correlation_unparsed.txt || { echo "timing_correlation: no unparsed line"; exit 1; }
	@echo "timing correlation, no sign-off report of the shift mode"
	@$(call expect_status,2,python3 scripts/timing_correlation.py ends --signoff tests/cases/correlation_signoff \
		--modes shift --corners SS --out $(TEST_OWN)/correlation)
	@echo "timing correlation, no sign-off parasitics for the flow's session"
	@$(call expect_status,2,$(call level_env,rsp_bank) STEP=time DATABASE=$(BUILD)/rsp_bank/floorplan.odb MODE=func CORNER=SS \
		WIRES=tests/cases/correlation_signoff/parasitics/SS.spef REFERENCE_WIRES=1 CRPR=1 SRAM_DERATE=sdc \
		ENDS=tests/cases/correlation_signoff/timing/func/SS/sta.tsv OUT=$(TEST_OWN)/correlation/func.SS.tsv \
		$(call run_timing_session,scripts/timing_correlation.tcl,$(TEST_OWN)/correlation_session.log))
	@echo "ECO wiring, a net that the ECO did not change moved by a track"
	@$(call expect_status,1,python3 scripts/eco_wiring.py tests/cases/eco_wiring_base.def tests/cases/eco_wiring_moved.def \
		tests/cases/eco_wiring_nets.txt --tech-lef $(TECH_LEF) > $(TEST_OWN)/eco_wiring.txt)
	@grep -q "^FAIL net a_y moved$$" $(TEST_OWN)/eco_wiring.txt || { echo "eco_wiring: no moved a_y"; exit 1; }
	@grep -q "^masks changed: M1 V1 M2 V2 M3$$" $(TEST_OWN)/eco_wiring.txt || { echo "eco_wiring: wrong masks"; exit 1; }
	@echo "ECO wiring, no ECO layout"
	@$(call expect_status,2,python3 scripts/eco_wiring.py tests/cases/eco_wiring_base.def tests/cases/no_such_layout.def \
		tests/cases/eco_wiring_nets.txt --tech-lef $(TECH_LEF) > $(TEST_OWN)/eco_wiring_none.txt)
	@echo "test-own-checks: every check failed on its bad input, as it must"
