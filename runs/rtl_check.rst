The rtl check and its stand-in
==============================

Sign-off on the first routed layout (``slvt``, scratch build ``so_slvt``)
reported::

  FAIL  rtl          4 of 6 items passed
        fail registers: 7036 of 11570 registers' next states differ from the RTL: g_lane[0].u_lane.column[1][0], ...
        fail macros: 20 of 1112 macro inputs differ from the RTL: u_tree_store.g_bank[1].u_sram.u_ram/addr_in[0], ...

while ``equiv`` (the final netlist against the synthesized one), ``gatesim``
and the bench passed.

Diagnosis. Both the check and the flow read the RTL with Yosys's
``read_slang``. The flow's coarse synthesis then merges unpacked arrays whose
elements are written in the same cycle into wider words (the lane's
``column`` store of 8 x 14 bits becomes 2 x 56, and likewise ``row_one``,
``column_one``, ``column_two``, the evaluator's ``half_bits`` and the vector
store's ``seed_pending_bank``), and recodes five state machines one-hot.
``memory_map`` names the new flops after the new words, so
``column[1][0]`` of the netlist is element 4, bit 0, where the RTL's
``column[1][0]`` is element 1, bit 0. The check pairs registers by name
first and keeps those pairs, so these points cannot be proved, and all logic
they feed (the rest of the lanes, the tree-store address and enables through
the scaler and sampler state machines) fails with them. No functional
difference was found.

Stand-in. ``scripts/rtl_equiv.sh`` reads the RTL as the check does and the
flow's coarse synthesis step by step, recording the state encodings, splits
each merged word back into the RTL's elements and runs ``equiv_simple`` and
``equiv_induct`` over two cycles, with clock gates and SRAMs cut (their
enables and inputs compared as outputs). It proves 36,747 of 36,767 points,
every register, output, clock-gate enable and SRAM input among them. The 20
left open are 16 bits of ``u_evaluator.quadrant_next``, a wire that
synthesis narrowed, and ``u_scaler.first_up_low[5:2]``, register bits that
nothing reads. The run takes about 4 minutes on one thread.

Not covered by the stand-in: the mapping from the coarse result to the cell
netlist (covered by ``equiv`` of the final against the synthesized netlist
and by gatesim), and gated registers beyond two cycles of history.
