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

Synthesis that keeps register names
-----------------------------------

The check's own notes say that proofs are quicker and failures clearer when
flip-flops keep their names, and the collisions above come from our synthesis
settings, so we changed those before keeping the row. Each try below was
judged with ``signoff run signoff/lps.toml --only rtl`` on a database of the
new netlist, in a scratch build of its own.

=============================================  ===========  ====================================
synthesis                                      database     rtl check
=============================================  ===========  ====================================
as in make_signoff_5                           placed       7,036 of 11,577 registers differ
as in make_signoff_5                           floorplan    11,084 of 11,363 differ
``--no-implicit-memories``, ``-nofsm``         floorplan    10,836 of 11,135 differ, 984 RTL
                                                            and 960 netlist registers unpaired
arrays mapped to flops first, ``-nofsm``       floorplan    11,796 of 12,035 differ
arrays mapped to flops first, ``-nofsm``       placed       PASS, 7 of 7 items, 147 s
=============================================  ===========  ====================================

Notes on the tries:

* A floorplan database does not serve the check. The scan flops are swapped
  in there but not yet stitched, and even the old netlist fails almost every
  register on it. Only placed databases (after the scan stitch) count.
* With ``--no-implicit-memories`` the front end flattens each unpacked array
  into one vector, so the netlist names ``column[73]`` where the RTL, as the
  check reads it, has ``column[5][3]``. The check left those unpaired.
* The setting we kept is ``flow/synth_names.tcl``, run as the flow's
  canonicalization hook. It maps the arrays to flops before synthesis proper,
  so that the memory passes never see them and each flop keeps the RTL's
  element and bit. ``-nofsm`` keeps the state registers in the RTL's encoding.
  The netlist has 11,796 flops in place of 11,813, since the binary state
  registers are narrower than the one-hot ones.

On the placed database the check passed with the note that 9 of 36,898
compare points rest on 20,000 random cycles (``u_scaler.row_address[0]``,
``u_scaler.token_column[7]``, ``u_scaler.token_row_address[0]`` and six
more). It also noted that nothing failed under the 'tool:' row, which we
therefore removed. In ``make_signoff_6`` (commit ``0c0cbfb``) the check passed
on the final layout as well, 7 of 7 items in 645 s, with the same note. The
stand-in, ``scripts/rtl_equiv.sh``, was removed with the row, since sign-off
now makes the check itself.

Timing and size with the new netlist. Before is ``make_signoff_5`` (the old
synthesis), after is ``make_signoff_7`` (commit ``a1092db``), each from a
clean checkout:

===========================  ===============  ===============
figure                       before           after
===========================  ===============  ===============
registers in synthesis       11,813           11,796
cells in synthesis           50,498           49,786
setup, worst                 +22.0 ps (SS)    +16.6 ps (SS)
hold, worst                  +8.2 ps (FF)     +6.1 ps (FF)
placed cells                 55,560           54,526
flops behind clock gates     97.1%            97.3%
idle, of full load           13.9%            14.3%
25% occupancy, of full load  35.7%            36.0%
rtl check                    'tool:' row      PASS, 567 s
===========================  ===============  ===============

