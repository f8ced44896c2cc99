Worst paths of make_signoff_10
==============================

``make worst-paths`` reads the final database of make_signoff_10 with
sign-off's own extraction of it, one corner a session, and reports the worst
setup path at SS and the worst hold path at FF of each mode
(``scripts/worst_paths.tcl``). The slacks equal sign-off's. Times are in ps,
with the launch and capture clocks expanded in the reports, which are left
in ``build/backend/worst_paths`` and not committed.

==========  ======  =====  ================================  ======================================  ========
mode        check   corner  start                            end                                     slack
==========  ======  =====  ================================  ======================================  ========
functional  setup   SS     ``smp_valid`` (input, 500 ps)     ``u_sequencer.u_control_gate`` ENA      +12.7
functional  hold    FF     ``u_scaler.rounded_address[2]``   ``u_scaler.vector_write_addr[2]`` D     +8.9
shift       setup   SS     ``scan_en`` (input, 4,000 ps)     ``u_dec_in.u_skid_gate`` SE             +4,402.1
shift       hold    FF     ``u_scaler.rounded_address[2]``   ``u_scaler.vector_write_addr[2]`` D     +8.9
==========  ======  =====  ================================  ======================================  ========

Functional setup at SS::

  315.5   launch clock at the register that the port budget refers to
  815.5   input external delay 500.0
  849.9   ^ input477/Y (BUFx6f) port buffer
  884.8   ^ hold8949/Y (BUFx2_R) hold buffer, 35.0
  914.0   ^ _61984_/Y (AND3x1) lane_accept
  948.1   v _85039_/Y (XNOR2x2) next state against accepted_q
  1143.1  v u_sequencer.u_control_gate.u_cell/ENA after four OR and AO levels
  1216.9  capture clock at the gate's CLK, 98.6 ps before the register above
  1155.9  required after 30.0 uncertainty and 31.0 gate setup

The sample port's 500 ps budget limits it. The accept of the sample port
feeds the compare of the sequencer's control gate (``accepted_q``), whose
OR tree over 25 register bits takes 195 ps, and the gate's clock pin is
about 100 ps ahead of the registers' mean that the budget refers to. A hold
buffer that the port needs at FF adds 35 ps. In release 1.0 the worst setup
path was ``u_dec_in.next_x[0]`` to ``u_dec_in.u_head_gate`` at +16.6 ps.

Functional and shift hold at FF. The same register-to-register path is the
worst in both modes, since every gate is open in shift::

  187.4   launch clock at u_scaler.rounded_address[2] (behind u_rounded_gate)
  229.4   ^ QN, clock-to-output 42.0
  238.1   v u_scaler.vector_write_addr[2]/D after one inverter
  230.3   capture clock at u_scaler.vector_write_addr[2] (behind u_word_tag_gate)
  229.2   required after 8.0 uncertainty, -13.1 reconvergence, 4.0 hold

The capture register's branch runs 43 ps later than the launch register's
through two BUFx24 levels below its gate, and the path has one inverter.
The ECO's hold repair works to a 10 ps margin on its own extraction, which
left 8.9 ps on sign-off's.

Shift setup at SS is the 4 ns input budget of ``scan_en`` and its
distribution to every gate's test enable, and is not critical.
