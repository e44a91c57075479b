# The top level, with the partitions as hardened blocks

CORNERS := SS TT FF

# The partitions' own views of their finished layouts. The top's tree is
# balanced against the trees inside them, which their timing views carry as
# clock tree paths.
PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
PARTITION_LIBS := $(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib))
# The top balances its scan chains against the partitions' chains, which
# are traced in their netlists.
PARTITION_SCAN_TABLES := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/scan_chains.txt)

.PHONY: top-place top-clock top-route top-final top-channels
top-place: $(BUILD)/rsp_top/detail_place.odb
top-clock: $(BUILD)/rsp_top/clock.odb
top-route: $(BUILD)/rsp_top/detail_route.odb
top-final: $(BUILD)/rsp_top/final.gds

partition_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib)
TOP_VIEWS = MACRO_LEFS="$(PARTITION_LEFS)" MACRO_LIBS="$(call partition_libs,SS)" \
	FAST_MACRO_LIBS="$(call partition_libs,FF)" TYPICAL_MACRO_LIBS="$(call partition_libs,TT)" \
	PARTITION_SCAN_CHAINS="$(foreach p,$(PARTITIONS),$(p)=$(BUILD)/$(p)/views/scan_chains.txt)"
# $(call top_stage,SCRIPT,STAGE[,SETTINGS])
top_stage = @mkdir -p $(BUILD)/rsp_top/logs $(BUILD)/rsp_top/reports; echo "$(2) of rsp_top"; \
	$(call level_env,rsp_top) $(TOP_VIEWS) $(3) $(call run_stage,$(1),$(BUILD)/rsp_top/logs/$(2).log)

# Hold at the partition pins is repaired to the partitions' hold budgets,
# which their budget views carry (see the Makefile), on the extracted wires
# of the detailed route. Repaired on the estimates of the earlier stages,
# the same budgets took 506 hold buffers in all from the clock stage on and
# 421 from global routing on, against 280 from the detailed route on.
partition_budget_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/budget/$(p)_$(1).lib)
PARTITION_BUDGET_LIBS := $(call partition_budget_libs,SS) $(call partition_budget_libs,FF)
TOP_BUDGETS = BUDGET_MACRO_LIBS="$(call partition_budget_libs,SS)" FAST_BUDGET_MACRO_LIBS="$(call partition_budget_libs,FF)"

$(BUILD)/rsp_top/floorplan.key: $(PARTITION_LEFS) $(PARTITION_LIBS) flow/rsp_top/power.tcl flow/rsp_top/floorplan.tcl
$(BUILD)/rsp_top/floorplan.odb: $(BUILD)/rsp_top/floorplan.key
	$(call top_stage,flow/rsp_top/floorplan.tcl,floorplan)

# Placement is timing-driven, so it reads the partitions' views too, and a
# floorplan that comes out the same does not make them the same.
$(BUILD)/rsp_top/global_place.key: flow/rsp_top/global_place.tcl flow/rsp_top/scan_segments.tcl \
	$(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_SCAN_TABLES)
$(BUILD)/rsp_top/global_place.odb: $(BUILD)/rsp_top/global_place.key
	$(call top_stage,flow/rsp_top/global_place.tcl,global_place)

$(BUILD)/rsp_top/detail_place.key: flow/rsp_top/detail_place.tcl $(PARTITION_LEFS) $(PARTITION_LIBS)
$(BUILD)/rsp_top/detail_place.odb: $(BUILD)/rsp_top/detail_place.key
	$(call top_stage,flow/rsp_top/detail_place.tcl,detail_place)

# Stages behind placement time the slow and fast corners, each with the
# partitions' view of that corner.
top_behind_place = $(FLOW_LIB) flow/rsp_top/setup.tcl flow/rsp_top/corners.tcl flow/stages/corners.tcl flow/rsp_top/scan_segments.tcl \
	constraints/rsp_top.func.sdc $(LAYOUT_HOOKS) $(PARTITION_LEFS) $(PARTITION_LIBS)
top_key = $(call write_key,$(THREADS) $(VT_rsp_top) $(LAYOUT_DONT_USE))

$(BUILD)/rsp_top/clock.key: $(BUILD)/rsp_top/detail_place.odb flow/rsp_top/clock.tcl $(top_behind_place) FORCE
	$(top_key)
$(BUILD)/rsp_top/clock.odb: $(BUILD)/rsp_top/clock.key
	$(call top_stage,flow/rsp_top/clock.tcl,clock)

$(BUILD)/rsp_top/global_route.key: $(BUILD)/rsp_top/clock.odb flow/rsp_top/global_route.tcl $(top_behind_place) FORCE
	$(top_key)
$(BUILD)/rsp_top/global_route.odb: $(BUILD)/rsp_top/global_route.key
	$(call top_stage,flow/rsp_top/global_route.tcl,global_route)

$(BUILD)/rsp_top/detail_route.key: $(BUILD)/rsp_top/global_route.odb flow/rsp_top/detail_route.tcl $(top_behind_place) \
		$(PARTITION_BUDGET_LIBS) FORCE
	$(top_key)
$(BUILD)/rsp_top/detail_route.odb: $(BUILD)/rsp_top/detail_route.key
	$(call top_stage,flow/rsp_top/detail_route.tcl,detail_route,$(TOP_BUDGETS))

$(BUILD)/rsp_top/final.key: $(BUILD)/rsp_top/detail_route.odb flow/rsp_top/final.tcl $(top_behind_place) \
		$(PARTITION_BUDGET_LIBS) FORCE
	$(top_key)
$(BUILD)/rsp_top/final.odb: $(BUILD)/rsp_top/final.key
	$(call top_stage,flow/rsp_top/final.tcl,final,$(TOP_BUDGETS))

# GDS of the whole block: the top's cells from the kit, and each partition
# from its own GDS. The SRAMs have no drawn view. The partitions' LEF paths
# are made absolute, because the DEF reader takes relative ones from the
# DEF's folder.
PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
TOP_GDS_SOURCES := $(foreach vt,$(VT_rsp_top),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
	$(PARTITION_GDS)

top_gds_lefs = $(TECH_LEF) $(call cell_lefs,$(VT_rsp_top)) $(abspath $(1))

$(BUILD)/rsp_top/final.gds: $(BUILD)/rsp_top/final.odb flow/stages/gds.py $(PARTITION_GDS) $(PARTITION_LEFS)
	@echo "GDS of rsp_top"
	@$(call write_gds,$(BUILD)/rsp_top/final.def,$@,$(call top_gds_lefs,$(PARTITION_LEFS)),$(TOP_GDS_SOURCES),$(BUILD)/rsp_top/logs/gds.log)

# OpenROAD draws no cells below about 2,000 px, so the picture is drawn large
# and scaled down.
runs/rsp_top_place.png: $(BUILD)/rsp_top/detail_place.odb flow/rsp_top/image.tcl
	$(call level_env,rsp_top) $(TOP_VIEWS) DEF=$(BUILD)/rsp_top/detail_place.def IMAGE=$(BUILD)/rsp_top/place.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/rsp_top/image.tcl > $(BUILD)/rsp_top/logs/image.log 2>&1
	convert $(BUILD)/rsp_top/place.png -resize 800x $@

runs/rsp_top_route.png: $(BUILD)/rsp_top/detail_route.odb flow/rsp_top/route_image.tcl
	$(call level_env,rsp_top) $(TOP_VIEWS) DEF=$(BUILD)/rsp_top/detail_route.def IMAGE=$(BUILD)/rsp_top/route.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/rsp_top/route_image.tcl > $(BUILD)/rsp_top/logs/route_image.log 2>&1
	convert $(BUILD)/rsp_top/route.png -resize 800x -colors 64 $@

.PHONY: top-images
top-images: runs/rsp_top_place.png runs/rsp_top_route.png

top-channels: $(BUILD)/rsp_top/detail_place.odb flow/rsp_top/channels.tcl
	$(call level_env,rsp_top) $(TOP_VIEWS) $(call run_stage,flow/rsp_top/channels.tcl,$(BUILD)/rsp_top/logs/channels.log)
	cat $(BUILD)/rsp_top/reports/channels.txt

# Drop estimate of the top's grid on its floorplan, with GRID_SETTINGS
# (name value ...) in place of the settings of setup.tcl, in a folder of
# its own named by ESTIMATE
GRID_SETTINGS ?=
ESTIMATE ?= base
ESTIMATE_DIR = $(BUILD)/rsp_top/ir_estimate/$(ESTIMATE)
.PHONY: top-ir-estimate
top-ir-estimate: $(BUILD)/rsp_top/floorplan.odb flow/rsp_top/ir_estimate.tcl
	@mkdir -p $(ESTIMATE_DIR)
	@$(call level_env,rsp_top) $(TOP_VIEWS) RESULTS_DIR=$(ESTIMATE_DIR) DEF=$(BUILD)/rsp_top/floorplan.def \
		GRID_SETTINGS="$(GRID_SETTINGS)" openroad -no_init -no_splash -threads $(THREADS) -exit flow/rsp_top/ir_estimate.tcl \
		> $(ESTIMATE_DIR)/estimate.log 2>&1 || { tail -5 $(ESTIMATE_DIR)/estimate.log; exit 1; }
	@echo "$(ESTIMATE): $(GRID_SETTINGS)"; grep -E '^(Net|Percentage drop)' $(ESTIMATE_DIR)/estimate.log

# The top's sign-off settings, which both revisions share, carry the
# floorplan's bumps as power sources: top-power-sources writes them there,
# check-power-sources fails when they differ.
.PHONY: top-power-sources check-power-sources
top-power-sources: $(BUILD)/rsp_top/floorplan.odb
	python3 scripts/power_sources.py --write $(BUILD)/rsp_top/power_sources.toml signoff/rsp_top.common.toml

check-power-sources: $(BUILD)/rsp_top/floorplan.odb
	python3 scripts/power_sources.py $(BUILD)/rsp_top/power_sources.toml signoff/rsp_top.common.toml
