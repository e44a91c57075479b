# The top level, with the partitions as hardened blocks

CORNERS := SS TT FF

# Views come from the partitions' latest layout stage.
VIEW_SOURCE ?= detail_place

# One session per corner for the Liberty views: with several corners
# loaded, every view would get the slow corner's clock to output.
define partition_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/rsp_top/abstract.tcl
	@mkdir -p $(BUILD)/$(1)/logs; echo "abstract of $(1)"
	@$$(call level_env,$(1)) VIEW_SOURCE=$(VIEW_SOURCE) \
		$$(call run_stage,flow/rsp_top/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/rsp_top/timing_view.tcl constraints/$(1).func.sdc
	@mkdir -p $(BUILD)/$(1)/logs; echo "timing view of $(1) at $$*"
	@$$(call level_env,$(1)) CORNER=$$* CELL_LIBS="$$(call corner_libs,$(VT_$(1)),$$*)" VIEW_SOURCE=$(VIEW_SOURCE) \
		$$(call run_stage,flow/rsp_top/timing_view.tcl,$(BUILD)/$(1)/logs/timing_$$*.log)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))

PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
PARTITION_LIBS := $(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))

.PHONY: views top-place top-channels
views: $(PARTITION_LEFS) $(PARTITION_LIBS)
top-place: $(BUILD)/rsp_top/detail_place.odb

TOP_VIEWS = MACRO_LEFS="$(PARTITION_LEFS)" MACRO_LIBS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_SS.lib)"
top_stage = @mkdir -p $(BUILD)/rsp_top/logs $(BUILD)/rsp_top/reports; echo "$(2) of rsp_top"; \
	$(call level_env,rsp_top) $(TOP_VIEWS) $(call run_stage,$(1),$(BUILD)/rsp_top/logs/$(2).log)

$(BUILD)/rsp_top/floorplan.key: $(PARTITION_LEFS) $(PARTITION_LIBS) flow/rsp_top/power.tcl flow/rsp_top/floorplan.tcl
$(BUILD)/rsp_top/floorplan.odb: $(BUILD)/rsp_top/floorplan.key
	$(call top_stage,flow/rsp_top/floorplan.tcl,floorplan)

$(BUILD)/rsp_top/global_place.key: flow/rsp_top/global_place.tcl
$(BUILD)/rsp_top/global_place.odb: $(BUILD)/rsp_top/global_place.key
	$(call top_stage,flow/rsp_top/global_place.tcl,global_place)

$(BUILD)/rsp_top/detail_place.odb: $(BUILD)/rsp_top/detail_place.key
	$(call top_stage,flow/stages/detail_place.tcl,detail_place)

# OpenROAD draws no cells below about 2,000 px, so the picture is drawn large
# and scaled down.
runs/rsp_top_place.png: $(BUILD)/rsp_top/detail_place.odb flow/rsp_top/image.tcl
	$(call level_env,rsp_top) $(TOP_VIEWS) DEF=$(BUILD)/rsp_top/detail_place.def IMAGE=$(BUILD)/rsp_top/place.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/rsp_top/image.tcl > $(BUILD)/rsp_top/logs/image.log 2>&1
	convert $(BUILD)/rsp_top/place.png -resize 800x $@

top-channels: $(BUILD)/rsp_top/detail_place.odb flow/rsp_top/channels.tcl
	$(call level_env,rsp_top) $(TOP_VIEWS) $(call run_stage,flow/rsp_top/channels.tcl,$(BUILD)/rsp_top/logs/channels.log)
	cat $(BUILD)/rsp_top/reports/channels.txt
