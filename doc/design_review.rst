Design review
=============

The plan was read against the requirements before the design work, in
independent passes. Each row below is a fault that was shown with
a worked case, the fix now in the specification, and the test or run that
covers it. Rows R1 to R13 come from the first reading, rows S1 to S6 from a
second reading of the plan, rows P1 to P3 from the reading of the power
recovery of release 1.1, and rows Q1 to Q4 from the reading of the release
1.2 plan. Bench runs are named by their ``+test=`` argument.

The first reading worked its cases on the plan as it stood, with four lanes
(576 sample beats a CTU), so the lane figures in R1 and R8 are those of four
lanes. The frozen design has two lanes and 1,152 beats a CTU (R13).

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one multiplier pair scaling all 16 top units for five rungs and a
       three-row top tree ring, top row 2r+3 waits for 1080p row r and the
       lanes idle about 4,800 cycles after each step that holds a 1080p row
       alone. The full ladder then runs at 1.062 to 1.069 of the lane time
       against 1.05.
     - high
     - The scaler computes only the lower units whose centre falls in the top
       CTU (about 8 a top CTU), one a cycle. The top rung has a four-row tree
       ring.
     - model order and idle figure for the standard ladder
       (``model/test_model.py``); ``workload`` prints ``ctu_cycles``
   * - R2
     - A vector slot freed only when the rung below is also done with it
       deadlocks the vector store at top row 8.
     - high
     - A vector row is freed once the seed output has sent it. The
       two-condition rule stays for tree rows.
     - model ladder sweep; ``workload`` over two frames of a multi-row ladder
   * - R3
     - Edge CTUs look up rows and columns that do not exist, and units outside
       a rung's picture carry stale or power-on vectors.
     - high
     - Lookups are clamped to the last row and column of the rung above.
       Units outside the picture are sent as zero records, and blocks outside
       the picture sample depth 3.
     - ``edges``; gate simulation from random starts
   * - R4
     - A fixed "rung 1 first" order deadlocks on ladders that the plan accepts
       (1080, 720, 540, 432, 234 at 432p row 6).
     - high
     - The order is an algorithm over issued rows. The configuration check
       rejects ladders outside the range in which the model's sweep shows it
       completes.
     - model ladder sweep; ``ladder432``
   * - R5
     - Split and merge can leave the one-depth band, a depth map entry two
       away from its index puts the seed out of band, and 2-bit arithmetic
       wraps 3 to 0.
     - high
     - Split and merge change a leaf only where the result stays legal and
       within one depth of the co-located tree. Depth maps with an entry more
       than one from its index are rejected.
     - model property check over random trees and every accepted depth map;
       ``depth``; RTL assertion in the evaluator
   * - R6
     - A lone reset or a dropped packet leaves the streams out of step, since
       the untagged ports have nothing to resynchronize on.
     - high
     - Framing inputs ``dec_first`` and ``smp_first``. After a reset or an
       error the block discards beats up to the next marked start, and a
       mismatch sets ``dec_error``.
     - ``reset``; ``malformed``; ``sync``
   * - R7
     - Ready stays high for one cycle of reset if ``rst_n`` is registered
       before it reaches the ready flops, so a beat is accepted and lost.
     - medium
     - The flops behind ``dec_ready``, ``smp_ready`` and ``seed_valid`` are
       cleared straight from the ``rst_n`` pin.
     - ``reset`` (assertion that no handshake completes in reset); four-state
       reset check
   * - R8
     - Lane stages clocked only on an accept keep the last CTU's blocks, so
       its tree is never written. Left ungated, only about 4,000 of 13,600
       flops are gated.
     - high
     - Every lane stage is gated by its own valid bit, so a CTU drains with
       no further beats.
     - ``quarter`` and ``backpressure`` (gaps between beats); gated-share
       script
   * - R9
     - The Q0.16 ratio and exact geometry disagree at ratio 0x5555, so a row
       is declared complete before its last write.
     - medium
     - One mapping from the Q0.16 ratio serves the scatter, the sampling and
       readiness.
     - ``reconfig`` (a 0x5555 rung); model unit tests
   * - R10
     - Back-to-back read-modify-writes of one vector word can read a stale
       half when a higher-priority read delays the write.
     - medium
     - Words whose units come from one top CTU are written whole. A half-word
       write holds off every other access to its bank from the read to the
       write. The priorities are stated in the specification.
     - ``backpressure`` (seed stream stalls while the scaler writes)
   * - R11
     - The clock pin faces the side of the easternmost SRAM, so insertion
       through the centre comes to 320 to 350 ps against the 350 ps cap.
     - medium
     - The SRAM row starts at the west edge and leaves an open column at the
       east end for the clock entry. SLVT clock buffers if LVT misses the
       cap.
     - clock script at SS and FF on the first clock tree run
   * - R12
     - An own trunk with ``-clk_nets`` leaves gated branches unbalanced, and
       counting the deliberate SRAM clock advance as skew uses 60 of the 80 ps.
     - medium
     - The stock tree builder from the pin. Skew is measured over register
       clock pins and the SRAM advance on its own.
     - clock script (skew at SS and FF); sign-off port-register check
   * - R13
     - The sizing counts synthesized cells as placed cells, although scan,
       port and hold buffers, the tree and repair add about 15%.
     - medium
     - LANES is set from a trial placement with scan before RTL freeze, and
       the floorplan takes LANES as a parameter. The trial placement set it
       to 2.
     - trial placement's placed-cell count in ``runs/``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With an identity depth map, a 720p 16 x 16 area can hold one block
       that samples depth 0 and one that samples depth 3 in the 1080p tree.
       No legal quadtree keeps every block within one depth of its own
       sample.
     - high
     - A legal co-located tree is built first from the samples (a node
       splits while it holds a deeper sample). The depth map and the
       one-depth band are taken against that tree, which always satisfies
       them.
     - model property check with this case; evaluator unit bench; ``depth``
   * - S2
     - After a lone reset the fetch engine may still hold frame N's first
       beat while the decision source starts frame N+1. Both frames have the
       same beat count, so every later ``smp_first`` falls in place and the
       samples stay one frame behind without an error.
     - high
     - The frame-start packet carries a 4-bit frame number and the sample port
       has ``smp_frame``. After a reset or an abort the block drops sample
       beats until a first beat with the active frame's number.
     - ``sync``
   * - S3
     - An error in mid-frame discards the rest of the frame's decisions, so
       the frame never drains and the next start packet waits for ever.
     - high
     - An error aborts the frame. The seed output finishes its packet, the
       frame state is cleared and the frame counts as drained.
     - ``malformed``
   * - S4
     - The seed stream has no framing, so a reset that cuts a seed packet
       leaves the encoders six beats out of step.
     - high
     - Registered ``seed_first`` on every header beat. A receiver drops an
       incomplete packet when ``seed_first`` arrives.
     - ``reset``
   * - S5
     - "Lowest rung" can be read as the smallest picture or the lowest number,
       which give two different sample orders on the standard ladder.
     - medium
     - The ready row of the lowest rung number is taken, rung 1 being the
       largest lower picture. The model prints the standard ladder's order.
     - model order printout and unit test
   * - S6
     - Checking the ladder at each configuration packet rejects a valid change
       from one ladder to another in rung order, and the frame then runs with
       a mixed ladder.
     - medium
     - Entries are stored unchecked. The whole ladder is checked at frame
       start, and a failing frame is rejected with ``dec_error`` held until a
       valid frame start.
     - ``malformed``; ``reconfig``

Checked and found sound by the same readings: the 26-cycle tree write does not
limit the full ladder, the lane clock-gate enable from ``smp_valid`` keeps
about 150 ps of slack on the planned floorplan, the SRAM read path and input
hold with the planned clock advance, the window sizes for the full ladder and
the area at 54%. IR drop and the power ratios rest on the first full run.

Release 1.1 reading
-------------------

The power recovery of release 1.1 (specification, *Release 1.1*) was read
against the requirements and the released design in one more pass, across
ordinary operation, limits and mode changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The SRAM gate's clock pin leads the SRAM pin by the gate and the
       buffer that must follow it, so an enable taken from the arbitrated
       ``ce_in`` has 35 to 55 ps less slack than the 33.9 ps of the worst
       SRAM input setup at SS in make_signoff_7. The band also narrows to
       windows of 6 to 30 ps, below the 33 ps by which a placement estimate
       missed, and the tap search traced only to SRAM pins.
     - high
     - The gate's enable is the bank's requests before arbitration or a
       pending read-modify-write write, a superset of ``ce_in``. The band's
       setup check covers the gate's enable pin, the tap step moves the
       gate's clock pin, and the band is judged on routed margins.
     - the clock tree check (advance and band by bank at SS and FF, setup
       at the gate enables) in ``runs/sram_advance.rst``; the bench; the
       fault ``sram_gate_without_write`` in the sign-off configuration
   * - P2
     - An upper gate that opens only on the accept stops ``input_row`` and
       ``row_one_valid`` after a frame's last beat, so the last block never
       leaves the lane and the workload run hangs. A free flop moved behind
       an enable without ``rst_n`` leaves ``smp_ready`` high in reset.
     - high (if adopted)
     - No gate is placed above other gates. The free control flops go
       behind gates whose enable is the reset term or any change of their
       next state, so they load in exactly the cycles in which they would
       change. The flops behind ``dec_ready``, ``smp_ready`` and
       ``seed_valid`` stay on the free clock.
     - ``make port-trace`` (ports of every bench case equal to release
       1.0's, seen to fail on a seed stream one cycle late); ``reset``; the
       four-state reset check
   * - P3
     - The 12% idle target needs at least 0.44 mW off idle, since what
       leaves the free tree also leaves full load. The SRAM branches alone
       give 0.1 to 0.2 mW. An SRAM limit of 4 mW at full load would not
       catch a store-wide enable (about 1.5 mW).
     - medium
     - The idle clock power was measured by part first
       (``runs/idle_clock.rst``) and the free flops and their subtree cut.
       The SRAM limits are 1.1 mW at idle and 1.5 mW at full load.
     - the own power check with the idle clock split and the SRAM estimate
       in each window

Release 1.2 reading
-------------------

The full-load recovery of release 1.2 (specification, *Release 1.2*) was
read against the requirements and release 1.1 in one more pass, across
ordinary operation, limits and mode changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Registers that copy an input in every cycle (``first_q``,
       ``frame_q`` and ``expected_first_q`` in the sequencer, the stores'
       pending bank registers) have no load condition but "always". With
       the accept as their enable, the gate stays closed while the bench
       drives ``smp_first`` with ``smp_valid`` low and the enable assertion
       fails; with "always" the gate never closes, idle included.
     - medium
     - These registers load only under the qualifier that their readers
       use (the lane accept, the read grant) and hold otherwise.
     - the enable assertion of every control gate in every bench case;
       ``make port-trace`` (12 of 12 equal to release 1.0); the fault
       ``control_gate_without_load``
   * - Q2
     - The free flops' own subtree (11 cells, 0.204 mW) brings
       ``dec_ready``, ``smp_ready`` and ``seed_valid`` at the far edges to
       the mean clock, and sign-off holds port registers within 50 ps of the
       mean. A variant judged on power alone at global route fails the
       port-register check in the release run.
     - medium
     - Every tree variant is judged on the port registers' arrival at SS
       and FF as well as on power.
     - sign-off's port-register check on make_signoff_12, the routed trial
       of the buffers below the gates, and on make_signoff_13, the release
       run (``runs/make_signoff.rst``); the free flops' subtree is kept as
       in release 1.1
   * - Q3
     - Two tree candidates cannot be judged at global route: without the
       SRAM taps make_signoff_9 reached 343.0 ps insertion and a least band
       margin of 2.3 ps. The ECO's leaf-slew guard upsized only BUFx8
       leaves, so a smaller leaf over 60 ps could fail sign-off's clock-pin
       slew at TT.
     - medium
     - A tree change enters a release run only after a routed trial of the
       combined change passes the own clock check, the slew check and the
       port-register check. The SRAM taps stay. The ECO's leaf guard takes
       every size of the builder's list to the next one.
     - the own clock check (insertion, skew, all eight bands at SS and FF)
       and sign-off's clock-pin slew check on make_signoff_12 and again on
       make_signoff_13, the release run; the leaf guard in ``flow/eco.tcl``
   * - Q4
     - The RTL and hold-buffer savings alone cannot reach 16.55 mW
       (17.057 - 0.32 - 0.18 = 16.557 mW, both gross figures of
       make_signoff_9), and a gate with the sample accept in its enable
       opens in every cycle of the full-load window.
     - high
     - Each candidate gets a net budget measured on release 1.1's routed
       layout. The registers that load on the accept sit behind the
       sequencer's beat gate, apart from its control group.
     - the full-load split by part of the tree on release 1.1's rebuild
       (``runs/full_load_clock.rst``) and the own power check on
       make_signoff_11, make_signoff_12 and make_signoff_13
       (``runs/make_signoff.rst``)

Release 1.3 reading
-------------------

The row-end flag of release 1.3 (specification, *Release 1.3*), made as an
ECO on release 1.2's routed database, was read against the requirements and
the released design in one more pass, across ordinary operation, limits and
mode changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the interface table changed only in the patch, which ``make``
       applies to a copy, the handed-off Interface specification still has
       no bit above 57 while the layout sets bit 58 on every row-end header
       (column 29 of each of the 17 rows of a 1080p rung). A receiver
       checked against the document rejects all of them.
     - high
     - The documents are edited in place. The header table has bit 58 as
       ``row_last`` from release 1.3, zero in earlier releases. The patch
       holds only the RTL and test change.
     - the interface table against the patched model's header
   * - E2
     - The edit assumed a net that carries ``head_row_end``. Its only reader
       is the ``rows_sent`` enable, so synthesis may have merged the head
       multiplexer into it. Rebuilding it from the four queue row-end bits
       and the head pointer takes about two more cells and six more source
       nets, over goals of 3 cells and 10 nets fixed in advance.
     - high
     - The source nets are found on release 1.2's netlist by function and
       rebuilt from the registers where no net carries them. The goals come
       from the edit's own count, written beside them, under upper bounds
       of 8 cells and 20 nets.
     - the ECO script's report of the edit; ``equiv`` and ``rtl`` on the
       ECO layout; the ``[frozen]`` goals
   * - E3
     - Bit 58 was exempt from the port trace only on header beats. The
       output register also holds a header with ``seed_valid`` low, in the
       cycle after a header is accepted when the tree beat is late, and
       through a reset whose first edge loaded a row-end header (``seed_valid``
       clears from the pin a cycle ahead of the rest of the block). A correct
       ECO fails the comparison there.
     - medium
     - Bit 58 is exempt in every cycle in which the output register holds a
       header, valid or not, and follows the model there. The patched bench
       adds a case with a reset in the cycle that loads a row-end header.
     - ``make eco-port-trace`` on the ECO's runs, seen to fail on one header with
       bit 58 wrong and on one vector beat with bit 58 changed; the new
       reset case in the patched bench
   * - E4
     - Only the queue-head path was to be timed. The new gate adds a stage to
       every path into ``seed_data[58]``, the tree and vector beats from the
       store read registers included, and with no cell moved or resized only
       a hold buffer can repair it. Hold at FF was not read before the cell
       count was fixed.
     - medium
     - Before the edit we read on release 1.2's database, with sign-off's
       extraction, the worst setup slack at SS into that D pin, and the
       setup slack at SS and hold slack at FF of the queue-head and
       ``start_packet`` paths into ``seed_data[57:0]``. The old D net goes on the late-arriving input.
     - the timing reading in the ECO's run record; sign-off's ``slack`` on
       the ECO layout
   * - E5
     - The rebuilt base was to equal make_signoff_13's final DEF, but routed
       databases are not committed and that run left no checksum, so a
       clean-checkout run has nothing to compare with.
     - low
     - Checksums of make_signoff_13's final netlist and DEF, with the run's
       thread and core settings, are recorded before the ECO work, and the
       release run compares the rebuilt base with them.
     - the checksums in ``runs/release_1.2.sha256``; the release run's
       comparison

The edit's logic was found sound in the same pass. Bit 58's old next state
is 0 whenever ``start_packet`` is high, so ORing in ``start_packet`` AND
``head_row_end`` forms the new header and leaves tree and vector beats alone.
``start_packet`` is low in reset, so the first header after a reset is formed
normally.
