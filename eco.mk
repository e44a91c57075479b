# Second revision: the out-of-range rule in the bank, made by an ECO on the
# routed bank of the base revision. The base revision's RTL stays as it is;
# the change is a patch applied to a copy.

ECO := $(BUILD)/eco
ECO_PATCH := eco/rsp_bank_out_of_range.patch
ECO_SOURCE := $(ECO)/source
eco_rtl = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(1))
ECO_RTL_rsp_bank := $(call eco_rtl,$(RTL_rsp_bank))
ECO_RTL_rsp_top := $(call eco_rtl,$(RTL_rsp_top))
ECO_BANK := $(ECO)/rsp_bank

.PHONY: eco-rtl eco-designs eco-synth eco eco-views eco-top-gds eco-changes
eco-rtl: $(ECO_SOURCE)/rtl.key
eco-designs: $(ECO)/designs/rsp_bank.json $(ECO)/designs/design.json
eco-synth: $(ECO_BANK)/synth.v
eco: $(ECO_BANK)/final.gds $(ECO_BANK)/synth_spares.v
eco-views: $(ECO_BANK)/views/rsp_bank.lef $(foreach c,$(VIEW_CORNERS),$(ECO_BANK)/views/rsp_bank_$(c).lib)
eco-top-gds: $(ECO)/rsp_top/final.gds $(ECO)/rsp_top/final.def
eco-changes: $(ECO_BANK)/reports/eco_changes.txt

# patched copy of the RTL
$(ECO_SOURCE)/rtl.key: $(RTL_rsp_top) $(ECO_PATCH) FORCE
	$(call write_key,)
	@if [ ! -f $@.done ] || ! cmp -s $@ $@.done; then \
		rm -rf $(ECO_SOURCE)/rtl && cp -r rtl $(ECO_SOURCE)/rtl && \
		patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH) && cp $@ $@.done && \
		echo "ECO patch applied to a copy of the RTL"; \
	fi

# The sign-off descriptions of the second revision name the patched RTL
# and add +eco to every testbench run.
$(ECO)/designs/%.json: $$(if $$(filter design,$$*),design.json,designs/$$*.json) scripts/eco_design.py $(ECO_SOURCE)/rtl.key
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --rtl $(ECO_SOURCE)/rtl $< $@

# synthesis of the patched bank, the reference for equivalence
$(ECO_BANK)/synth.key: $(ECO_SOURCE)/rtl.key constraints/rsp_bank.func.sdc tools/synth.tcl flow/rsp_bank/spare_flops.txt \
		scripts/spare_flops.py FORCE
	$(call write_key,$(VT_rsp_bank) $(MACROS_rsp_bank) $(DONT_USE))

$(ECO_BANK)/synth.v: $(ECO_BANK)/synth.key
	@echo "synthesis of the patched rsp_bank"
	@rm -rf $(ECO_BANK)/synth && mkdir -p $(ECO_BANK)/synth
	@$(call level_env,rsp_bank) RESULTS_DIR=$(ECO_BANK) SYNTH_DIR=$(ECO_BANK)/synth RTL_FILES="$(ECO_RTL_rsp_bank)" \
		$(call run_synthesis,$(ECO_BANK)/synth)
	@$(call synthesis_summary,$(ECO_BANK)/synth)
	@python3 scripts/spare_flops.py $(ECO_BANK)/synth/rsp_bank.v flow/rsp_bank/spare_flops.txt --output $@

# The ECO on the routed and filled bank. The edit session changes the
# connectivity and takes the changed nets' wires off. The router then sees
# every other net as a special net, routes the changed nets alone, and
# their new wires are spliced into the patched DEF, from which the final
# database, netlist and parasitics are read.
$(ECO_BANK)/eco.key: $(BUILD)/rsp_bank/final.odb $(ECO_BANK)/synth.v flow/stages/eco.tcl flow/stages/eco_edits.tcl \
		flow/rsp_bank/eco.tcl flow/rsp_bank/eco_route.tcl flow/rsp_bank/clock.tcl $(call behind_place,eco,rsp_bank) FORCE
	$(call write_key,$(THREADS) $(VT_rsp_bank) $(LAYOUT_DONT_USE))

# spare gates whose pins the base wires leave without room for the router
ECO_SPARE_ACCESS := $(ECO_BANK)/spare_access.txt
$(ECO_SPARE_ACCESS): $(BUILD)/rsp_bank/final.def scripts/spare_access.py scripts/def_nets.py
	@mkdir -p $(@D)
	@python3 scripts/spare_access.py $< --tech-lef $(TECH_LEF) $(addprefix --lef ,$(call cell_lefs,$(VT_rsp_bank))) -o $@

$(ECO_BANK)/eco_patched.def: $(ECO_BANK)/eco.key $(ECO_SPARE_ACCESS)
	@mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/reports; echo "ECO edits of rsp_bank"
	@$(call level_env,rsp_bank) RESULTS_DIR=$(ECO_BANK) ECO_START=$(BUILD)/rsp_bank/final.odb \
		ECO_REFERENCE=$(ECO_BANK)/synth.v ECO_SPARE_ACCESS=$(ECO_SPARE_ACCESS) \
		$(call run_stage,flow/stages/eco.tcl,$(ECO_BANK)/logs/eco.log)
	@grep '^ECO:\|^eco' $(ECO_BANK)/logs/eco.log
$(ECO_BANK)/eco_nets.txt $(ECO_BANK)/spare_map.txt $(ECO_BANK)/eco_endpoints.txt: $(ECO_BANK)/eco_patched.def

# The changed nets keep their base wires where these still serve them: the
# branches to lost pins come off, and the router joins each gained pin to
# the kept wire. Up to three passes: the spliced DEF is checked over the
# whole die, and where violations are left the held nets beside them are
# released for the next pass, which fails when the level's routing settings
# allow fewer releases. The wiring check then fails when a net that
# the ECO did not change differs from the base in any byte, and lists the
# masks that the change needs.
ECO_RELEASE := $(ECO_BANK)/eco_release.txt
ECO_KEPT := $(ECO_BANK)/eco_kept.json
ECO_DRC := $(ECO_BANK)/reports/eco.drc.rpt
ECO_LEFS := $(call cell_lefs,$(VT_rsp_bank)) $(foreach m,$(MACROS_rsp_bank),$(LEF_DIR)/$(m).lef)
$(ECO_BANK)/final.def: $(ECO_BANK)/eco_patched.def $(ECO_BANK)/eco_nets.txt $(BUILD)/rsp_bank/final.def \
		scripts/eco_hold_nets.py scripts/eco_release.py scripts/eco_splice.py scripts/eco_wiring.py scripts/def_nets.py \
		flow/stages/eco_route.tcl flow/stages/eco_drc.tcl flow/rsp_bank/eco_route.tcl flow/rsp_bank/global_route.tcl
	@echo "ECO routing of rsp_bank"
	@rm -f $(ECO_BANK)/logs/eco_route.*.log $(ECO_BANK)/logs/eco_drc.*.log; : > $(ECO_RELEASE); \
	layers=$$(sed -n 's/^set eco_routing_layers //p' flow/rsp_bank/eco_route.tcl); \
	for pass in 1 2 3; do \
		python3 scripts/eco_hold_nets.py $< $(ECO_BANK)/eco_nets.txt --release $(ECO_RELEASE) --tech-lef $(TECH_LEF) \
			--base $(BUILD)/rsp_bank/final.def $(addprefix --lef ,$(ECO_LEFS)) --layers $$layers --kept $(ECO_KEPT) \
			-o $(ECO_BANK)/eco_held.def || exit 1; \
		$(call level_env,rsp_bank) RESULTS_DIR=$(ECO_BANK) ECO_HELD_DEF=$(ECO_BANK)/eco_held.def ECO_RELEASE=$(ECO_RELEASE) \
			$(call run_stage,flow/stages/eco_route.tcl,$(ECO_BANK)/logs/eco_route.$$pass.log) || exit 1; \
		grep '^eco_route' $(ECO_BANK)/logs/eco_route.$$pass.log; \
		python3 scripts/eco_splice.py $< $(ECO_BANK)/eco_routed.def $(ECO_BANK)/eco_nets.txt --release $(ECO_RELEASE) \
			--kept $(ECO_KEPT) -o $@.tmp || exit 1; \
		$(call level_env,rsp_bank) RESULTS_DIR=$(ECO_BANK) ECO_CHECK_DEF=$@.tmp \
			$(call run_stage,flow/stages/eco_drc.tcl,$(ECO_BANK)/logs/eco_drc.$$pass.log) || exit 1; \
		grep '^eco_drc' $(ECO_BANK)/logs/eco_drc.$$pass.log; \
		[ -s $(ECO_DRC) ] || break; \
		[ $$pass -lt 3 ] || { echo "ECO routing: violations left after $$pass passes, see $(ECO_DRC)"; exit 1; }; \
		python3 scripts/eco_release.py $< $(ECO_BANK)/eco_nets.txt $(ECO_DRC) $(ECO_RELEASE) --tech-lef $(TECH_LEF) \
			--layers $$layers || exit 1; \
	done
	@python3 scripts/eco_wiring.py $(BUILD)/rsp_bank/final.def $@.tmp $(ECO_BANK)/eco_nets.txt --release $(ECO_RELEASE) \
		--tech-lef $(TECH_LEF) > $(ECO_BANK)/reports/eco_masks.txt || { cat $(ECO_BANK)/reports/eco_masks.txt; exit 1; }
	@tail -2 $(ECO_BANK)/reports/eco_masks.txt
	@mv $@.tmp $@

$(ECO_BANK)/final.odb: $(ECO_BANK)/final.def flow/stages/eco_final.tcl scripts/spef_open_nets.py
	@echo "final database of the patched rsp_bank"
	@$(call level_env,rsp_bank) RESULTS_DIR=$(ECO_BANK) ECO_FINAL_DEF=$< \
		$(call run_stage,flow/stages/eco_final.tcl,$(ECO_BANK)/logs/eco_final.log)
	@grep '^eco' $(ECO_BANK)/logs/eco_final.log
	@python3 scripts/spef_open_nets.py $(ECO_BANK)/final.spef > $(ECO_BANK)/reports/eco_open_nets.txt || \
		{ cat $(ECO_BANK)/reports/eco_open_nets.txt; rm -f $(ECO_BANK)/final.odb; exit 1; }
	@tail -1 $(ECO_BANK)/reports/eco_open_nets.txt
$(foreach f,final.v final.spef,$(ECO_BANK)/$(f)): $(ECO_BANK)/final.odb

# Cells added, removed, resized and moved against the base bank, the spares
# used and left free, and the cone of each register whose next state
# changed. A new register is a spare flop, which the stage's map names.
ECO_MAP := $(ECO_BANK)/spare_map.txt
ECO_CONES := u_lane0.m_write$$_DFF_P_ u_lane1.m_write$$_DFF_P_ u_lane2.m_write$$_DFF_P_ u_lane3.m_write$$_DFF_P_ \
	u_ctx.m_qualified$$_DFF_P_ u_ctx.m_out_of_range$$_DFF_P_
$(ECO_BANK)/reports/eco_changes.txt: $(BUILD)/rsp_bank/final.def $(BUILD)/rsp_bank/final.v $(ECO_BANK)/final.def \
		$(ECO_BANK)/final.v $(ECO_MAP) scripts/eco_changes.py
	@python3 scripts/eco_changes.py $(BUILD)/rsp_bank/final.def $(ECO_BANK)/final.def \
		--base-netlist $(BUILD)/rsp_bank/final.v --netlist $(ECO_BANK)/final.v --map $(ECO_MAP) \
		$(foreach r,$(ECO_CONES),--cone '$(r)') > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@ && sed -n '1p;/^kinds/p' $@

# Sign-off pairs registers by name with the synthesized netlist of the
# patched RTL, which carries the spare flops as free ones. In its copy each
# register that the ECO built from a spare flop takes that flop's name, and
# the free copy of the flop goes with its tie cell.
$(ECO_BANK)/synth_spares.v: $(ECO_BANK)/synth.v $(ECO_MAP) scripts/spare_names.py
	@python3 scripts/spare_names.py --reference $(ECO_MAP) $(ECO_BANK)/synth.v $@

# What the base pays at the typical corner for the low-threshold cones that
# give the ECO its setup
.PHONY: eco-base-leakage
eco-base-leakage: $(BUILD)/rsp_bank/detail_place.odb scripts/threshold_leakage.py
	@python3 scripts/threshold_leakage.py $(BUILD)/rsp_bank/reports/detail_place.low_threshold.txt \
		$(call corner_libs,$(VT_rsp_bank),TT) | tee $(BUILD)/rsp_bank/reports/low_threshold_leakage.txt

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb flow/stages/gds.py
	@echo "GDS of the patched rsp_bank"
	@$(call write_gds,$(ECO_BANK)/final.def,$@,$(call partition_gds_lefs,rsp_bank),$(call kit_gds,rsp_bank),$(ECO_BANK)/logs/gds.log)

$(eval $(call partition_views,rsp_bank,$(ECO_BANK)))

# The top's own layout is the base revision's; only its GDS takes the
# patched bank. Its DEF is a copy of the base one, which sign-off's frozen
# check then holds to the base layout.
$(ECO)/rsp_top/final.def: $(BUILD)/rsp_top/final.odb
	@mkdir -p $(@D)
	@cp $(BUILD)/rsp_top/final.def $@

ECO_TOP_GDS_SOURCES := $(filter-out $(BUILD)/rsp_bank/final.gds,$(TOP_GDS_SOURCES)) $(ECO_BANK)/final.gds

$(ECO)/rsp_top/final.gds: $(BUILD)/rsp_top/final.odb flow/stages/gds.py $(ECO_TOP_GDS_SOURCES) $(PARTITION_LEFS)
	@mkdir -p $(ECO)/rsp_top/logs; echo "GDS of rsp_top with the patched rsp_bank"
	@$(call write_gds,$(BUILD)/rsp_top/final.def,$@,$(call top_gds_lefs,$(PARTITION_LEFS)),$(ECO_TOP_GDS_SOURCES),$(ECO)/rsp_top/logs/gds.log)

# Equivalence of the ECO's netlist with the patched RTL. In the copy of the
# netlist the spare flops that the ECO used take the names of their RTL
# registers, so that the registers pair by name, and the free ones, which
# drive scan inputs alone, are held out (tools/hold_out_spares.py says why).
.PHONY: eco-equiv
eco-equiv: $(ECO_BANK)/final.odb
	@echo "equivalence of the patched rsp_bank after the ECO"
	@rm -rf $(ECO_BANK)/equiv && mkdir -p $(ECO_BANK)/equiv/in
	@$(call write_reference,rsp_bank,$(call ss_libs,$(VT_rsp_bank)) $(LIB_DIR)/fakeregfile_64x64.lib,scan_out,$(ECO_BANK)/equiv/in,$(ECO_RTL_rsp_bank))
	@cp -r $(ECO_BANK)/synth/stages $(ECO_BANK)/equiv/in/stages
	@python3 tools/drop_ports.py $(ECO_BANK)/final.v $(ECO_BANK)/equiv/ports.v scan_out
	@python3 scripts/spare_names.py $(ECO_MAP) $(ECO_BANK)/equiv/ports.v $(ECO_BANK)/equiv/named.v
	@python3 tools/hold_out_spares.py $(ECO_BANK)/equiv/named.v $(ECO_BANK)/equiv/in/net.v
	@$(call write_equiv_job,$(ECO_BANK)/equiv,rsp_bank,$(call ss_libs,$(VT_rsp_bank)) $(LIB_DIR)/fakeregfile_64x64.lib,$(CLOCKS_rsp_bank),scan_en)
	@$(call run_equivalence,$(ECO_BANK)/equiv)

# The project's own checks on the second revision, with the patched bank's
# netlist, RTL and sign-off results in place of the base ones
ECO_OWN := $(BUILD)/own-checks-eco
ECO_FLAT_SOURCE := $(ECO_OWN)/source
ECO_PARTITION_RTL = $(ECO_SOURCE)/rtl/rsp_pkg.sv \
	$(filter-out $(ECO_SOURCE)/rtl/rsp_pkg.sv,$(ECO_RTL_rsp_bank) $(call eco_rtl,$(RTL_rsp_cseq)))

.PHONY: own-checks-eco
own-checks-eco: $(ECO_SOURCE)/rtl.key
	@rm -rf $(ECO_FLAT_SOURCE) && mkdir -p $(ECO_FLAT_SOURCE)
	@ln -s $(abspath $(BUILD)/signoff/rsp_bank_eco) $(ECO_FLAT_SOURCE)/rsp_bank
	@ln -s $(abspath $(BUILD)/signoff/rsp_cseq) $(ECO_FLAT_SOURCE)/rsp_cseq
	@ln -s $(abspath $(BUILD)/signoff/rsp_top_eco) $(ECO_FLAT_SOURCE)/rsp_top
	@$(MAKE) --no-print-directory own-checks OWN=$(ECO_OWN) NETLIST_rsp_bank=$(ECO_BANK)/final.v \
		CHECK_RTL_TOP="$(ECO_RTL_rsp_top)" CHECK_PARTITION_RTL="$(ECO_PARTITION_RTL)" \
		FLAT_SOURCE=$(ECO_FLAT_SOURCE) BENCH_PLUSARGS=+eco \
		PIN_LAYOUT_rsp_bank=$(ECO_BANK) PIN_TOP_LAYOUT=$(ECO)/rsp_top/final.def

# picture of the spare cells that the ECO used in the bank
runs/rsp_bank_eco.png: $(ECO_BANK)/final.odb flow/stages/eco_image.tcl
	@$(call level_env,rsp_bank) DEF=$(ECO_BANK)/final.def SPARES=$(ECO_BANK)/reports/eco_spares.txt \
		IMAGE=$(ECO_BANK)/eco.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/stages/eco_image.tcl > $(ECO_BANK)/logs/eco_image.log 2>&1
	@convert $(ECO_BANK)/eco.png -resize 800x -colors 64 $@
