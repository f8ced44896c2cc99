Control clock gates judged at global route
==========================================

The idle split of make_signoff_7 (``runs/idle_clock.rst``) put 0.74 mW of
the 2.37 mW at idle in the 323 free flops and their own clock subtree. We
moved them behind clock gates in two rounds (specification, Release 1.1,
Control clock gates) and judged each round on a placed and globally routed
layout before any detailed route. Both trials ran the flow of the commit
through ``make place`` and ``make backend-start cts grt`` at 12 threads on
cores 0 to 11, and then the own power check on the global-route database.
Since that database has no extraction, a scratch copy of
``scripts/power.tcl`` took placement parasitics (``estimate_parasitics
-placement``) in place of the SPEF, and the figures run below those of a
routed layout. The bench cases, windows and corner (TT) are those of the
check.

First round (commit ``e40f01d``, trial build ``lps-t2``)
----------------------------------------------------------

The registers whose next state was ready early enough went behind
``u_control_gate``, 231 of the 323 flops. Registers with no reset value and
registers with less than 150 ps of D-pin setup slack at SS stayed free::

    power: workload: 15.042 mW of standard cells (clock tree 5.829 in 2,568 cells, ...)
    power: idle: 1.800 mW of standard cells (clock tree 1.530 in 2,568 cells, registers 0.170, logic 0.100)
    power: idle clock split: free-flop branches: 21 cells, 0.277 mW
    power: idle clock split: free flops: 93 cells, 0.117 mW
    power: idle is 12.0% of full load (limit 12%)

Idle sat on the limit before any routing. The 93 flops still free cost
0.117 mW, and the subtree that the tree builder made for them, spread over
the die, another 0.277 mW in 21 cells.

Second round (commit ``2f18bd2``, global route of make_signoff_9)
------------------------------------------------------------------

Registers with no reset value joined the compare, and the registers with
little slack went behind ``u_state_gate`` with enables taken from registers.
Four flops stay free (``dec_ready``, ``smp_ready``, ``seed_valid`` and
``rst_q``)::

    power: workload: 15.003 mW of standard cells (clock tree 5.886 in 2,602 cells, ...)
    power: idle: 1.522 mW of standard cells (clock tree 1.368 in 2,602 cells, registers 0.058, logic 0.096)
    power: idle clock split: free-flop branches: 11 cells, 0.188 mW
    power: idle clock split: free flops: 4 cells, 0.005 mW
    power: idle is 10.1% of full load (limit 12%)

======================================  ===========  ===========  ===========
figure (TT, placement parasitics)       first round  second round
======================================  ===========  ===========  ===========
standard cells, full load               15.042 mW    15.003 mW
standard cells, idle                    1.800 mW     1.522 mW
idle over full load                     12.0%        10.1%
25% occupancy over full load            35.0%        33.9%
free flops at idle                      0.117 mW     0.005 mW
free-flop subtree at idle               0.277 mW     0.188 mW
SRAM estimate, idle and full load       1.031 and 1.060 mW, both rounds
======================================  ===========  ===========  ===========

The second round went on to detailed routing as make_signoff_9. The four
free flops still keep a subtree of 11 cells (0.188 mW) that the tree builder
spreads to reach them. It is the largest part left that serves almost
nothing at idle, and we did not change it in this release.

The clock insertion grew with the second round. The latest register clock
at global route, late and at SS on placement parasitics, was 397.1 ps in the
first trial and 432.1 ps in make_signoff_9 (400.3 ps in make_signoff_7). A
second long-wire buffer now sits between the clock pin and the root
(``wire5423``, BUFx12f, and ``wire5422``, BUFx16f), about 50 ps.
