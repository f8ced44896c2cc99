Hold buffers by clock branch
============================

make_signoff_9 ended with 3,982 hold buffers against 2,251 in make_signoff_7,
and the split by cell kind put 0.18 mW of the full-load rise in them. We
traced where the extra buffers sit, by the clock branches of the paths that
they repair, on rebuilds of both releases.

Layouts and method
------------------

* ``rebuild_r10``: tag ``release-1.0`` (``a1092db``) through global route
  at make_signoff_7's settings, cores 12 to 14. Its log repeats
  make_signoff_7: ``lps: grt: flop clock arrivals 327.4 to 400.3 ps``, and
  1,730 hold buffers at the tree and 275 at global route, the 2,005 of the
  specification's cell count. The same build was later taken on through
  ``make route final`` at 12 threads on cores 0 to 11 (22:29 to 22:58):
  detailed route ended with 0 violations, and the stock final report gave
  setup +17.2 ps and hold -0.24 ps ahead of the ECO rounds, which were not
  run.
* ``rebuild_r11``: tag ``release-1.1`` (``5f01990``) at make_signoff_10's
  settings (``runs/full_load_clock.rst``), 2,717 hold buffers at the tree
  and 229 at global route.

``scripts/hold_buffers.py run`` reads one database at FF with the flow's
estimate of its wires, and with ``scan_en`` free as the flow's repair has
it. For every hold buffer (``hold<n>``) it takes the worst hold path through
the buffer, and for the launching and capturing cell the first clock gate
above its clock pin (the branch) and its clock latency. An input port counts
as a branch at the mean register clock, because the port delays refer to
that mean. ``summary`` groups the buffers::

  python3 scripts/hold_buffers.py run --design 4_cts.odb --estimate placement --corner fast --out ...
  python3 scripts/hold_buffers.py run --design 5_1_grt.odb --estimate global_routing --corner fast --out ...
  python3 scripts/hold_buffers.py summary r10.tsv r11.tsv --power budget_workload.tsv

Counts
------

=================================  ==========  ==========  ==========  ==========
launch and capture branch          r10, tree   r11, tree   r10, grt    r11, grt
=================================  ==========  ==========  ==========  ==========
port to data gate                  912         1,740       975         1,761
data gate to data gate             410         672         443         737
data gate to data gate, scan in    361         259         532         399
port to control gate               0           19          0           21
other                              47          27          55          28
sum                                1,730       2,717       2,005       2,946
=================================  ==========  ==========  ==========  ==========

The largest groups of release 1.1 at global route, with the mean difference
of capture and launch latency at FF (a port at the mean) and the power of
the group at full load on the routed layout::

  buffers  endpoints  capture less launch  worst slack  power    launch -> capture
      624        160              -6.0 ps       6.6 ps  214 uW   port -> g_lane[0].u_lane.u_input_gate
      611        160              -3.0 ps       6.9 ps  241 uW   port -> g_lane[1].u_lane.u_input_gate
      525        129              -4.8 ps       7.4 ps    0 uW   port -> u_dec_in.u_skid_gate
      351        128              27.8 ps      10.1 ps    0 uW   u_sequencer.u_tree_sampler.u_samples_gate -> u_evaluator.u_operand_gate
       96         44              19.6 ps      16.3 ps    0 uW   u_scaler.u_select_gate -> u_scaler.u_operand_gate
       67         37              35.8 ps      10.3 ps    0 uW   u_cfg.g_entry[4].u_entry_gate -> u_evaluator.u_operand_gate

Cause
-----

The rise comes from the tree step, and 830 of its 987 extra buffers sit on
the input ports of the sample data and the decision stream. Mean latency at
FF of each group's capturing registers, at the tree (placement parasitics)
and at global route:

=====================================  ==========  ==========  ==========  ==========
                                       r10, tree   r11, tree   r10, grt    r11, grt
=====================================  ==========  ==========  ==========  ==========
mean register clock                    238.1 ps    223.9 ps    252.7 ps    237.8 ps
``g_lane[0]`` input registers          217.9 ps    217.1 ps    229.9 ps    231.8 ps
``g_lane[1]`` input registers          227.6 ps    221.9 ps    243.3 ps    234.8 ps
``u_dec_in`` skid registers            221.9 ps    221.0 ps    231.3 ps    233.0 ps
hold buffers on these ports            909         1,739       925         1,760
=====================================  ==========  ==========  ==========  ==========

The port delays are set against the mean register clock, with a minimum
input delay of 0. In release 1.1 the mean came 14 to 15 ps earlier, while
the port registers' own branches stayed within 9 ps of where they were,
so each port path lost about 10 ps of hold room. At about 7 ps a BUFx2 at
FF the repair needs one or two more buffers on each of the 449 endpoints, which
gives the 830. The capturing registers sit behind the same gates in both
releases, and release 1.1 changed only control registers of these units, so
the data paths themselves are unchanged.

Between gates the growth is smaller: ``u_samples_gate`` to
``u_operand_gate`` rose from 16.8 to 24.1 ps of skew and from 236 to 313
buffers, and the configuration entry gates now arrive 32 to 36 ps ahead of
``u_operand_gate`` (about 150 buffers). The shift paths need fewer buffers
(361 to 259).

Power. Only the sample port's hold buffers switch at full load, because the
sample data changes in every cycle: 1,235 buffers and 0.454 of the
0.459 mW. The decision stream's 525 buffers draw nothing in that window.
Release 1.0 had 707 buffers on the sample port at global route. The net
budget of this candidate is therefore the sample port's extra 528 buffers
at 0.37 uW each, about 0.19 mW, if the two lane input branches come back
to 10 to 20 ps ahead of the mean. In the flow this is a tap one level up, or
a shorter subtree, for ``g_lane[*].u_lane.u_input_gate`` (and
``u_dec_in.u_skid_gate`` for the cell count), held to the SS setup of the
lane gates' enables.

What was not measured
---------------------

* The final layout after the ECO was not read: ECO round one of
  ``rebuild_r11`` was still routing when this record was written, and the
  rebuild was then stopped in that round, so the ECO's share of
  make_signoff_9's 3,982 buffers was not traced.
* Why the mean came 14 ps earlier was not traced stage by stage. The tree
  of release 1.1 differs in its SRAM branches, its 30 more gates and the
  four free flops, and the SS arrivals at the tree (315.5 to 384.2 ps in
  r10, 322.5 to 375.3 ps in r11) narrowed as well.
* SS was not grouped. The flow repairs both corners in one session, and
  the worst path through a buffer was taken at FF only.
