# Correlation of the flow's timer with sign-off on each finished level, in
# build/LEVEL/reports/correlation.txt, and on the second revision's bank

CORRELATION_MODES := func shift
CORRELATION_CORNERS := SS TT FF

# Sessions as name:wires:SPEF read before the SDC:reconvergence credit:SRAM
# derate, the wires none, the flow's extraction or sign-off's
CORRELATION_SESSIONS := bare:none:0:1:sdc flow_early_reference:flow:0:1:sdc flow:flow:1:1:sdc \
	signoff_wires:signoff:1:1:sdc signoff_reference:signoff:1:1:sdc signoff_wires_no_crpr:signoff:1:0:sdc
CORRELATION_PARTITION_SESSIONS := $(CORRELATION_SESSIONS) signoff_wires_plain_sram:signoff:1:1:plain

# $(call correlate,LEVEL,RESULTS,SIGNOFF,STAGE,ENV,SESSIONS)
define correlate
	@rm -rf $(2)/correlation && mkdir -p $(2)/correlation $(2)/reports
	@python3 scripts/timing_correlation.py ends --signoff $(3) --modes $(CORRELATION_MODES) \
		--corners $(CORRELATION_CORNERS) --out $(2)/correlation
	@$(call level_env,$(1)) RESULTS_DIR=$(2) $(5) STEP=extract DATABASE=$(2)/final.odb OUT=$(2)/correlation/flow.spef \
		$(call run_timing_session,scripts/timing_correlation.tcl,$(2)/correlation/extract.log) \
		|| { tail -3 $(2)/correlation/extract.log; exit 1; }
	@for mode in $(CORRELATION_MODES); do for corner in $(CORRELATION_CORNERS); do for session in $(6); do \
		IFS=: read name wires reference crpr sram <<< "$$session"; \
		case $$wires in none) spef= ;; flow) spef=$(2)/correlation/flow.spef ;; *) spef=$(3)/parasitics/$$corner.spef ;; esac; \
		references=; [ $$name = signoff_reference ] && references=$(2)/correlation/references.$$mode.$$corner.txt; \
		$(call level_env,$(1)) RESULTS_DIR=$(2) $(5) STEP=time DATABASE=$(2)/final.odb MODE=$$mode CORNER=$$corner \
			SDC=constraints/$(1).$$mode.sdc WIRES=$$spef REFERENCE_WIRES=$$reference CRPR=$$crpr SRAM_DERATE=$$sram \
			ENDS=$(2)/correlation/ends.$$mode.$$corner.txt REFERENCES=$$references OUT=$(2)/correlation/$$mode.$$corner.$$name.tsv \
			$(call run_timing_session,scripts/timing_correlation.tcl,$(2)/correlation/$$mode.$$corner.$$name.log) \
			|| { tail -3 $(2)/correlation/$$mode.$$corner.$$name.log; exit 1; }; \
	done; done; done
	@$(call level_env,$(1)) RESULTS_DIR=$(2) $(5) STEP=final DATABASE=$(2)/final.odb WIRES=$(2)/correlation/flow.spef \
		OUT=$(2)/correlation/$(4) $(call run_timing_session,scripts/timing_correlation.tcl,$(2)/correlation/$(4).log) \
		|| { tail -3 $(2)/correlation/$(4).log; exit 1; }
	@python3 scripts/timing_correlation.py report --level $(1) --build "$(CORRELATION_BUILD)" --database $(2)/final.odb \
		--signoff $(3) --sessions $(2)/correlation --modes $(CORRELATION_MODES) --corners $(CORRELATION_CORNERS) \
		--final $(2)/reports/$(4).corners.txt --final-session $(2)/correlation/$(4).corners.txt \
		--out $(2)/reports/correlation.txt > $(2)/correlation/report.log || { cat $(2)/correlation/report.log; exit 1; }
	@echo "correlation of $(2): $(2)/reports/correlation.txt"
endef

# the build that the record names
CORRELATION_BUILD ?= $(abspath $(BUILD))

# The step reads the finished layouts as they stand and builds none of them,
# since a stage key would rebuild a level whose flow scripts have changed.
.PHONY: timing-correlation timing-correlation-eco $(LEVELS:%=timing-correlation-%)
timing-correlation: $(foreach l,$(LEVELS),timing-correlation-$(l))

$(PARTITIONS:%=timing-correlation-%): timing-correlation-%:
	$(call correlate,$*,$(BUILD)/$*,$(BUILD)/signoff/$*,final,,$(CORRELATION_PARTITION_SESSIONS))

timing-correlation-rsp_top:
	$(call correlate,rsp_top,$(BUILD)/rsp_top,$(BUILD)/signoff/rsp_top,final,$(TOP_VIEWS),$(CORRELATION_SESSIONS))

timing-correlation-eco:
	$(call correlate,rsp_bank,$(ECO_BANK),$(BUILD)/signoff/rsp_bank_eco,eco,,$(CORRELATION_PARTITION_SESSIONS))
