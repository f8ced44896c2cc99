Committed views
===============

These are the abstract and the timing models of the ``lps`` macro, release
1.3, which is release 1.2 with the row-end ECO. They are generated and must
not be edited by hand.

==============  ==========================================================
file            contents
==============  ==========================================================
``lps.lef``     abstract, written by ``write_abstract_lef`` in
                ``flow/view_sdc.tcl``
``lps_ss.lib``  timing model at SS (0.63 V, 100 C), written by
                ``write_timing_model`` in ``flow/view_timing.tcl``
``lps_ff.lib``  timing model at FF (0.77 V, 0 C), from the same script
==============  ==========================================================

They come from @RUN_NAME@. ``make eco-views`` wrote them into
``build/eco/views`` from the ECO's final database, and ``make
eco-commit-views`` copied them here and wrote this file. The integration
notes (section Views) say what each view leaves out. Release 1.2's views are
in ``release_1.2/``.

Sign-off's ``rebuilt`` check of ``signoff/lps_row_last.toml`` compares these
files with the ones that ``make eco-views`` writes in each new build. A
Liberty figure may differ by 1% or 0.5 ps, and the LEF must be equal.
