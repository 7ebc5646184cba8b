gftt design review
==================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Every finding was shown with a concrete failing
case and fixed in the plan, and none eases a requirement. Runs are named as
``+test=NAME`` of ``tb/gftt_tb.sv``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Back-to-back 192 x 64 frames. Only the walk held off the pixel port,
       so frame N+1 started one cycle after N's last pixel, before N's last
       band was flushed. N+1's tracked set went into the grid that N's walk
       was reading, N's grid clear then erased it, and at 1280 x 800 the
       frame start of N+1 cleared the non-empty flags and lost N's bands 0
       to 11.
     - high
     - A frame barrier holds ``pix_ready`` and ``trk_ready`` low from the
       frame's last pixel until drain, flush, walk, last output word and grid
       clear are done. The acceptance unit keeps the frame's camera, number,
       distance and budget to the end of its walk. The stall budget counts
       the whole barrier.
     - ``workload`` (four cameras, candidates beside tracked features of the
       same and the next camera), ``big_frames``
   * - R2
     - A step corner of contrast 150 at ``WINDOW`` 5 peaks at
       ``lambda`` = 157,500. Clipped to 16 bits, twelve positions read
       65,535, none was a strict maximum, and the strongest corner gave no
       candidate.
     - high
     - The score is ``lambda >> S`` with the least ``S`` that never
       saturates (4, 5, 6 for ``WINDOW`` 3, 5, 7), and the threshold applies
       to that score.
     - ``contrast``
   * - R3
     - Maxima at x = 63 and x = 65 in one row reach the heap two cycles
       apart. The single-port heap RAM could not write back cell 0 and
       return cell 1 in time, so the second candidate was compared with the
       wrong heap.
     - high
     - The next cell's heap is fetched into a second register set before the
       cell edge, and this fetch has priority over flush reads.
     - ``heap_edges``
   * - R4
     - 12,288 / (12,288 + 647) = 94.998%, so a limit of 647 stalled cycles
       passes a frame that misses 95%. The same holds for 53,900 at
       1280 x 800.
     - medium
     - The limits are 646 and 53,894 stalled cycles a frame.
     - ``workload`` prints ``FIGURE pixel_cycles_pct`` against a minimum of
       95
   * - R5
     - A gate-level simulation starts the grid RAMs at all ones or at random,
       and a core reset in mid-frame leaves discs behind. The first frame
       then dropped every candidate or about half of them. A heap word read
       before its first write failed the same way.
     - high
     - After each core reset the four grid RAMs are cleared in parallel
       before either input port is ready. A cell's heap counts as empty until
       it is written in the current band.
     - ``core_reset`` on RTL and on the synthesized and final netlists
   * - R6
     - With a toggle request and acknowledge, a core reset after an even
       number of commits left nothing to send and ``pix_ready`` never rose.
       A ring reset alone after an odd number sent the reset values. A commit
       just after a core reset changed the set while the core captured it.
     - high
     - Four-phase handshake on levels. The core holds ``need`` from its reset
       until it has a copy, the ring freezes the copy it sends while its
       request is high, and each side idles its levels in its own reset.
     - ``core_reset`` (odd and even numbers of commits), ``ring_reset``,
       ``config`` (commits around the end of a core reset)
   * - R7
     - A ring reset after the node had taken a command byte made it take the
       data byte as the next command, and every later packet was decoded
       with command and data swapped.
     - high
     - ``ring_in_first`` and ``ring_out_first`` mark command bytes. A node
       leaving reset discards bytes until a marked one, so a cut packet is
       dropped whole.
     - ``ring_reset`` (reset in mid-packet, then a write and a read-back)
   * - R8
     - Every reset is synchronous. An idle acceptance unit with its clock
       gated saw no edge during a core reset, kept its frame counters and
       walk state, and reported frame 38 instead of 0.
     - high
     - Every clock gate's enable includes the synchronized reset of its
       domain.
     - ``core_reset`` (reset while the back end is idle, then a frame with
       its number checked)
   * - R9
     - A clock trunk fed from the south pin reached the north end 185 to
       230 ps after the south taps, against the 80 ps skew target, and put
       the north port registers about 115 ps from the mean arrival, beyond
       5% of the period.
     - high
     - The clock runs unloaded to mid-height and drives a balanced tree with
       equal wire to taps about 50 um apart. Port registers sit within 50 ps
       of the mean arrival.
     - skew script after clock tree synthesis, sign-off clock checks
   * - R10
     - At 22,400 um2 the 52% core is 104 x 415 um. The west column is 378 um
       of RAM and the east 376.6 um, so stock 10 um halos (50 um a column)
       and the pin gaps did not fit, and a smaller netlist makes the core
       shorter still.
     - medium
     - RAMs stand 1.0 to 1.5 um apart within a column (abutting RAMs left
       M4 spacing markers at the lower pins in R07), with a keep-out on the
       pin side only. The
       pixel pins go at the north end of the west column, the tracker pins
       between the candidate store and the grid RAMs. The least core height
       (about 390 um) and a fallback macro placement are stated.
     - floorplan check in CI (macro legality, keep-outs, pin sides,
       orientation), outline derivation at RTL freeze

Second round
------------

A second reading of the plan and the requirements found six more cases. Each
held for the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Frame N streams with its tracked set already closed. At row 200 the
       tracker offers the set of frame N+1, which was accepted because
       ``trk_ready`` fell only at the frame's last pixel. Its marks dropped
       good corners of frame N and were then cleared, and the walk of N+1
       waited for a set that had already been taken.
     - high
     - A frame takes exactly one set of its own camera, from its first
       pixel to that set's ``trk_last``. ``trk_ready`` is low at all other
       times.
     - ``tracked``
   * - S2
     - Scan chains stitched by location cross between ``clk_core`` and
       ``clk_ring`` flops. On the chip the two pins get the shift clock
       through different trees, so with 100 ps between them a hop repaired
       to near zero hold slack captures the new bit and the chain loses it.
       Block sign-off drives both pins together and cannot see it.
     - high
     - Every ``clk_ring`` flop sits at one end of one chain, so exactly one
       hop crosses between the pins, and the ``shift`` constraints give the
       hops between the two clocks 150 ps of extra hold margin.
     - scan shift simulation through every chain, hold in ``shift`` mode
   * - S3
     - The core alone is reset after row 400 of a frame. The source carries
       on with row 401, which the block took as row 0 of a new frame. The
       fragment then used the next frame's tracked set, and every later
       frame was masked with the set of the frame after it.
     - high
     - New port ``pix_sof``. After a core reset the block discards pixels up
       to the next ``pix_sof``, ``pix_eof`` always ends a frame, and a
       tracked set of another camera is taken whole, marks nothing and sets
       ``camera_mismatch``.
     - ``core_reset``, ``errors``
   * - S4
     - The core is held in reset while commit A (1280 x 800) and then
       commit B (192 x 64) are written. A's request stays open, the holding
       set is frozen, and B is lost without a flag, so the core comes up at
       the wrong size. The same loss occurs when a commit lands during a
       transfer started by ``need``.
     - high
     - Each commit goes to a committed set with a pending flag, and only the
       transfer copy is frozen. When the handshake is idle again, the
       committed set is copied and a new request raised, so the last commit
       takes effect.
     - ``config``
   * - S5
     - A 64 x 64 frame is one cell wide. The prefetch of the "next" cell at
       each row end read the RAM copy of the current cell, which lacked the
       candidates of the row just finished. Even and odd rows built two
       heaps that overwrote each other, and the flush lost every even-row
       candidate.
     - medium
     - When the next cell is the current cell, the registers are kept and
       no fetch is made. The empty-heap rule applies only on the band's
       first row.
     - ``heap_edges`` (a 64 x 64 frame)
   * - S6
     - With a toggle to clear status flags, a ring reset after an odd number
       of clears returns the ring's toggle to 0. The core saw a change, took
       it as a clear and erased a framing error that had not been read.
     - medium
     - A clear is a four-phase level request that idles at 0, and the core
       acts only on its rising edge, so a ring reset cannot create a clear.
     - ``ring_reset`` (reset after an odd number of clears)
