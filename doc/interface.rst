Interface specification
=======================

``lps`` takes the top-rung CTU decisions of one 2160p channel at a time and
seeds the five lower rungs of its ladder. For every lower-rung CTU it sends
quarter-pel seed vectors scaled from the top rung and a partition tree refined
from the rung above. The refinement costs three candidate trees with SATD of
sample blocks that the fetch engine sends.

Everything a testbench needs is given here. Numbers are decimal unless written
as ``0x``. Bit fields are written ``[msb:lsb]``. Reserved bits of an input are
ignored, reserved bits of an output are zero.

Rungs are numbered 0 (the top rung, 2160p in the product) to 5. Rung 1 is the
largest lower picture (1080p in the product) and rung 5 the smallest (234p).
"Lower" always means a higher rung number.

Ports
-----

Every port is timed to the rising edge of ``clk_core``. A transfer on a stream
happens in a cycle in which its valid and ready are both high. A source may
drop valid before its beat is taken. The block holds ``seed_valid``,
``seed_first`` and ``seed_data`` until the beat is taken, except in reset.

=============  ====  =====  =====================================================
port           dir   width  meaning
=============  ====  =====  =====================================================
clk_core       in    1      the only functional clock, 1.0 GHz
rst_n          in    1      synchronous reset, active low
dec_valid      in    1      decision stream beat valid
dec_ready      out   1      decision stream ready
dec_first      in    1      first beat of a packet
dec_data       in    128    decision stream beat
dec_error      out   1      error flag, sticky until a valid frame start
smp_valid      in    1      sample beat valid
smp_ready      out   1      sample port ready
smp_first      in    1      first beat of a frame's samples
smp_frame      in    4      frame number, valid with ``smp_first``
smp_data       in    640    sample beat
seed_valid     out   1      seed beat valid
seed_ready     in    1      seed stream ready
seed_first     out   1      first beat (header) of a seed packet
seed_data      out   128    seed beat
scan_en        in    1      scan shift enable, also every clock gate's test enable
scan_in        in    16     scan chain inputs
scan_out       out   16     scan chain outputs
=============  ====  =====  =====================================================

Every output comes straight from a flip-flop. ``dec_ready``, ``smp_ready``,
``seed_valid`` and ``seed_first`` do not depend combinationally on any input.
``scan_en`` must be low in functional operation.

Reset
-----

``rst_n`` low for at least 4 consecutive cycles resets the block. From the
first rising edge at which ``rst_n`` is sampled low, and for as long as it
stays low, ``dec_ready``, ``smp_ready`` and ``seed_valid`` are low, so no
transfer happens on any stream while the block is in reset. In the first cycle
after the edge that samples ``rst_n`` high, the ready outputs are still low.
``dec_ready`` is low at the first edge that samples ``rst_n`` high and high
from the second.

After reset:

* no rung is configured, no frame is active and ``dec_error`` is low;
* the decision input discards beats until a beat with ``dec_first`` set starts
  a configuration or frame-start packet;
* the sample port discards beats until the first beat of the frame in progress
  (see *Errors and recovery*).

The neighbours need no reset of their own. A seed packet cut short by the
reset is left incomplete on the seed stream, and a receiver discards an
incomplete packet when it sees ``seed_first`` set.

The contents of the SRAMs are not cleared by reset and are never sent before
they have been written in the current frame.

Decision stream
---------------

A packet starts with a beat whose ``dec_first`` is set. Its type is
``dec_data[127:124]``.

==== ==================  =====
type packet              beats
==== ==================  =====
1    configuration       1
2    frame start         1
3    CTU                 9
==== ==================  =====

Configuration packet
~~~~~~~~~~~~~~~~~~~~

It writes the entry of one lower rung. Entries are stored as given and are
checked together at the next frame start.

===========  =======  =====================================================
field        bits     meaning
===========  =======  =====================================================
type         127:124  1
rung         122:120  1 to 5 (0, 6 and 7 are an unknown packet)
ratio        119:104  scale ratio against the top rung, unsigned Q0.16
width        103:92   picture width in pixels
height       91:80    picture height in pixels
depth_map    79:72    seed depth for each depth i of the rung above,
                      entry i in bits [73+2i:72+2i]
lambda       71:56    unsigned Q8.8
rate         55:24    bits per CU at depth d, entry d in bits [31+8d:24+8d]
===========  =======  =====================================================

Frame-start packet
~~~~~~~~~~~~~~~~~~

============  =======  =====================================================
field         bits     meaning
============  =======  =====================================================
type          127:124  2
channel       122:120  0 to 7
top_width     119:108  top picture width in pixels
top_height    107:96   top picture height in pixels
frame         95:92    frame number, compared with smp_frame; must differ
                       from the number of every earlier frame whose first
                       sample beat may still be offered
============  =======  =====================================================

CTU packet
~~~~~~~~~~

One top-rung CTU (64 x 64 pixels), in raster order over the top picture. The
header beat:

===============  =======  ==============================================
field            bits     meaning
===============  =======  ==============================================
type             127:124  3
ctu_x            123:118  CTU column
ctu_y            117:112  CTU row
last_in_frame    111      set on the last CTU of the frame only
split            84:64    split flags, see below
===============  =======  ==============================================

Beats 1 to 8 each carry two unit records, unit ``2k-2`` in bits [63:0] and unit
``2k-1`` in bits [127:64] of beat ``k``. Unit ``i`` is the 16 x 16 unit at
column ``i mod 4`` and row ``i div 4`` of the CTU. A unit record:

=========  =====  ========================================
field      bits   meaning
=========  =====  ========================================
mv_x       15:0   horizontal vector, signed, quarter-pel
mv_y       31:16  vertical vector, signed, quarter-pel
ref_idx    35:32  reference index
mode       37:36  prediction mode, passed through
=========  =====  ========================================

Split flags: bit 0 splits the 64 x 64 CTU, bits 1 to 4 split its four 32 x 32
quadrants and bits 5 to 20 the sixteen 16 x 16 nodes, node ``4q + s`` being
quadrant ``s`` of 32 x 32 quadrant ``q``. Quadrants are numbered 0 top left,
1 top right, 2 bottom left, 3 bottom right. A flag under a node that is not
split is ignored.

Trees
-----

A tree gives a depth from 0 to 3 to each of the 64 8 x 8 blocks of a CTU.
Block ``b = 8 by + bx`` holds its depth in bits [2b+1:2b] of a 128-bit tree
word. Depth 0 is one 64 x 64 CU, depth 3 an 8 x 8 CU. A tree is legal when,
for every block ``b`` with depth ``d``, all blocks of the depth-``d`` node that
contains ``b`` have depth ``d``.

The top tree of a CTU follows from its split flags. Block ``(bx, by)`` lies in
quadrant ``q = 2 (by div 4) + (bx div 4)`` and in its sub-quadrant
``s = 2 ((by div 2) mod 2) + ((bx div 2) mod 2)``. Its depth is 0 if bit 0 is
clear, else 1 if bit ``1 + q`` is clear, else 2 if bit ``5 + 4q + s`` is clear,
else 3.

Frames
------

A frame start is accepted when no frame is active. It is checked against the
stored entries (see *Accepted ladders*) before the next decision beat is
taken. If the ladder is accepted, ``dec_error`` is cleared and the frame
becomes active with its channel and frame number. If not, ``dec_error`` is
set, the CTU packets that follow are discarded, and the block waits for the
next configuration or frame-start packet.

While a frame is active, configuration and frame-start packets are held at the
input (``dec_ready`` low once the input buffer is full) until the frame has
drained, which is when the seed output has sent the last beat of the frame's
last seed packet. Configuration therefore changes only between frames, and a
channel switch is a frame start.

The top picture has ``C0 = ceil(top_width / 64)`` CTU columns and
``R0 = ceil(top_height / 64)`` rows. Rung ``r`` has ``Cr = ceil(width / 64)``
columns and ``Rr = ceil(height / 64)`` rows.

Accepted ladders
~~~~~~~~~~~~~~~~

A frame start is accepted only if all of the following hold. Otherwise the
frame is rejected.

* Every rung 1 to 5 has been configured since reset.
* ``1 <= top_width, top_height <= 4095``.
* For every rung, ``width >= 16`` and ``height >= 16``.
* Ratios fall strictly from rung to rung: ``0x10000 > ratio1 > ratio2 > ... >
  ratio5 >= 0x0800``.
* Every depth map entry ``i`` is ``i - 1``, ``i`` or ``i + 1``, within 0 to 3.
* Each rung's size agrees with its ratio: ``|width - ((top_width * ratio) >>
  16)| <= 16`` and the same for the height.
* The stores fit: ``16 (C1 + ... + C5) <= 1536`` and
  ``4 C0 + 3 (C1 + ... + C5) <= 512``.
* The evaluation order completes within the windows (see *Checking a ladder*
  under *Evaluation order*).

Position mapping
----------------

One mapping serves the scaler, the tree sampling and the readiness rules. At
frame start the block derives, for each lower rung ``r``:

* ``inv_r = floor(2^32 / ratio_r)``, the top position of a rung-``r`` position
  in Q16.16;
* ``q_r = floor(ratio_(r-1) * 2^16 / ratio_r)`` with ``ratio_0 = 0x10000``, the
  position in rung ``r - 1`` of a rung-``r`` position in Q16.16. Note that
  ``q_1 = inv_1``.

A rung-``r`` pixel coordinate ``p`` maps to top coordinate
``T_r(p) = (p * inv_r) >> 16`` and to rung ``r - 1`` coordinate
``U_r(p) = (p * q_r) >> 16``. A mapped coordinate is clamped to the last pixel
of the target picture (``top_width - 1`` or the width of rung ``r - 1`` minus
one, and likewise for heights).

Seed vectors
------------

A lower-rung 16 x 16 unit at unit column ``ux`` and row ``uy`` is in the
picture if ``16 ux < width`` and ``16 uy < height``. Its centre is
``(16 ux + 8, 16 uy + 8)``. Its source is the top unit under the mapped
centre ``(T_r(16 ux + 8), T_r(16 uy + 8))``, clamped.

Its record keeps ``ref_idx`` and ``mode`` of the source unit and scales each
vector component ``v`` by the ratio:
``m = (|v| * ratio + 0x8000) >> 16``, then ``v' = m`` if ``v >= 0`` and
``-m`` otherwise, saturated to -32768 .. 32767. This rounds half away from
zero to quarter-pel. Units outside the picture are sent as all-zero records.

Refinement
----------

For each lower-rung CTU the block builds four trees.

Samples. For block ``(bx, by)`` of CTU ``(c, j)`` in rung ``r``, with pixel
position ``x = 64 c + 8 bx``, ``y = 64 j + 8 by``: if ``x >= width`` or
``y >= height`` the sample is 3. Otherwise the block's centre
``(x + 4, y + 4)`` is mapped by ``U_r`` (clamped) into rung ``r - 1``, and the
sample is the depth of the block of rung ``r - 1``'s refined tree (for
``r = 1``, the top tree) that holds the mapped point.

Co-located tree ``K``. A node at depth ``d`` (64, 32, 16 or 8 pixels) is a leaf
if every sample inside it is at most ``d``. Every block takes the depth of the
leaf that holds it. ``K`` is legal and ``K(b) >= sample(b)``.

Seed ``S``. Each block first takes ``depth_map[K(b)]``. This is made legal by
the same rule: a node at depth ``d`` is a leaf if every mapped depth inside it
is at most ``d``. The result satisfies ``|S(b) - K(b)| <= 1`` for every block.

Split ``P``. Every leaf of ``S`` at depth ``d < 3`` whose blocks all have
``K(b) >= d`` becomes its four children at depth ``d + 1``. Other leaves stay.

Merge ``M``. Every node at depth ``d - 1 >= 0`` whose 4 children are all leaves
of ``S`` at depth ``d``, and whose blocks all have ``K(b) <= d``, becomes one
leaf at depth ``d - 1``. Other leaves stay. Note that the nodes so merged
never overlap.

``S``, ``P`` and ``M`` are legal, and every block of each lies within one depth
of ``K``.

Cost. For candidate ``t`` in seed, split, merge:

* ``bits_t`` is the sum of ``rate[d]`` over the leaves (CUs) of the tree,
  where a leaf at depth ``d`` covers ``4^(3 - d)`` blocks;
* ``satd_t`` is the sum of the 96 block SATDs of that candidate (below);
* ``cost_t = satd_t + ((lambda * bits_t + 128) >> 8)``.

The lowest cost wins. On a tie the earlier of seed, split and merge wins. The
winning tree is the CTU's refined tree.

Sample port
-----------

The block has two SATD lanes (LANES = 2). A sample beat holds one row of eight
source and eight prediction samples for each lane. Lane ``k`` (0 or 1) uses
bits ``[160k+159:160k]``: source sample ``i`` in bits ``[160k+10i+9:160k+10i]``
and prediction sample ``i`` in ``[160k+80+10i+9:160k+80+10i]``, all unsigned
10-bit. Lane 0 therefore takes bits [159:0] and lane 1 bits [319:160]. Bits
[639:320] belong to lanes that are not built and are ignored.

For every lower-rung CTU, in evaluation order, the fetch engine sends 1,152
beats (2,304 / LANES). They carry the 288 blocks of the CTU's three
candidates: block ``n = 96 t + m`` is block ``m`` (0 to 63 luma in raster
order, 64 to 79 Cb, 80 to 95 Cr) of candidate ``t`` (0 seed, 1 split,
2 merge). Block ``n`` goes to lane ``n mod 2`` in group ``n div 2`` (0 to 143),
and group ``g`` occupies beats ``8g`` to ``8g + 7`` of the CTU, one block row a
beat, row 0 first. For example, the seed's last Cr block (``n = 95``) is sent
in lane 1 in beats 376 to 383, the split candidate's first luma block
(``n = 96``) in lane 0 in beats 384 to 391, and the merge candidate's last Cr
block (``n = 287``) in lane 1 in beats 1,144 to 1,151. Samples outside the
picture are zero in both source and prediction. A chroma sample (x, y) lies
outside when 2x >= width or 2y >= height.

The SATD of a block is ``(sum + 2) >> 2``, where ``sum`` is the sum of the
absolute values of the unnormalized 8 x 8 Hadamard transform of source minus
prediction.

The first beat of a frame carries ``smp_first`` set and the frame number in
``smp_frame``. Every other beat has ``smp_first`` clear. ``smp_ready`` is high
only while a started CTU of the active frame still takes beats.

Evaluation order
----------------

Lower-rung CTUs are evaluated in an order that depends only on the accepted
configuration. Rows are issued whole, the CTUs of a row in raster order.

For rung ``r`` and its row ``j``:

* ``need_top(r, j)``: let ``u`` be the last in-picture unit row of CTU row
  ``j`` (``min(4j + 3, ceil(height / 16) - 1)``); it is the top row
  ``T_r(16u + 8) >> 6``, clamped.
* ``need_up(r, j)``: let ``e`` be the last in-picture block row
  (``min(8j + 7, ceil(height / 8) - 1)``); it is the rung ``r - 1`` row
  ``U_r(8e + 4) >> 6``, clamped.
* ``first_up(r, j)``: the rung ``r - 1`` row ``U_r(64j + 4) >> 6``, clamped.

With ``n_r`` rows of rung ``r`` issued so far, the next row ``j = n_r`` is
ready at step ``t`` when all of these hold:

* ``need_top(r, j) <= t``;
* for ``r = 1``, ``need_up(1, j) <= t``, and for ``r >= 2``,
  ``need_up(r, j) < n_(r-1)``;
* ``j < 3``, or ``r = 5``, or ``n_(r+1) = R_(r+1)``, or
  ``first_up(r + 1, n_(r+1)) > j - 3``.

Step ``t`` runs for ``t = 0 .. R0 - 1``, each once the top CTUs of row ``t``
have been received and scaled. Within a step the block repeatedly issues the
ready row of the lowest rung number, until no row is ready. Readiness counts
issued rows only, never time.

Standard ladder (3840 x 2160 top; 1920 x 1080, 1280 x 720, 960 x 540,
640 x 360, 416 x 234; ratios 0x8000, 0x5555, 0x4000, 0x2AAA, 0x1BBB): the
reference model prints the full row order (``python3 model/lps_model.py
order --standard``), which is part of this specification.

A CTU may still wait before its first sample beat, because the trees it
samples must have been written and the tree slot it will write must have been
sent by the seed output. Such waits change timing, never the order.

Checking a ladder
~~~~~~~~~~~~~~~~~

Because readiness counts issued rows only, the block can run the steps at
frame start without data, and it does so to check the ladder. Before the rows
of step ``t`` are issued, top row ``t`` must find room in the windows that the
scaler writes:

* the top tree slot: ``t < 4``, or ``n_1 = R_1``, or
  ``first_up(1, n_1) > t - 4``;
* a vector slot in every rung: ``n_r + 2 >= R_r``, or
  ``first_top(r, n_r + 2) > t``, where ``first_top(r, j)`` is the top row
  ``T_r(64j + 8) >> 6``, clamped.

The ladder is accepted if both hold at every step and every row has been
issued after step ``R0 - 1``. In a running frame the same conditions only make
the scaler wait. The reference model's ladder sweep checks, on explicit rings
of row slots, that an accepted ladder never deadlocks and never overwrites a
row that is still needed.

Bounds on the rung-to-rung ratios cannot replace this check. A ladder of 1080,
720, 540, 432 and 234 lines under a 2160-line top passes, one of 720, 648,
576, 504 and 432 lines fails, and ladders within 1% of the standard ratios
fail for some picture sizes. For example, a top of 3624 x 2002 with rungs of
1802 x 996, 1214 x 670, 900 x 498, 608 x 336 and 394 x 218 (ratios 0x7F51,
0x55BF, 0x3F99, 0x2AE1 and 0x1BC3) stops at top row 28.

Seed output
-----------

For every lower-rung CTU, in evaluation order, the block sends a packet of
ten beats. ``seed_first`` is set on beat 0 only.

Beat 0, the header:

=============  =======  =============================================
field          bits     meaning
=============  =======  =============================================
channel        2:0      from the frame start
rung           5:3      1 to 5
ctu_x          11:6     CTU column in the rung
ctu_y          17:12    CTU row in the rung
candidate      19:18    0 seed, 1 split, 2 merge
cost           51:20    cost of the winning candidate
first          52       first packet of the frame
last           53       last packet of the frame
frame          57:54    frame number
row_last       58       last CTU of its row in the rung
                        (``ctu_x = Cr - 1``), from release 1.3
=============  =======  =============================================

``row_last`` is clear on every other packet. Release 1.2 and earlier send
bit 58 as zero.

Beat 1 is the refined tree word. Beats 2 to 9 are the seed vector words: beat
``2 + k`` holds units ``2k`` (bits [63:0]) and ``2k + 1`` (bits [127:64]),
numbered as in the CTU packet, in the record format of the decision stream
with the scaled vectors.

Errors and recovery
-------------------

These are errors. Each sets ``dec_error``:

* a decision beat with ``dec_first`` set where a CTU packet's beats 1 to 8 are
  expected, or clear where a packet start is expected;
* an unknown type or rung;
* a CTU packet while no frame is active, or out of raster order, or whose
  ``last_in_frame`` does not match its position;
* a configuration or frame-start packet while the active frame still expects
  CTU packets;
* a frame start that is rejected;
* a sample beat whose ``smp_first`` or ``smp_frame`` disagrees with its place:
  the first beat of the frame without ``smp_first`` or with another frame
  number, or a later beat with ``smp_first`` set.

A sample error aborts the active frame, and so does a decision-stream error
that comes before the frame's last CTU packet is complete. A decision-stream
error after that packet only sets ``dec_error``, and the frame drains and
completes. When a frame is aborted, the seed output finishes the packet it is
sending, the frame's queues, windows, scoreboards, lanes and evaluator are
cleared, and the frame counts as drained.

After an error the decision input discards beats until one with ``dec_first``
set starts a configuration or frame-start packet. A beat with ``dec_first`` set
that raised the error itself (one that cuts a CTU packet short, or a
configuration or frame-start packet inside a frame) is the first beat so
examined. While the decision input discards, only a configuration packet with
an unknown rung sets ``dec_error``.

``dec_error`` rises two cycles after the beat in error is examined, and an
aborted frame starts no seed packet later than that. After the beat in error is
examined, the sample port still takes beats for one more cycle after a sample
error, and for three more after a decision-stream error (up to the edge after
``dec_error`` rises), and drops them. A sample beat is examined when it is
taken. A decision beat is examined when it reaches the head of the
input buffer and no frame start is being checked. With no beat waiting ahead
of it, that is at its transfer.

The sample port discards beats after an abort or a reset until the first beat
of the next active frame. While it discards, ``smp_ready`` is high only when a
frame is active and its first CTU may start. Beats without ``smp_first``, and
beats whose ``smp_frame`` differs from the active frame's number, are accepted
and dropped. The first beat with ``smp_first`` set and the active frame's
number is taken as the frame's first beat. Samples of an older frame are so
never costed against a newer frame's trees. The fetch engine may offer a
frame's first beat before the block has accepted the frame start.
``smp_ready`` stays low until the frame's first CTU may start.

``dec_error`` stays set until a frame start is accepted.

Stores
------

The six vector SRAMs form one store of 1,536 words (bank = address bits
[10:8]). The two tree SRAMs form one store of 512 words (bank = address bit 8).
Rung ``r``'s vector window is a ring of two CTU rows, eight words per CTU,
starting at ``16 (C1 + ... + C(r-1))``: the word of unit ``i`` of CTU
``(c, j)`` is ``16 (C1 + .. + C(r-1)) + 8 Cr (j mod 2) + 8c + (i div 2)``. The
tree store holds the top rung's ring of four rows at 0 (CTU ``(c, j)`` at
``C0 (j mod 4) + c``) and each lower rung's ring of three rows at
``4 C0 + 3 (C1 + .. + C(r-1)) + Cr (j mod 3) + c``.

A vector row is free for reuse once the seed output has sent it. A tree row is
free once the rows of the rung below that sample it have read it and the seed
output has sent it. The scaler finishes a top row only when every vector row
it writes has a free slot, and it writes top row ``t`` only when no rung-1 row
that samples top row ``t - 4`` or an earlier one is still to be evaluated.

A vector word holds two units. A word whose units come from one top CTU is
written whole. Otherwise the scaler writes one half by read-modify-write, and
the store holds off every other access to that bank from the read until the
write. Requests that meet on one bank in one cycle are served in this order:

==============  =====================================  ==========
store           requester                              priority
==============  =====================================  ==========
tree            evaluator write of a refined tree      1
tree            seed output read                       2
tree            tree sampling read                     3
tree            scaler write of a top tree             4
vector          read-modify-write in progress          1
vector          seed output read                       2
vector          scaler write                           3
==============  =====================================  ==========

The refined tree of a CTU is written at most 26 cycles after its last sample
beat is accepted. A CTU that samples that tree starts only after the write.
