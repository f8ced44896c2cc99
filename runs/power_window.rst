Power window: whole CTU periods inside a frame
===============================================

The power check took each run's activity from the 2,000 cycles in the middle
of the run. The workload run carries two sample frames, so its middle falls
on the frame boundary, where the block waits for the next frame's trees. On
the routed netlist of make_signoff_2, the bench's verbose run shows the gap::

  30073: sample frame 0 beat 27648 taken
  33252: sample frame 1 beat 0 taken

and the old window (30,427 to 32,427 ns) took a beat in 798 of its 2,000
cycles (40%). "Full load" was then 40% port occupancy, and the quarter run
(one frame, 25.7% occupancy in its window) was measured against it.

``scripts/power.py`` now reads the CTU starts of the first frame from the
bench's verbose length run and takes two whole CTU periods in the middle of
that frame for the workload and quarter runs (the idle window is unchanged).
Both windows then hold the same work, two CTUs; the workload window takes a
beat in every cycle. The report is read at six digits (``report_power
-digits 6``), since three digits moved the ratios by up to 0.3 points.

Figures on the same netlist and SPEF (make_signoff_2, TT), run here with the
changed script:

=========  ===================  ========  ===========
run        window (ns)          mW        share
=========  ===================  ========  ===========
workload   14,746 to 17,050     18.057    full load
idle       1,412 to 3,412        3.511    19.4%
quarter    52,689 to 61,802      7.185    39.8%
=========  ===================  ========  ===========

against the old window's 9.5, 3.5 and 7.2 mW (36.8% and 75.8%). The 25%
ratio meets its limit of 40%, with 0.2 points to spare. Idle misses 15% by
4.4 points; at idle the ungated top of the clock tree (104 buffers, 2.44 mW
of the 3.51 mW, ``report_power -instances`` on the cells reached from
``clk_core`` through buffers only) is most of it.
