Clock insertion delay attempts
==============================

The insertion cap is 350 ps at SS from the corner pin. Every tree below was
built on the same two-lane placement (``build/flow``, ``3_place.odb``) with
the SRAM clock pins hung on the register tree afterwards. Arrivals are late
arrivals at SS with placement parasitics and include the 55 to 66 ps that
the port's BUFx4 driver model takes to charge the clock pin's wire.

=====================================================  =========  ======
tree                                                   arrivals   spread
=====================================================  =========  ======
LVT buffers x12 and up (``base``)                      428-509    81
SLVT buffers (``slvt``, routed)                        391-470    79
SLVT buffers, ICGx2 SLVT gates (``tuned``)             366-442    76
SLVT, ICGx4 SLVT gates, ``-balance_levels``, clusters  337-412    75
of 30 within 50 um, 80 um buffer distance (``x4wide``)
=====================================================  =========  ======

The path to the latest flop of ``x4wide`` shows where the time goes::

   66.0  clk_core (in)               port driver into 27 fF of pin wire
   96.7  wire5361 BUFx12f            buffer near the pin
  146.4  clkbuf_0_clk_core BUFx24    root, at the centre of the sinks
  175.3  delaybuf_48                 balancing delay for gated branches
  219.4  clkbuf_2_1__f
  255.5  clkbuf_leaf_18
  281.5  delaybuf_19
  302.7  u_cfg.u_divider_gate ICGx4   clock gate
  329.8  clkbuf_0_u_cfg.divider_clk
  360.9  clkbuf_3_1__f               leaf, then the flop at 361.9

The root stands about 190 um from the corner pin, and every gated branch
adds the gate and two to four levels of its own, which the ungated branches
are padded to match. The last attempt was run through CTS only (with
``flow/cts_pre.tcl`` and a reporting hook in place of ``cts_post.tcl``); its
detailed route was stopped after an hour on three cores to free the machine
for the ECO round, so it was not carried to sign-off.

The same settings were then carried through global route on the same
placement (``x4full``, scratch build ``ctsx``), where the flow's own report
gave +19.0 ps of setup and +9.1 ps of hold slack, against +11.3 and +5.6 ps
for ``slvt`` at the same stage. Its detailed route was stopped at 30% after
14 minutes on three cores, so it has no routed figures. These settings are
now the flow's default.

On the routed ``slvt`` layout the own clock script measures 403.7 ps at SS
and 291.6 ps at FF (midway between early and late, from the clock source),
with a skew of 79.4 and 68.4 ps. The cap is missed after four different
trees, so the item stays open in ``signoff/pending`` with this record. The
next step would be a root buffer at the pin with a wide trunk on M7 to the
centre, which the plan's choice of the stock builder does not give.
