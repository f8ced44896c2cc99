Worst paths of make_signoff_15
==============================

``make eco-worst-paths`` read the final database of make_signoff_15's ECO,
the layout that release 1.4 rests on, with sign-off's own extraction of it,
one corner a session, and reported the worst setup path at SS and the worst
hold path at FF of each mode (``scripts/worst_paths.tcl``). The slacks equal
sign-off's. Times are in ps, with the launch and capture clocks expanded in
the reports, which are left in ``build/eco/worst_paths`` and not committed.
The functional paths are those of release 1.2 (make_signoff_13, whose final
netlist and DEF make_signoff_15 rebuilt, equal by checksum), which the ECO
does not touch. The walk through each functional path below was read on
make_signoff_13, and the functional setup path is 0.2 ps better on the ECO's
extraction. The shift setup path was read on make_signoff_15.

==========  =====  ======  ======================================  ==============================================  ========
mode        check  corner  start                                   end                                             slack
==========  =====  ======  ======================================  ==============================================  ========
functional  setup  SS      ``u_sequencer.u_tree_sampler.rung[0]``  ``u_sequencer.u_tree_sampler.row_high[4]`` D    +7.9
functional  hold   FF      ``u_cfg.g_entry[4].lambda[10]``         ``u_cfg.g_entry[4].lambda[4]`` SI               +8.9
shift       setup  SS      ``scan_en`` (input, 4,000 ps)           ``u_dec_in.skid_data[121]`` SE                  +2,891.4
shift       hold   FF      ``u_cfg.g_entry[4].lambda[10]``         ``u_cfg.g_entry[4].lambda[4]`` SI               +8.9
==========  =====  ======  ======================================  ==============================================  ========

Functional setup at SS::

  319.2   launch clock at rung[0], behind u_ctu_gate and two BUFx12f
  411.0   v QN, clock-to-output 91.8 into five loads
  656.0   v after three buffers to its 142 loads (place4579, BUFx5, 136.1)
  1068.7  v after the row compare (OA211, AO221, OA211, OA22, AO22, four MAJ, AND3)
  1213.5  ^ row_high[4]/D after OR2 (fanout 16), NAND2 and two OA21
  1251.2  capture clock at row_high[4], behind u_position_gate, 68.0 ps before the launch
  1221.2  required after 30.0 uncertainty, +24.5 reconvergence and 24.4 setup

The sampler's rung register feeds 142 loads, and the row compare behind it
is twelve levels deep. Its capture register is clocked 68 ps ahead of the
launch register: the launch branch hangs from a later leaf of the register
tree and has one more buffer level below its gate. This is the skew of
63.3 ps that the own clock check reports at SS, at work on one path. In
release 1.1 the worst setup path was ``smp_valid`` through the sequencer's
next-state compare to its control gate (+12.7 ps), which release 1.2
replaced by a load condition.

Functional and shift hold at FF. The same path is the worst in both modes,
a scan connection inside one configuration entry::

  191.4   launch clock at lambda[10] (behind u_entry_gate)
  224.0   v QN, clock-to-output 32.6
  224.5   v lambda[4]/SI, straight from the QN
  228.0   capture clock at lambda[4], 36.6 ps after the launch
  215.6   required after 8.0 uncertainty, -27.1 reconvergence and 6.7 hold

The two flops hang from two branches of the same gate's subtree, and the
capture branch is 36.6 ps later. Sign-off's functional mode holds
``scan_en`` at 0, but the scan flop's Liberty gives SI a hold arc without
a condition beside those conditioned on SE, so the SI check stays timed in
that mode too. The ECO's hold repair
works to a 10 ps margin on its own extraction, which left 8.9 ps on
sign-off's, as in release 1.1.

Shift setup at SS is the 4 ns input budget of ``scan_en`` and its
distribution to the SE pins: 2,953 ps from the pin through three hold
buffers and 35 repair buffers in a chain across the die to the skid buffer
of the decision input, against a setup time of 67.9 ps at a slew of 142 ps.
At the 100 MHz shift clock it leaves 2.89 ns, and ``scan_en`` does not change
in functional mode. Under release 1.3's shift-mode SDC the SE pins were not
timed, and the worst shift setup path was the same chain's branch to the
clock gate of tree bank 1, +3,469.5 ps (``runs/scan_enable_tree.rst``).
