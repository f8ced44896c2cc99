Release 1.3: the row-end flag as an ECO
=======================================

Base database
-------------

The ECO edits release 1.2's final database, which ``make`` rebuilds from the
frozen RTL and flow. Before any ECO work we recorded the checksums of
make_signoff_13's final netlist and DEF in ``runs/release_1.2.sha256``, from
that run's own build folder. make_signoff_13 ran ``make signoff
SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12
RUN_NAME=make_signoff_13`` from a clean checkout of ``1b323e2``, so the
synthesis and placement steps ran on cores 0 to 11 at the flow's 8 threads,
and the clock tree, routing and ECO rounds at 12 threads on the same cores.
make_signoff_12 (``f8d3497``, same settings) left the same three files
(netlist, DEF and database byte-equal), so the rebuild repeats at these
settings. A rebuild at any other thread count is not expected to match.

==============================================  ====================================================================
file                                            SHA-256
==============================================  ====================================================================
``build/backend/results/asap7/lps/eco/6_final.v``    ``6f67a453d28ec01d51bd9ce9222f196b525d2bcb9faa1c2e01e7c545114efaa4``
``build/backend/results/asap7/lps/eco/6_final.def``  ``ff9c6d98276e8989f596249f99e7c0392d395ea03f9dd13976dc14e6e93e4187``
==============================================  ====================================================================
