read_slang --top lps --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps --ignore-assertions --ignore-timing --unroll-limit 200000 -Irtl rtl/lps_pkg.sv rtl/lps_clock_gate.sv rtl/lps_sram.sv rtl/lps_dec_in.sv rtl/lps_cfg.sv rtl/lps_order_check.sv rtl/lps_scaler.sv rtl/lps_satd_lane.sv rtl/lps_evaluator.sv rtl/lps_order.sv rtl/lps_tree_sampler.sv rtl/lps_sequencer.sv rtl/lps_vector_store.sv rtl/lps_tree_store.sv rtl/lps_seed_out.sv rtl/lps.sv scripts/rtl_equiv/cells.v
hierarchy -top lps
proc -norom
flatten
chformal -remove
delete t:$print
opt_clean
memory_collect
memory_map
opt_clean
rename lps gold
write_rtlil build/rtl_equiv/gold.il
