gftt interface
==============

The block has three streaming ports on ``clk_core`` (pixels in, tracked
features in, features out), a byte-wide register ring on ``clk_ring``, and scan
pins. The function behind the ports, the frame sequencing and the reset and
error cases are specified in ``doc/plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 9 10 51

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1,176 ps
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - ring clock, 5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - south
     - core reset, active low, at least 4 cycles
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     - south
     - ring reset, active low, at least 4 cycles
   * - ``pix_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - pixel offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - pixel taken when both are high
   * - ``pix_data``
     - in
     - 8
     - ``clk_core``
     - west
     - pixel value
   * - ``pix_sof``
     - in
     - 1
     - ``clk_core``
     - west
     - first pixel of a frame
   * - ``pix_eol``
     - in
     - 1
     - ``clk_core``
     - west
     - last pixel of a row
   * - ``pix_eof``
     - in
     - 1
     - ``clk_core``
     - west
     - last pixel of a frame
   * - ``pix_cam``
     - in
     - 2
     - ``clk_core``
     - west
     - camera of the frame
   * - ``trk_valid``
     - in
     - 1
     - ``clk_core``
     - east
     - tracked feature offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk_core``
     - east
     - tracked feature taken when both are high
   * - ``trk_data``
     - in
     - 32
     - ``clk_core``
     - east
     - ``{y[15:0], x[15:0]}`` in whole pixels
   * - ``trk_last``
     - in
     - 1
     - ``clk_core``
     - east
     - last word of a tracked set
   * - ``trk_cam``
     - in
     - 2
     - ``clk_core``
     - east
     - camera of the set, read on its first word
   * - ``feat_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - feature word offered
   * - ``feat_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - feature word taken when both are high
   * - ``feat_data``
     - out
     - 48
     - ``clk_core``
     - east
     - feature word
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - south
     - ring byte offered
   * - ``ring_in_ready``
     - out
     - 1
     - ``clk_ring``
     - south
     - ring byte taken when both are high
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - south
     - ring byte
   * - ``ring_in_first``
     - in
     - 1
     - ``clk_ring``
     - south
     - command byte of a packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - south
     - ring byte offered to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ``clk_ring``
     - south
     - ring byte taken when both are high
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - south
     - ring byte
   * - ``ring_out_first``
     - out
     - 1
     - ``clk_ring``
     - south
     - command byte of a packet
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs, stitched in the layout (tied low in the RTL)

Transfers
---------

A transfer happens at a rising clock edge at which valid and ready are both
high. A source that has raised valid keeps it and its data unchanged until the
transfer, and the block's own outputs follow the same rule. Every input pin is
sampled by a flop and every output pin is driven by a flop, so ready never
depends on valid in the same cycle.

Inside a frame the pixel port takes one pixel a cycle, with ``pix_ready``
high, except while an early ``pix_eof`` is followed by internal zeros.
``trk_ready`` rises at the fourth ``clk_core`` edge after the ``pix_sof``
transfer, so the first tracked word of a frame can be taken at the fifth edge.
After each transfer ``trk_ready`` is low for at least two cycles, so the port
takes at most one word every three cycles, and it stays low while the word's
disc is marked. The table gives the time for each word, with ``R`` the disc
radius in squares and ``n`` the number of grid words that the disc engine
visits (specification, Occupancy grid and disc, and Disc engine). The engine
visits one grid word for each group of four grid rows and each 64 squares of
columns that the disc's bounding square touches, so ``n`` is at most
``(ceil(R / 2) + 1) * (ceil(R / 32) + 1)``, which is 18 at ``R = 16`` and 99 at
``R = 63``, and less where the frame's edge cuts the disc.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - tracked word
     - ``trk_ready`` low after its transfer, cycles
   * - outside the frame, or in a set of another camera
     - 2
   * - marks a disc
     - ``2n + 5``
   * - taken at the fifth edge after the ``pix_sof`` transfer
     - as above, plus ``max(0, 2R - 2)`` while the table of disc half widths
       is built

With ``n`` at its bound, the longest time is ``2n + 3 + max(2, 2R)`` cycles,
which is 71 at ``R = 16`` and 327 at ``R = 63``. After the last word of the
frame's own set ``trk_ready`` stays low until the next frame starts.

Each reset pin is sampled by two flops. The ready and valid outputs of a
domain fall at the first edge at which its synchronized reset is high, which
is two edges after the pin is first sampled low. A transfer taken in the
cycles up to that edge may be lost. This is specified, because after a core
reset every pixel up to the next ``pix_sof`` is discarded, and after a ring
reset every byte up to the next one with ``first`` set. While a domain is in
reset, and until its logic can take data, its ready outputs are low and its
valid outputs are low.

``ring_in_ready`` is high no later than 4 ``clk_ring`` cycles after
``rst_ring_n`` rises, unless the ring output is held. After a core reset the
grid is cleared in 256 cycles, and ``pix_ready`` rises about 260 ``clk_core``
cycles after ``rst_core_n`` rises, once the clear is done and a configuration
copy has been loaded. ``trk_ready`` stays low until a frame starts, and
``feat_valid`` stays low until the next frame's words.

Feature word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47 to 32
     - ``frame``, frames of this camera started since the core reset before
       this one, modulo 2^16
   * - 31
     - ``last``, set on the frame's last word
   * - 30 to 29
     - ``camera``
   * - 28 to 21
     - ``code``, score code
   * - 20 to 11
     - ``y``
   * - 10 to 0
     - ``x``

A frame with no accepted feature sends the one word ``{frame, 1, camera, 0, 0,
0}``. Every frame sends exactly one word with ``last`` set, unless a core
reset cuts it.

Ring packets
------------

A packet is two bytes, a command byte with ``first`` set and a data byte with
``first`` clear. The command byte is ``{write[7], node[6:4], register[3:0]}``,
and this block's node address is 1. The node forwards every byte in order,
after a latency of its own.

The node performs a packet at the ``clk_ring`` edge at which it offers the
packet's data byte at ``ring_out``. A read returns the register as it stands
before that edge, and a write takes effect at that edge. This is the edge after
the node takes the data byte if its output is free, or a later one while
``ring_out_ready`` holds the output.

* A read addressed to node 1 is forwarded with its data byte replaced by the
  register value.
* A write addressed to node 1 writes the data byte and is forwarded unchanged.
* Packets for other nodes are forwarded unchanged.
* A command byte followed by another command byte is forwarded unchanged and
  performs nothing, and the second byte starts a new packet. A data byte that
  follows no command byte is forwarded unchanged and performs nothing.
* A node leaving reset discards bytes until one with ``first`` set, and does
  not forward the discarded bytes.

Registers
---------

Registers are byte wide on ``clk_ring``. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 56 20

   * - reg
     - name
     - bits
     - reset value
   * - 0
     - THRESH_LO
     - ``threshold[7:0]``
     - 0x00
   * - 1
     - THRESH_HI
     - ``threshold[15:8]``
     - 0x01 (threshold 256)
   * - 2
     - DISTANCE
     - ``distance[7:0]``, minimum distance in pixels
     - 0x08
   * - 3
     - BUDGET_LO
     - ``budget[7:0]``
     - 0x00
   * - 4
     - BUDGET_HI
     - ``budget[10:8]`` in bits 2 to 0
     - 0x01 (budget 256)
   * - 5
     - WIDTH_LO
     - ``width[7:0]``
     - 0x00
   * - 6
     - WIDTH_HI
     - ``width[10:8]`` in bits 2 to 0
     - 0x05 (width 1,280)
   * - 7
     - HEIGHT_LO
     - ``height[7:0]``
     - 0x20
   * - 8
     - HEIGHT_HI
     - ``height[9:8]`` in bits 1 to 0
     - 0x03 (height 800)
   * - 9
     - COMMIT
     - write commits (data ignored), read gives ``pending`` in bit 0
     - 0x00
   * - 10
     - STATUS
     - bit 0 ``framing_error``, bit 1 ``camera_mismatch``, bit 2
       ``refused_size``; writing 1 to a bit clears it
     - 0x00
   * - 11
     - MARGIN
     - ``margin[7:0]``, candidate margin ``M`` in pixels (from release 1.2;
       before it, register 11 reads 0 and ignores writes)
     - 0x00
   * - 12 to 15
     -
     - read 0, write ignored
     -

Reads of registers 0 to 8 and 11 return the bytes as written, with the unused
bits of registers 4, 6 and 8 read as 0. A commit does not change them. MARGIN
joins the committed set, the transfer copy and the core's
loaded copy with the other fields, under the same rules for commits, transfers
and both resets (``doc/plan.rst``, Configuration and status, and Resets), and a
frame applies it from its start (``doc/plan.rst``, Candidates). The size check
does not read it. Release 1.1 ignored writes to register 11, which now take
effect at the next commit, so software written for release 1.1 must leave
register 11 at 0x00 or write it with at most ``B`` (3 at ``WINDOW`` 3). ``pending`` is high while a committed set has not yet been sent
to the core.

Status flags
------------

.. list-table::
   :header-rows: 1

   * - flag
     - domain
     - set by
     - cleared by
   * - ``framing_error``
     - core
     - pixel tags that do not match the count (``doc/plan.rst``, Error cases)
     - STATUS bit 0, core reset
   * - ``camera_mismatch``
     - core
     - a tracked set whose camera is not the frame's
     - STATUS bit 1, core reset
   * - ``refused_size``
     - ring
     - a commit with an illegal size
     - STATUS bit 2, ring reset

A core flag set at a ``clk_core`` edge reads 1 in every STATUS read that the
node performs 4 or more ``clk_ring`` cycles later. After a write that clears a
core flag, with no clear of that flag open, a STATUS read performed 8 or more
``clk_ring`` cycles after that write reads the flag as 0, unless the core set
it again. ``refused_size`` reads 1 from the cycle after the refused commit and
0 from the cycle after its clearing write.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - commit while a transfer is open
     - The committed set takes the new bytes and ``pending`` is set. The
       transfer copy does not change. When the handshake is idle again, the
       newest committed set is sent. A commit overtaken by a later one before
       its transfer starts never reaches the core.
   * - commit in the cycle a transfer starts
     - The transfer carries the set committed before that cycle, and
       ``pending`` stays set for the new one.
   * - two commits before a frame start
     - The frame uses the copy loaded at or before the edge that takes its
       ``pix_sof`` pixel. Which
       of the two that is depends on the transfer timing, so a test waits for
       ``pending = 0`` and 8 ``clk_ring`` cycles before it sends the frame.
   * - copy loaded around a ``pix_sof`` transfer
     - The frame uses the copy that stands after the edge that takes its
       ``pix_sof`` pixel. A copy loaded at that edge applies to the frame,
       and a copy loaded at a later edge applies from the next frame. This
       holds for every field of the copy, MARGIN too: a frame never mixes
       the margin of one copy with the size or threshold of another.
   * - commit of a new MARGIN while a frame streams in
     - The frame in progress keeps its margin. The new margin applies from
       the first frame whose ``pix_sof`` transfer comes at or after the edge
       that loads the copy.
   * - MARGIN that leaves no position (``2E >= W`` or ``2E >= H``, with
       ``E = max(B, M)`` and ``B`` = 3 at ``WINDOW`` 3)
     - The frame streams in and its walk runs as usual, and it sends only
       the empty-frame word.
   * - ring read of COMMIT while a transfer starts
     - The read returns ``pending`` as it stands at the edge at which the node
       performs the read. Both sides are in one clock domain, so the outcome
       is exact in simulation.
   * - ring read of a byte register after a commit
     - It returns the written byte. Commits never change the byte registers,
       and packets pass the node one at a time, so a read and a commit never
       fall in one cycle.
   * - write to a byte register during a transfer
     - It changes only the byte register, not the committed set or the
       transfer copy.
   * - STATUS clear while the core sets the same flag
     - A set in the cycle of the clear wins and the flag stays 1. A set after
       the clear leaves it 1. The order between the clear and a set in
       neighbouring cycles is free, and a test clears again after it has seen
       the flag at 1.
   * - STATUS clear while a clear of the same flag is open
     - The clear is held and sent as a new request when the open one has
       ended, so it is never lost. Several clears in that time are sent as
       one.
   * - STATUS write of several bits
     - Each bit is handled on its own as above.
   * - tracked word while a disc is marked
     - ``trk_ready`` is low and the word waits at the port.
   * - tracked set offered before the frame starts
     - ``trk_ready`` stays low until the fourth edge after the frame's
       ``pix_sof`` transfer, and the set then belongs to that frame.
   * - tracked set of another camera
     - It is taken whole through its ``trk_last``, marks nothing, sets
       ``camera_mismatch``, and the frame waits for another set. The core
       sets the flag at the third ``clk_core`` edge after the transfer of the
       set's first word, or later if that word waits for the table of disc
       half widths, and no later than ``max(3, 2R + 1)`` edges after the
       transfer of the set's last word (127 at ``R = 63``).
   * - tracked set offered after the frame's set is complete
     - ``trk_ready`` is low until the next frame starts.
   * - tracked set cut by a core reset
     - The set is not resumed. At the next frame its remaining words are
       taken as a set whose camera is the ``trk_cam`` of the first remaining
       word. A set of another camera is then dropped with
       ``camera_mismatch``, and a set of the frame's camera stands as the
       frame's set.
   * - ``feat_ready`` low during the walk
     - The walk pauses with the word held at the port. No word is lost or
       repeated, and the barrier lasts longer.
   * - pixels during the barrier
     - ``pix_ready`` is low and nothing is taken.
   * - pixel without ``pix_sof`` outside a frame
     - It is taken and discarded, and ``framing_error`` is set.
   * - ``pix_sof`` while ``need`` is high after a core reset
     - ``pix_ready`` is low until a copy is loaded.
   * - ring traffic during a core reset
     - The node forwards, reads and writes as usual. A commit starts a
       transfer that the core completes after its reset. A STATUS read shows
       the core flags as 0 once the reset has reached the ring through the
       synchronizer. A clear request completes after the reset.
   * - core traffic during a ring reset
     - Pixels, tracked sets and feature words go on, and the frame in
       progress keeps its configuration. MARGIN reads 0x00 after the reset,
       while the core keeps the margin of its loaded copy until the next
       transfer, which follows the next commit or the next core reset. Flags set in the core stay set and
       show in STATUS after the reset. The core keeps its loaded copy.
       ``ring_in_ready`` and ``ring_out_valid`` are low.
   * - both resets
     - Every register takes its reset value, and the first frame after the
       core reset runs with the reset configuration, whatever transfer was
       open or whatever the power-up state held. This holds when both pins
       are low together for at least two ``clk_core`` cycles, as when both
       fall in the same cycle and each is held for its minimum. The order in
       which the resets end is free.
