Scan-enable tree in the shift mode
==================================

Release 1.3's shift-mode SDC (commit ``e479c6d``) put ``set_case_analysis 1``
on the SE pin of every scan flop, and its functional-mode SDC holds
``scan_en`` at 0 in sign-off. A constant on a pin removes that pin's setup
and hold checks, so the tree from ``scan_en`` to the 11,797 SE pins was timed
in neither mode; only its branch to the clock gates' test enables was.
Commit ``c5891d6`` removes the constant: the shift mode now sets no case
analysis, and ``lps_shift.sdc`` is written from it.

``make scan-enable-tree`` reads the ECO's final database of a run with
sign-off's extraction of it, one SDC at one corner a session, under the
checkout's shift-mode SDC and under release 1.3's (``scripts/scan_enable_tree.tcl``).
It walks the tree from the ``scan_en`` port through its buffers, and
reports the worst setup and hold slack over every leaf, the timer's slew and
capacitance checks on every net of the tree against the library limits, and
``report_checks`` to the SE pin with the least hold slack at FF. The reports
are left in ``build/eco/scan_enable`` and not committed.

make_signoff_15
---------------

``make scan-enable-tree`` ran on make_signoff_15's ECO layout (the release
1.4 layout) with the parasitics that sign-off extracted from it, on core 12,
after the run. The tree has 335 nets: the ``scan_en`` port net and those of
the 334 buffers behind it, three hold buffers at the pin, the input buffer
and the flow's repair buffers. Its leaves are the 11,797 SE pins of the scan
flops and the test enables of the 206 clock gates, and no other pin.

=================================  ===============  ===============  ===============  ===============
figure                             release 1.3, SS  release 1.3, FF  release 1.4, SS  release 1.4, FF
=================================  ===============  ===============  ===============  ===============
SE pins timed                      0 of 11,797      0 of 11,797      11,797           11,797
SE pins, worst setup slack         none             none             +2,891.4 ps      +3,935.5 ps
SE pins, worst hold slack          none             none             +70.8 ps         +28.6 ps
test enables, worst setup slack    +3,469.5 ps      +4,368.4 ps      +3,469.5 ps      +4,368.4 ps
test enables, worst hold slack     +661.1 ps        +399.4 ps        +661.1 ps        +399.4 ps
max slew, least slack (of 335)     +108.9 ps        +100.1 ps        +108.9 ps        +100.1 ps
max capacitance, least slack       +56.2 fF         +54.0 fF         +56.2 fF         +54.0 fF
=================================  ===============  ===============  ===============  ===============

No net of the tree violates its slew or capacitance limit at either corner.
The worst slew is 211.1 ps at SS and 219.9 ps at FF against the library's
320 ps, at ``u_cfg.g_entry[1].rate[7]`` SE; the capacitance check has no
limit on the port net ``scan_en`` itself, which drives only the first hold
buffer. The timer computes slews with the constant in place, so those two
rows do not change with the SDC.

The SE pin with the least hold slack at FF is that of
``g_lane[1].u_lane.column_two[2][10]``. Under release 1.3's SDC::

  report_checks -to g_lane[1].u_lane.column_two[2][10]$_DFF_P_/SE
  No paths found.
  No paths found.

at both corners, for setup and for hold. Under release 1.4's, hold at FF::

  184.7   v scan_en, 0 ps input delay from the mean clock arrival
  254.4   v SE after hold8300, hold5877, hold5875 (BUFx2) and input150 (BUFx24)
  215.9   ^ capture clock at the flop, behind u_column_two_gate
  225.7   required after 8.0 uncertainty and 1.8 hold
  +28.6   slack

and setup at SS, with the 10 ns period::

  4308.9  v scan_en, 4,000 ps input delay from the mean clock arrival
  4464.9  v SE
  10264.4 ^ capture clock at the flop
  10181.8 required after 30.0 uncertainty and 52.6 setup
  +5716.9 slack

The worst setup path over all SE pins ends at ``u_dec_in.skid_data[121]``:
2,953 ps from the pin through the three hold buffers and 35 repair buffers
in a chain across the die, +2,891.4 ps at SS, which sign-off's shift-mode
setup figure repeats. The tree's depth is the flow's: ``repair_design``
buffered the net for slew and capacitance as a chain, and nothing balances
it. It meets the 100 MHz shift rate; a faster shift would need the tree
rebuilt.

make_signoff_15's sign-off times 62,105 endpoints in each configuration
against make_signoff_14's 50,308, that is 11,797 more, one for each SE pin,
and counts one exception fewer (``runs/signoff.csv``). The same readings on
the rebuilt base layout, with its own sign-off extraction, differ by at most
0.8 ps (SE hold +29.0 ps at FF, setup +2,892.2 ps at SS).
