read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top lps rtl/lps_pkg.sv rtl/lps_clock_gate.sv rtl/lps_sram.sv rtl/lps_dec_in.sv rtl/lps_cfg.sv rtl/lps_order_check.sv rtl/lps_scaler.sv rtl/lps_satd_lane.sv rtl/lps_evaluator.sv rtl/lps_order.sv rtl/lps_tree_sampler.sv rtl/lps_sequencer.sv rtl/lps_vector_store.sv rtl/lps_tree_store.sv rtl/lps_seed_out.sv rtl/lps.sv scripts/rtl_equiv/cells.v
setattr -unset init
hierarchy -check -top lps
proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm -encfile build/rtl_equiv/fsm_encoding.txt
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean
opt -fast -full
memory_map
opt -full
rename lps gate
write_rtlil build/rtl_equiv/gate.il
