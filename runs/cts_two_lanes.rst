Clock tree and global route on the two-lane placement
=====================================================

Three trees were built on the same two-lane placement (``3_place.odb`` of
``build/flow``, LANES = 2, 11,813 scan flops in 16 chains), each followed by
the SRAM hook and setup and hold repair at both corners:

- ``base``: LVT buffers of x12 and up;
- ``slvt``: the same in SLVT;
- ``tuned``: SLVT buffers, and the wrapper's ICGx1 RVT gates swapped to
  ICGx2 SLVT before the tree.

The tool's own lines (``tuned``)::

  lps: u_vector_store.g_bank\[2\].u_sram.u_ram clocked from delaynet_6_clk_core, 64 ps ahead of its 326 input registers
  lps: cts: flop clock arrivals 365.5 to 441.8 ps, spread 76.3 ps (late, slow corner)
  [INFO RSZ-0032] Inserted 8449 hold buffers.

=======================================  ==========  ==========  ==========
after the tree (slow corner, late,       base        slvt        tuned
placement parasitics)
=======================================  ==========  ==========  ==========
earliest flop clock arrival              427.9 ps    391.0 ps    365.5 ps
latest flop clock arrival                509.2 ps    470.3 ps    441.8 ps
spread of flop clock arrivals            81.2 ps     79.3 ps     76.3 ps
SRAM clock advance                       52-63 ps    57-69 ps    55-64 ps
hold endpoints before repair             7,358       6,665       6,665
hold buffers inserted                    10,242      10,029      8,449
setup and hold after repair              met         met         met
=======================================  ==========  ==========  ==========

The path to the latest flop in ``slvt`` shows where the insertion goes::

  clkbuf_4_5__f_u_vector_store.g_bank\[2\].mouth_clk  BUFx24_ASAP7_75t_SL   436.4 ps
  clkbuf_0_u_vector_store.g_bank\[2\].mouth_clk      BUFx24_ASAP7_75t_SL   340.7 ps
  u_vector_store.g_bank\[2\].u_mouth_gate.u_cell     ICGx1_ASAP7_75t_R     310.4 ps
  delaybuf_11_clk_core                               BUFx24_ASAP7_75t_SL   274.4 ps
  clkbuf_0_clk_core                                  BUFx24_ASAP7_75t_SL   146.4 ps
  wire5361                                           BUFx12f_ASAP7_75t_SL   96.8 ps

About 150 ps are spent before the root buffer, which the builder places at
the centre of the sinks, about 190 um from the clock pin at the south-east
corner. The gated branches then add the gate and four levels of their own.
The gate swap took 30 ps off and 1,600 hold buffers. The remaining miss is
about 90 ps against the 350 ps cap.

Global route of ``slvt`` (repair on global-route parasitics included):

===============================  ===========
figure                           slvt
===============================  ===========
overflow                         0
usage M2, M3, M4, M5, M6, M7     28, 30, 19, 15, 9, 2%
setup worst slack                +11.3 ps
hold worst slack                 +5.6 ps
hold buffers added               986
flop clock arrivals (late)       394.7 to 485.8 ps
===============================  ===========

Decisions:

- SLVT clock buffers, as the plan allows once LVT misses the cap.
- The clock gates take the tree's Vt and size x2 (``cts_pre.tcl``).
- The stock layer adjustment of 0.25 stays, since no layer overflows.
- ``slvt`` went on to detailed route while ``tuned`` was still being built,
  to have a first routed layout.

Not checked here: the fast corner, extracted parasitics, and the insertion
measured by the own clock script (midway between early and late), which
needs the routed layout.
