# Hand-off to chip integration, one folder for each revision

HANDOFF = $(BUILD)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_MODES := func shift
HANDOFF_TIMING_CORNERS := SS FF

# Sign-off verdicts that a hand-off takes. A trial on a partial sign-off
# run may add PARTIAL on the command line.
HANDOFF_VERDICTS ?= PASS

# The top's timing model turns the core reset's bound, a maximum delay that
# ignores clock latency, into a setup arc without the clock's insertion, so
# it reads that port about 250 ps better than the layout. The bound lies
# inside the block, where sign-off checks it, so the model check notes the
# port and does not fail it.
MODEL_KNOWN := core_rst_n

# base revision
base_LAYOUT_rsp_bank = $(BUILD)/rsp_bank
base_LAYOUT_rsp_cseq = $(BUILD)/rsp_cseq
base_LAYOUT_rsp_top = $(BUILD)/rsp_top
base_TOP_GDS = $(BUILD)/rsp_top/final.gds
base_SIGNOFF_rsp_bank = $(BUILD)/signoff/rsp_bank
base_SIGNOFF_rsp_cseq = $(BUILD)/signoff/rsp_cseq
base_SIGNOFF_rsp_top = $(BUILD)/signoff/rsp_top

# Second revision. Only the bank changes. The top keeps its database and
# gets its GDS merged again with the changed bank, and the sequencer is the
# base one.
eco_LAYOUT_rsp_bank = $(BUILD)/eco/rsp_bank
eco_LAYOUT_rsp_cseq = $(BUILD)/rsp_cseq
eco_LAYOUT_rsp_top = $(BUILD)/rsp_top
eco_TOP_GDS = $(BUILD)/eco/rsp_top/final.gds
eco_SIGNOFF_rsp_bank = $(BUILD)/signoff/rsp_bank_eco
eco_SIGNOFF_rsp_cseq = $(BUILD)/signoff/rsp_cseq
eco_SIGNOFF_rsp_top = $(BUILD)/signoff/rsp_top_eco

# $(call handoff_partition_libs,REVISION,CORNER) and the like. The
# abstracts are the base ones in both revisions: the ECO keeps the bank's
# outline, pins and blockages, its own abstract lists the same statements
# in another order, and the second revision's top is signed off with the
# base abstract.
handoff_partition_lefs = $(foreach p,$(PARTITIONS),$(base_LAYOUT_$(p))/views/$(p).lef)
handoff_partition_libs = $(foreach p,$(PARTITIONS),$($(1)_LAYOUT_$(p))/views/$(p)_$(2).lib)
handoff_gds = $(if $(filter rsp_top,$(2)),$($(1)_TOP_GDS),$($(1)_LAYOUT_$(2))/final.gds)
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))
handoff_level = $(word 1,$(subst ., ,$(1)))
handoff_level_mode = $(word 2,$(subst ., ,$(1)))
handoff_level_corner = $(word 3,$(subst ., ,$(1)))
mode_title_func = functional mode
mode_title_shift = scan shift mode

# Files handed over as they are, as pairs of DESTINATION=SOURCE
handoff_copies = $(foreach l,$(LEVELS),gds/$(l).gds=$(call handoff_gds,$(1),$(l)) \
		netlist/$(l).v=$($(1)_LAYOUT_$(l))/final.v \
		$(foreach c,$(VIEW_CORNERS),spef/$(l)_$(c).spef=$($(1)_SIGNOFF_$(l))/parasitics/$(c).spef)) \
	$(foreach p,$(PARTITIONS),lef/$(p).lef=$(base_LAYOUT_$(p))/views/$(p).lef \
		$(foreach c,$(VIEW_CORNERS),lib/$(p)_$(c).lib=$($(1)_LAYOUT_$(p))/views/$(p)_$(c).lib))
copy_source = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
copy_sources = $(foreach pair,$(1),$(lastword $(subst =, ,$(pair))))
copy_destinations = $(foreach pair,$(1),$(firstword $(subst =, ,$(pair))))

# The top's timing model comes from the functional SDC without its port
# drivers and with the scan enable free, as the partitions' views do.
$(HANDOFF)/rsp_top.timing_model.sdc: constraints/rsp_top.func.sdc
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

define handoff_revision
$(1)_COPIES := $(call handoff_copies,$(1))
$(1)_COPIED := $$(addprefix $(HANDOFF)/$(1)/,$$(call copy_destinations,$$($(1)_COPIES)))
$(1)_VIEWS := $(HANDOFF)/$(1)/lef/rsp_top.lef $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(1)/lib/rsp_top_$(c).lib)
$(1)_SDCS := $(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(1)/sdc/$(l).$(m).$(c).sdc)))
$(1)_REPORTS := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/$(1)/timing/$(m).$(c).ports.rpt))

# Every input must be there, each level's sign-off must have read the
# level's final DEF as it is now, and the top's the partitions' views. The
# list is rewritten only when an input changes.
$(HANDOFF)/$(1)/inputs.txt: FORCE
	@mkdir -p $$(@D)
	@python3 scripts/handoff_inputs.py --revision $(1) --list $$@ --verdicts "$(HANDOFF_VERDICTS)" \
		$(foreach l,$(LEVELS),--read $($(1)_SIGNOFF_$(l))/report.json=$($(1)_LAYOUT_$(l))/final.def) \
		$(foreach v,$(call handoff_partition_lefs,$(1)) $(foreach c,$(VIEW_CORNERS),$(call handoff_partition_libs,$(1),$(c))),\
			--read $($(1)_SIGNOFF_rsp_top)/report.json=$(v)) \
		$$(call copy_sources,$$($(1)_COPIES)) $($(1)_LAYOUT_rsp_top)/final.odb

$$($(1)_COPIED): $(HANDOFF)/$(1)/%: $(HANDOFF)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	@cp $$(call copy_source,$$*,$$($(1)_COPIES)) $$@

# Each level's constraints for one mode and corner, with the port budgets'
# reference registers resolved to those of sign-off's timing run, so that
# the file reads in any SDC timer on its own. Every file is then checked
# against the handed-over netlist and the cell libraries.
$(HANDOFF)/$(1)/sdc/%.sdc: $(HANDOFF)/$(1)/inputs.txt scripts/handoff_sdc.py scripts/check_handoff_sdc.py \
		| $$($(1)_COPIED)
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py constraints/$$(call handoff_level,$$*).$$(call handoff_level_mode,$$*).sdc \
		--effective $$($(1)_SIGNOFF_$$(call handoff_level,$$*))/timing/$$(call handoff_level_mode,$$*)/$$(call handoff_level_corner,$$*)/effective.sdc \
		--title "$$(call handoff_level,$$*), $$(mode_title_$$(call handoff_level_mode,$$*)), $$(call handoff_level_corner,$$*) corner (ps, fF)" \
		--output $$@.part
	@python3 scripts/check_handoff_sdc.py $$@.part --netlist $(HANDOFF)/$(1)/netlist/$$(call handoff_level,$$*).v \
		--top $$(call handoff_level,$$*) --liberty $$(call corner_libs,$$(VT_$$(call handoff_level,$$*)),$$(call handoff_level_corner,$$*)) \
		$$(foreach p,$(PARTITIONS),$(HANDOFF)/$(1)/lib/$$(p)_$$(call handoff_level_corner,$$*).lib)
	@mv $$@.part $$@

# The view scripts read final.odb and final.spef from their results
# folder, so each session gets a folder of links to the top's database and
# to sign-off's parasitics of its corner.
$(HANDOFF)/$(1)/lef/rsp_top.lef: $(HANDOFF)/$(1)/inputs.txt flow/stages/abstract.tcl
	@echo "abstract of rsp_top, $(1)"
	@rm -rf $(HANDOFF)/work/$(1)/abstract && mkdir -p $(HANDOFF)/work/$(1)/abstract/views $$(@D)
	@ln -s $(abspath $($(1)_LAYOUT_rsp_top)/final.odb) $(HANDOFF)/work/$(1)/abstract/final.odb
	@$(call level_env,rsp_top) RESULTS_DIR=$(HANDOFF)/work/$(1)/abstract MACRO_LEFS="$(call handoff_partition_lefs,$(1))" \
		MACRO_LIBS="$(call handoff_partition_libs,$(1),SS)" \
		$(call run_stage,flow/stages/abstract.tcl,$(HANDOFF)/work/$(1)/abstract.log)
	@cp $(HANDOFF)/work/$(1)/abstract/views/rsp_top.lef $$@

$(HANDOFF)/$(1)/lib/rsp_top_%.lib: $(HANDOFF)/$(1)/inputs.txt $(HANDOFF)/rsp_top.timing_model.sdc \
		flow/stages/timing_model.tcl
	@echo "timing model of rsp_top at $$*, $(1)"
	@rm -rf $(HANDOFF)/work/$(1)/model_$$* && mkdir -p $(HANDOFF)/work/$(1)/model_$$*/views $$(@D)
	@ln -s $(abspath $($(1)_LAYOUT_rsp_top)/final.odb) $(HANDOFF)/work/$(1)/model_$$*/final.odb
	@ln -s $(abspath $($(1)_SIGNOFF_rsp_top))/parasitics/$$*.spef $(HANDOFF)/work/$(1)/model_$$*/final.spef
	@$(call level_env,rsp_top) RESULTS_DIR=$(HANDOFF)/work/$(1)/model_$$* CORNER=$$* \
		CELL_LIBS="$$(call corner_libs,$(VT_rsp_top),$$*)" MACRO_LEFS="$(call handoff_partition_lefs,$(1))" \
		MACRO_LIBS="$$(call handoff_partition_libs,$(1),$$*)" SDC=$(HANDOFF)/rsp_top.timing_model.sdc \
		$(call run_stage,flow/stages/timing_model.tcl,$(HANDOFF)/work/$(1)/timing_model_$$*.log)
	@cp $(HANDOFF)/work/$(1)/model_$$*/views/rsp_top_$$*.lib $$@

# Worst paths and port budgets of the top in one mode at one corner, on
# its layout with the partitions' views and sign-off's parasitics
$(HANDOFF)/$(1)/timing/%.ports.rpt: $(HANDOFF)/$(1)/inputs.txt scripts/handoff_timing.tcl \
		$(HANDOFF)/$(1)/sdc/rsp_top.%.sdc
	@echo "timing of rsp_top, $$(call handoff_mode,$$*) at $$(call handoff_corner,$$*), $(1)"
	@mkdir -p $(HANDOFF)/work/$(1) $$(@D)
	@OUT=$$(@D) MODE=$$(call handoff_mode,$$*) CORNER=$$(call handoff_corner,$$*) \
		DATABASE=$($(1)_LAYOUT_rsp_top)/final.odb SDC=$(HANDOFF)/$(1)/sdc/rsp_top.$$*.sdc \
		LIBS="$$(call corner_libs,$(VT_rsp_top),$$(call handoff_corner,$$*)) \
			$$(call handoff_partition_libs,$(1),$$(call handoff_corner,$$*))" \
		SPEF=$($(1)_SIGNOFF_rsp_top)/parasitics/$$(call handoff_corner,$$*).spef \
		$(call run_timing_session,scripts/handoff_timing.tcl,$(HANDOFF)/work/$(1)/timing_$$*.log) \
		|| { tail -5 $(HANDOFF)/work/$(1)/timing_$$*.log; exit 1; }

# The abstract against the layout it was written from
$(HANDOFF)/work/$(1)/lef_layout.txt: $(HANDOFF)/$(1)/lef/rsp_top.lef scripts/lef_layout_compare.py
	@mkdir -p $$(@D)
	@python3 scripts/lef_layout_compare.py $(HANDOFF)/$(1)/lef/rsp_top.lef $($(1)_LAYOUT_rsp_top)/final.def > $$@.part \
		|| { cat $$@.part; exit 1; }
	@mv $$@.part $$@ && tail -n 1 $$@

# Port slacks of the top's timing model against its layout with sign-off's
# constraints, in the mode that the model is written for
$(HANDOFF)/work/$(1)/model/%.compare.rpt: $(foreach c,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/$(1)/lib/rsp_top_$(c).lib) \
		scripts/model_port_timing.tcl
	@echo "timing model against layout, rsp_top, $$(call handoff_mode,$$*) at $$(call handoff_corner,$$*), $(1)"
	@mkdir -p $$(@D)
	@STEP=layout OUT=$$(@D) MODE=$$(call handoff_mode,$$*) CORNER=$$(call handoff_corner,$$*) \
		SDC=$($(1)_SIGNOFF_rsp_top)/timing/$$(call handoff_mode,$$*)/$$(call handoff_corner,$$*)/effective.sdc \
		LIBS="$$(call corner_libs,$(VT_rsp_top),$$(call handoff_corner,$$*)) \
			$$(call handoff_partition_libs,$(1),$$(call handoff_corner,$$*))" \
		NETLIST=$($(1)_LAYOUT_rsp_top)/final.v SPEF=$($(1)_SIGNOFF_rsp_top)/parasitics/$$(call handoff_corner,$$*).spef \
		$$(call run_model_timing,$$(@D)/$$*.layout.log) || { tail -3 $$(@D)/$$*.layout.log; exit 1; }
	@STEP=model OUT=$$(@D) MODE=$$(call handoff_mode,$$*) CORNER=$$(call handoff_corner,$$*) KNOWN="$(MODEL_KNOWN)" \
		SDC=$($(1)_SIGNOFF_rsp_top)/timing/$$(call handoff_mode,$$*)/$$(call handoff_corner,$$*)/effective.sdc \
		LIBS="$$(call corner_libs,$(VT_rsp_top),$$(call handoff_corner,$$*))" \
		MODEL=$(HANDOFF)/$(1)/lib/rsp_top_$$(call handoff_corner,$$*).lib \
		$$(call run_model_timing,$$(@D)/$$*.model.log); status=$$$$?; tail -n 1 $$(@D)/$$*.model.log; exit $$$$status

$(1)_MODEL_CHECKS := $(foreach c,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/work/$(1)/model/func.$(c).compare.rpt)

# Spare cells of each level: place and state, and for a flop its clock
# leaf, gate and chain
$(1)_SPARES := $(foreach l,$(LEVELS),$(HANDOFF)/$(1)/spares/$(l).csv)
$(HANDOFF)/$(1)/spares/%.csv: $(HANDOFF)/$(1)/inputs.txt scripts/spare_table.py
	@mkdir -p $$(@D)
	@python3 scripts/spare_table.py $$($(1)_LAYOUT_$$*)/final.def --level $$* --output $$@.part \
		--summary $(HANDOFF)/$(1)/spares/$$*.summary.txt
	@mv $$@.part $$@

$(HANDOFF)/$(1)/rsp_top_pin_order.csv: $(HANDOFF)/$(1)/inputs.txt scripts/pin_order.py
	@python3 scripts/pin_order.py $($(1)_LAYOUT_rsp_top)/final.def --output $$@

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_COPIED) $$($(1)_SDCS) $$($(1)_VIEWS) $$($(1)_REPORTS) $(HANDOFF)/$(1)/rsp_top_pin_order.csv $$($(1)_SPARES) \
		$(HANDOFF)/work/$(1)/lef_layout.txt $$($(1)_MODEL_CHECKS)
	@rm -f $$(filter-out $$($(1)_SDCS),$$(wildcard $(HANDOFF)/$(1)/sdc/*))
	@cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff-$(1): $$$$(wc -l < $(HANDOFF)/$(1)/MANIFEST.sha256) files in $(HANDOFF)/$(1)"
endef
$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(r))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# The timers' reading of an output delay with a reference pin: rxd_ready of
# the base revision in the router's timer and in the OpenROAD that sign-off
# runs, setup at SS and hold at FF, on the same DEF, parasitics and
# handed-over SDC. Outside make handoff; the hand-off timing record quotes it.
TRACE = $(HANDOFF)/work/trace
trace_env = LEFS="$(TECH_LEF) $(call cell_lefs,$(VT_rsp_top)) $(call handoff_partition_lefs,base)" \
	LIBS="$(call corner_libs,$(VT_rsp_top),$(1)) $(call handoff_partition_libs,base,$(1))" \
	DEF=$(base_LAYOUT_rsp_top)/final.def SPEF=$(base_SIGNOFF_rsp_top)/parasitics/$(1).spef \
	SDC=$(HANDOFF)/base/sdc/rsp_top.func.$(1).sdc PORT=rxd_ready SIDE=$(2)

.PHONY: handoff-trace
handoff-trace: $(foreach c,SS FF,$(HANDOFF)/base/sdc/rsp_top.func.$(c).sdc)
	@mkdir -p $(TRACE)
	@for corner in SS FF; do \
		side=$$( [ $$corner = SS ] && echo max || echo min ); \
		$(call trace_env,$${corner},$${side}) OUT=$(TRACE)/router.$$corner.rpt \
			$(call run_timing_session,scripts/reference_pin_trace.tcl,$(TRACE)/router.$$corner.log) \
			|| { tail -3 $(TRACE)/router.$$corner.log; exit 1; }; \
		echo "router's timer, $$corner: $$(grep '^reference_pin_trace' $(TRACE)/router.$$corner.log)"; \
		$(call trace_env,$${corner},$${side}) OUT=$(TRACE)/signoff.$$corner.rpt \
			timeout $(CHECK_TIME_LIMIT) openroad -no_init -no_splash -threads $(CHECK_THREADS) \
			-exit scripts/reference_pin_trace.tcl > $(TRACE)/signoff.$$corner.log 2>&1 \
			|| { tail -3 $(TRACE)/signoff.$$corner.log; exit 1; }; \
		echo "sign-off's timer, $$corner: $$(grep '^reference_pin_trace' $(TRACE)/signoff.$$corner.log)"; \
	done

