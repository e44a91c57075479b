# Command lines of the synthesis, layout, equivalence and simulation tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; \
	$(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# Synthesis of one level: $(call run_synthesis,OUTDIR). The settings come in
# the environment (LEVEL, RTL_FILES, CELL_LIBS and the rest, see the Makefile).
run_synthesis = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# The line of the synthesis log with cells, registers, area and slack
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log

# Equivalence reference of the RTL, without the outputs that only the
# layout drives: $(call write_reference,TOP,MACRO_LIBS,OUTPUTS,DIR,RTL)
write_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) \
	$(addprefix --remove-port ,$(3)) --findings $(4)/findings.txt --threads $(THREADS) \
	-o $(4)/ref.v $(5) > $(4)/ref.log 2>&1 || { tail -5 $(4)/ref.log; exit 1; }

# One layout stage: $(call run_stage,SCRIPT,LOG)
run_stage = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) \
	-exit $(1) > $(2) 2>&1 || { grep -E '^\[?(ERROR|FAIL)|^Error' $(2) | tail -20; exit 1; }

# Options and steps of the layout tool's own, which the stages from the
# clock tree on take through their hooks
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence of a layout netlist with the RTL: $(call run_equivalence,DIR).
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs in DIR/in.
run_equivalence = cd $(1) && cd "$$(pwd -P)" && \
	$(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	tail -5 equiv.log; exit $$status

# Job file for run_equivalence:
# $(call write_equiv_job,DIR,TOP,LIBS,CLOCKS,SCAN_ENABLE)
write_equiv_job = tools/equiv_job.sh $(1) $(2) "$(3)" "$(4)" $(5) $(EQUIV_BUDGET)
