# Scallop-RSP implementation flow

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD ?= build
THREADS := 4
PARTITIONS := rsp_bank rsp_cseq
VIEW_CORNERS := SS TT FF
LEVELS := $(PARTITIONS) rsp_top

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(2)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz SEQ_$(vt)_$(2)_nldm_220123.lib))
ss_libs = $(call corner_libs,$(1),SS)
cell_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Cells kept out of synthesis. The sub-0.5x sizes crowd pin access, scan
# flops and clock gates come in later or by hand, and DFFHQx4, the falling
# edge flops and the latches have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# In layout the flops are scan flops, which repair may size but never turn
# back into plain ones.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFH* DFFL* DHL* DLL*

# levels
RTL_rsp_bank := $(addprefix rtl/,rsp_pkg.sv rsp_clock_gate.sv rsp_rf64x64.sv rsp_bank_queue.sv rsp_bank_issue.sv \
	rsp_bank_ctx.sv rsp_bank_lane.sv rsp_bank_check.sv rsp_bank_fifo.sv rsp_bank.sv)
RTL_rsp_cseq := $(addprefix rtl/,rsp_pkg.sv rsp_clock_gate.sv rsp_skid.sv rsp_ram256x64.sv rsp_cseq_lane.sv \
	rsp_cseq_flags.sv rsp_cseq_release.sv rsp_cseq_outbuf.sv rsp_cseq.sv)
RTL_rsp_top := rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

VT_rsp_bank := LVT RVT
VT_rsp_cseq := LVT RVT
VT_rsp_top := LVT RVT

MACROS_rsp_bank := fakeregfile_64x64
MACROS_rsp_cseq := fakeram_256x64
MACROS_rsp_top :=
BOXES_rsp_top := rsp_bank rsp_cseq

CLOCKS_rsp_bank := core_clk
CLOCKS_rsp_cseq := core_clk
CLOCKS_rsp_top := core_clk fab_clk

SLVT_SHARE_MAX := 0.28
EQUIV_BUDGET := 900

macro_libs = $(foreach m,$(MACROS_$*),$(LIB_DIR)/$(m).lib)

# Settings of one level, given to the tools in the environment
level_env = LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) SYNTH_DIR=$(BUILD)/$(1)/synth \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	RTL_FILES="$(RTL_$(1))" BLACK_BOXES="$(BOXES_$(1))" DONT_USE="$(DONT_USE)" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
	CELL_LIBS="$(call ss_libs,$(VT_$(1)))" \
	FAST_CELL_LIBS="$(call corner_libs,$(VT_$(1)),FF)" TYPICAL_CELL_LIBS="$(call corner_libs,$(VT_$(1)),TT)" \
	MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call cell_lefs,$(VT_$(1)))" \
	MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)" \
	SDC=constraints/$(1).func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Stage keys. A key holds the hash of its stage's inputs and settings, and is
# rewritten only when that hash changes, so make redoes a stage when the
# content of an input changes, whatever the file dates say.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
stage_inputs = $(FLOW_LIB) flow/stages/$(1).tcl flow/$(2)/setup.tcl $(wildcard flow/$(2)/$(1).tcl) \
	$(if $(filter floorplan,$(1)),$(wildcard flow/$(2)/pins.csv)) \
	constraints/$(2).func.sdc

.PHONY: pin-tables all synth floorplan place clock route final partition-views ci-flow equiv check-floorplan vt-share images spare-images \
	test-checks signoff-early tool-versions clean FORCE
FORCE:

all: place

clock: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/clock.odb)
route: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/detail_route.odb)
final: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/final.gds)
partition-views: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/views/$(l).lef $(BUILD)/$(l)/views/scan_chains.txt \
	$(foreach c,$(VIEW_CORNERS),$(BUILD)/$(l)/views/$(l)_$(c).lib))

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
floorplan: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/floorplan.odb)
place: $(foreach l,$(PARTITIONS),$(BUILD)/$(l)/detail_place.odb)

# synthesis
$(BUILD)/%/synth.key: $$(RTL_$$*) constraints/$$*.func.sdc tools/synth.tcl flow/$$*/spare_flops.txt scripts/spare_flops.py FORCE
	$(call write_key,$(VT_$*) $(MACROS_$*) $(BOXES_$*) $(DONT_USE))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	@echo "synthesis of $*"
	@rm -rf $(BUILD)/$*/synth && mkdir -p $(BUILD)/$*/synth
	@$(call level_env,$*) $(call run_synthesis,$(BUILD)/$*/synth)
	@$(call synthesis_summary,$(BUILD)/$*/synth)
	@python3 scripts/vt_share.py --max $(SLVT_SHARE_MAX) $(BUILD)/$*/synth/$*.v > $(BUILD)/$*/synth/vt_share.txt \
		|| { cat $(BUILD)/$*/synth/vt_share.txt; exit 1; }
	@tail -1 $(BUILD)/$*/synth/vt_share.txt
	@python3 scripts/spare_flops.py $(BUILD)/$*/synth/$*.v flow/$*/spare_flops.txt --output $@

# layout stages
layout_stage = @mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports; echo "$(1) of $*"; \
	$(call level_env,$*) $(call run_stage,flow/stages/$(1).tcl,$(BUILD)/$*/logs/$(1).log)
layout_key = $(call write_key,$(THREADS) $(VT_$*) $(LAYOUT_DONT_USE))

$(BUILD)/%/floorplan.key: $(BUILD)/%/synth.v $$(call stage_inputs,floorplan,$$*) FORCE
	$(layout_key)
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.key
	$(call layout_stage,floorplan)

$(BUILD)/%/global_place.key: $(BUILD)/%/floorplan.odb $$(call stage_inputs,global_place,$$*) FORCE
	$(layout_key)
$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.key
	$(call layout_stage,global_place)

$(BUILD)/%/detail_place.key: $(BUILD)/%/global_place.odb $$(call stage_inputs,detail_place,$$*) FORCE
	$(layout_key)
$(BUILD)/%/detail_place.odb: $(BUILD)/%/detail_place.key
	$(call layout_stage,detail_place)

# Partition stages behind placement. They time the slow and fast corners in
# one session and take the layout tool's hooks.
PARTITION_DIRS := $(addprefix $(BUILD)/,$(PARTITIONS))
behind_place = $(call stage_inputs,$(1),$(2)) flow/stages/corners.tcl $(LAYOUT_HOOKS)

$(PARTITION_DIRS:%=%/clock.key): $(BUILD)/%/clock.key: $(BUILD)/%/detail_place.odb \
		$$(call behind_place,clock,$$*) FORCE
	$(layout_key)
$(PARTITION_DIRS:%=%/clock.odb): $(BUILD)/%/clock.odb: $(BUILD)/%/clock.key
	$(call layout_stage,clock)

# The stages behind the tree take their margins from the clock settings.
$(PARTITION_DIRS:%=%/global_route.key): $(BUILD)/%/global_route.key: $(BUILD)/%/clock.odb \
		$$(call behind_place,global_route,$$*) flow/$$*/clock.tcl FORCE
	$(layout_key)
$(PARTITION_DIRS:%=%/global_route.odb): $(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.key
	$(call layout_stage,global_route)

$(PARTITION_DIRS:%=%/detail_route.key): $(BUILD)/%/detail_route.key: $(BUILD)/%/global_route.odb \
		$$(call behind_place,detail_route,$$*) flow/$$*/clock.tcl FORCE
	$(layout_key)
$(PARTITION_DIRS:%=%/detail_route.odb): $(BUILD)/%/detail_route.odb: $(BUILD)/%/detail_route.key
	$(call layout_stage,detail_route)

$(PARTITION_DIRS:%=%/finish.key): $(BUILD)/%/finish.key: $(BUILD)/%/detail_route.odb \
		$$(call behind_place,finish,$$*) FORCE
	$(layout_key)
$(PARTITION_DIRS:%=%/final.odb): $(BUILD)/%/final.odb: $(BUILD)/%/finish.key
	$(call layout_stage,finish)
$(foreach f,final.def final.v final.spef,$(PARTITION_DIRS:%=%/$(f))): $$(@D)/final.odb

# Views of the finished partitions for the top: the LEF abstract and a
# Liberty model for each corner, every one in a session of its own. With
# several corners loaded, each model took the slow corner's clock to output.
# The models come from the functional SDC without its port drivers, which
# the model would count into every arc, and with the scan enable free, so
# that they carry the shift arcs too.
$(PARTITION_DIRS:%=%/views/timing_model.sdc): $(BUILD)/%/views/timing_model.sdc: constraints/$$*.func.sdc
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

# The top's hold repair reads a budget view of each partition in place of
# its own view as the early library of each corner. Its input hold checks
# and early clock to output are the partition's hold budgets, counted from
# the mean clock insertion at its registers, so that the top meets the
# budgets that the partition was closed against.
# $(call partition_views,LEVEL,FOLDER): views of the layout in FOLDER
define partition_views
$(2)/views/$(1).lef: $(2)/final.odb flow/stages/abstract.tcl
	@mkdir -p $$(@D); echo "abstract of $(2)"
	@$$(call level_env,$(1)) RESULTS_DIR=$(2) $$(call run_stage,flow/stages/abstract.tcl,$(2)/logs/abstract.log)

$(2)/views/scan_chains.txt: $(2)/final.odb scripts/scan_shift.py
	@mkdir -p $$(@D)/scan; echo "scan chains of $(2)"
	@python3 scripts/scan_shift.py trace --level $(1) --netlist $(2)/final.v --out $$(@D)/scan > $$(@D)/scan/trace.log \
		|| { cat $$(@D)/scan/trace.log; exit 1; }
	@cp $$(@D)/scan/chains.txt $$@

$(2)/views/$(1)_%.lib: $(2)/final.odb $(BUILD)/$(1)/views/timing_model.sdc flow/stages/timing_model.tcl
	@mkdir -p $$(@D); echo "timing model of $(2) at $$*"
	@$$(call level_env,$(1)) RESULTS_DIR=$(2) CORNER=$$* CELL_LIBS="$$(call corner_libs,$(VT_$(1)),$$*)" \
		SDC=$(BUILD)/$(1)/views/timing_model.sdc \
		$$(call run_stage,flow/stages/timing_model.tcl,$(2)/logs/timing_model_$$*.log)

$(2)/views/budget/$(1)_%.insertion: $(2)/final.odb $(BUILD)/$(1)/views/timing_model.sdc flow/stages/clock_insertion.tcl
	@mkdir -p $$(@D); echo "clock insertion of $(2) at $$*"
	@$$(call level_env,$(1)) RESULTS_DIR=$(2) CORNER=$$* CELL_LIBS="$$(call corner_libs,$(VT_$(1)),$$*)" \
		SDC=$(BUILD)/$(1)/views/timing_model.sdc INSERTION=$$@.part \
		$$(call run_stage,flow/stages/clock_insertion.tcl,$(2)/logs/clock_insertion_$$*.log)
	@mv -f $$@.part $$@

$(2)/views/budget/$(1)_%.lib: $(2)/views/$(1)_%.lib $(2)/views/budget/$(1)_%.insertion constraints/$(1).func.sdc \
		constraints/rsp_top.func.sdc scripts/budget_view.py
	@echo "budget view of $(2) at $$*"
	@python3 scripts/budget_view.py --view $(2)/views/$(1)_$$*.lib --insertion $(2)/views/budget/$(1)_$$*.insertion \
		--sdc constraints/$(1).func.sdc --top-sdc constraints/rsp_top.func.sdc -o $$@
endef
$(foreach l,$(PARTITIONS),$(eval $(call partition_views,$(l),$(BUILD)/$(l))))

# The kit ships no layout for its fake SRAMs, so they stay empty cells in
# the GDS, which the sign-off decks take as black boxes.
kit_gds = $(foreach vt,$(VT_$(1)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KIT_GDS = $(call kit_gds,$*)
GDS_ALLOW_EMPTY := fake(ram|regfile)_.*

# $(call write_gds,DEF,GDS,LEFS,SOURCE_GDS,LOG)
write_gds = klayout -zz -r flow/stages/gds.py -rd def=$(1) -rd out=$(2).tmp \
	-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	-rd lefs="$(3)" -rd gds="$(4)" > $(5) 2>&1 || { tail -5 $(5); exit 1; }; \
	tail -1 $(5); mv -f $(2).tmp $(2)

partition_gds_lefs = $(TECH_LEF) $(call cell_lefs,$(VT_$(1))) $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)

$(PARTITION_DIRS:%=%/final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/stages/gds.py
	@echo "GDS of $*"
	@$(call write_gds,$(BUILD)/$*/final.def,$@,$(call partition_gds_lefs,$*),$(KIT_GDS),$(BUILD)/$*/logs/gds.log)

# Continuous integration: the bank through global placement, whose stages
# stop on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an open supply pin, then equivalence of that netlist with
# the RTL and its threshold shares. The floorplan and scan targets are held
# after detailed placement, since what stands in a keep-out shows only once
# cells are legal.
ci-flow: equiv-rsp_bank check-floorplan-rsp_bank
	@python3 scripts/vt_share.py --max $(SLVT_SHARE_MAX) $(BUILD)/rsp_bank/global_place.v | tail -1

equiv: $(foreach l,$(PARTITIONS),equiv-$(l))

equiv-%: $(BUILD)/%/global_place.odb
	@echo "equivalence of $* after global placement"
	@rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/in
	@$(call write_reference,$*,$(call ss_libs,$(VT_$*)) $(macro_libs),scan_out,$(BUILD)/$*/equiv/in,$(RTL_$*))
	@cp -r $(BUILD)/$*/synth/stages $(BUILD)/$*/equiv/in/stages
	@python3 tools/drop_ports.py $(BUILD)/$*/global_place.v $(BUILD)/$*/equiv/in/net.v scan_out
	@$(call write_equiv_job,$(BUILD)/$*/equiv,$*,$(call ss_libs,$(VT_$*)) $(macro_libs),$(CLOCKS_$*),scan_en)
	@$(call run_equivalence,$(BUILD)/$*/equiv)

# floorplan and scan targets held against the placed design
check-floorplan: $(foreach l,$(PARTITIONS),check-floorplan-$(l))

check-floorplan-%: $(BUILD)/%/detail_place.odb
	@$(call level_env,$*) DEF=$(BUILD)/$*/detail_place.def \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(BUILD)/$*/reports/check_floorplan.txt; exit $$status

vt-share: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
	@for net in $^; do python3 scripts/vt_share.py --max $(SLVT_SHARE_MAX) $$net || exit 1; done

# The project's own checks must fail on the bad inputs in tests/cases: exit
# 1 for a failed check, 2 for an input that cannot be read.
expect_exit = ( $(2) ); status=$$?; [ $$status -eq $(1) ] || { echo "exit $$status, expected $(1)"; exit 1; }

test-checks: $(BUILD)/rsp_bank/synth.v
	@mkdir -p $(BUILD)/tests/rsp_bank && cp $(BUILD)/rsp_bank/synth.v $(BUILD)/tests/rsp_bank/
	@$(call expect_exit,1,$(call level_env,rsp_bank) RESULTS_DIR=$(BUILD)/tests/rsp_bank \
		SDC=tests/cases/sdc_unmatched.sdc $(call run_stage,flow/stages/floorplan.tcl,$(BUILD)/tests/floorplan.log))
	@$(call expect_exit,1,python3 scripts/vt_share.py --max $(SLVT_SHARE_MAX) tests/cases/vt_share_over.v)
	@$(call expect_exit,2,python3 scripts/vt_share.py --max $(SLVT_SHARE_MAX) tests/cases/vt_share_unread.v)
	@$(call expect_exit,1,$(call level_env,rsp_bank) DEF=tests/cases/floorplan_bad.def \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@echo "test-checks: every check failed on its bad input, as it must"

# a script of one's own in a level's layout environment, for reports:
# make tcl-rsp_bank SCRIPT=FILE
# Pin tables of the partitions, committed beside their settings: make
# pin-tables after a change to the ports or the pin groups
pin-tables: $(foreach l,$(PARTITIONS),pin-table-$(l))

pin-table-%: $(BUILD)/%/synth.v
	@mkdir -p $(BUILD)/$*/logs
	@$(call level_env,$*) PIN_TABLE=flow/$*/pins.csv \
		$(call run_stage,flow/stages/pin_table.tcl,$(BUILD)/$*/logs/pin_table.log)
	@tail -1 $(BUILD)/$*/logs/pin_table.log

tcl-%:
	@$(call level_env,$*) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(SCRIPT)

# clock arrivals by sink class and corner at a partition stage (STAGE, by
# default clock): make clock-arrivals-rsp_bank STAGE=final
STAGE ?= clock
clock-arrivals-%: $(BUILD)/%/$(STAGE).odb
	@for corner in slow fast; do \
		$(call level_env,$*) STAGE=$(STAGE) CORNER=$$corner REPORT=$(BUILD)/$*/reports/$(STAGE).arrivals.$$corner.txt \
			$(call run_stage,flow/stages/clock_arrivals.tcl,$(BUILD)/$*/logs/$(STAGE).arrivals.$$corner.log) || exit 1; \
		cat $(BUILD)/$*/reports/$(STAGE).arrivals.$$corner.txt; \
	done

# pictures of the placed and routed partitions
images: $(foreach l,$(PARTITIONS),runs/$(l)_place.png runs/$(l)_route.png)

runs/%_place.png: $(BUILD)/%/detail_place.odb flow/stages/image.tcl
	@echo "picture of $*"
	@$(call level_env,$*) DEF=$(BUILD)/$*/detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/stages/image.tcl > $(BUILD)/$*/logs/image.log 2>&1

# pictures of each level's spare cells
spare-images: $(foreach l,$(LEVELS),runs/$(l)_spares.png)

$(LEVELS:%=runs/%_spares.png): runs/%_spares.png: $(BUILD)/%/final.odb flow/stages/spare_image.tcl
	@echo "picture of the spare cells of $*"
	@$(call level_env,$*) $(if $(filter rsp_top,$*),$(TOP_VIEWS)) DEF=$(BUILD)/$*/final.def IMAGE=$(BUILD)/$*/spares.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/stages/spare_image.tcl > $(BUILD)/$*/logs/spare_image.log 2>&1
	@convert $(BUILD)/$*/spares.png -resize 800x -colors 64 $@

# The routed picture is cut to 64 colours, which keeps it near 90 kB.
$(PARTITIONS:%=runs/%_route.png): runs/%_route.png: $(BUILD)/%/detail_route.odb flow/stages/route_image.tcl
	@echo "picture of the routed $*"
	@$(call level_env,$*) DEF=$(BUILD)/$*/detail_route.def IMAGE=$(BUILD)/$*/route.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/stages/route_image.tcl > $(BUILD)/$*/logs/route_image.log 2>&1
	@convert $(BUILD)/$*/route.png -colors 64 $@

# constraints and taps of the placed partitions, judged by sign-off
signoff-early: $(foreach l,$(PARTITIONS),signoff-early-$(l))

signoff-early-%: $(BUILD)/%/detail_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/detail_place.def

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)) $(BUILD)/tests

# Murphi models of the message protocol and the bank pipeline, outside CI
.PHONY: model
model:
	$(MAKE) -C model

include top.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/correlation.mk
include eco.mk
include handoff.mk
include ci.mk
