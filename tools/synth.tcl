# Synthesis of one level, at the slow corner
set level $::env(LEVEL)
set out $::env(SYNTH_DIR)

# Cell libraries first, since the first one sets the units (ps, fF), and the
# macros' typical-only views last.
read_liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(THREADS)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set boxes {}
foreach box $::env(BLACK_BOXES) { lappend boxes -blackbox $box }
read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The SDC's port budgets count from the mean clock arrival at the registers
# (the sign-off helper's reference), so the clock tree's depth must not be
# charged against port paths as for budgets taken at the clock pin.
set_propagated_clock [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$level.v
