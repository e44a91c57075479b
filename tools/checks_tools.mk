# Command lines of the project's own checks: simulation from an unknown start
# and flat timing. Both are cut off after CHECK_TIME_LIMIT seconds, and a run
# that is cut off ends with a non-zero status.

# Four-state simulation of a file list, with the cell models untimed:
# $(call run_four_state,FILES,TOP,LOG,SEED,PLUSARGS)
run_four_state = timeout $(CHECK_TIME_LIMIT) $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) \
	-f $(1) --top $(2) --seed $(4) $(5) > $(3) 2>&1

# A macro defined for one simulation: $(call sim_define,NAME)
sim_define = -D $(1)

# One timing session, with its settings in the environment:
# $(call run_timing_session,SCRIPT,LOG)
run_timing_session = timeout $(CHECK_TIME_LIMIT) $(PNR_TOOL) -no_init -no_splash \
	-threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
