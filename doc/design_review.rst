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

Clock plan of release 1.1
-------------------------

The changed clock plan (Clock tree, Skew budget and Hold repair in the plan)
was reviewed by a reviewer who had only the requirements and those sections,
working concrete cases from the plan's own numbers. Twelve findings came back.
Nine changed the plan or the flow, and three (C4, C9, C10) are answered
without a change, for the reason given. The sign-off figures that show each
fix come from the full run of the changed flow (R20).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A branch of 99 registers joins "the branch of the same kind whose
       registers lie nearest". Read as any gated branch, its registers would
       move onto another unit's enable. Free registers at the top of band 3
       could join band 4's branch and part from their band 3 neighbours at
       the trunk end (15.8 ps of FF derate in place of 7.4 ps).
     - high
     - A small branch joins only a branch of the same gate, or a free branch,
       within its own half of the strip and within 30 um, and otherwise
       stays apart and is trimmed. The 100-register minimum rests on R17,
       where branches of 6 to 39 registers arrived 17 to 19 ps before the
       mean at FF.
     - the clock-tree stage's branch list (``clock: ... split into``) of
       R19 and R20; sign-off equivalence
   * - C2
     - The budget left out the 5% early derate on the data path (41 ps less
       2 ps). Across the trunk end a one-gate path then misses 10 ps of hold
       slack even at zero nominal skew, and branches that differ by 11 ps at
       FF miss it at every parting point.
     - medium
     - The budget counts the data derate, and says that short paths across
       band boundaries, above all at the trunk end, are left to hold repair.
       The number of hold buffers is measured rather than predicted.
     - hold buffers by kind at the clock tree, global route and final
       stages of R20 against R17 (the baseline record); sign-off hold at FF
   * - C3
     - With ``scan_en`` free the shortest timed path is a chain hop with no
       gate, about 30 ps at FF, and every chain crosses the trunk end.
     - medium
     - The chains are ordered after the tree so that hops stay within one
       leaf or run into an earlier clock (Scan chains); the few hops across
       the trunk end take hold buffers.
     - scan hops by kind in the clock-tree log of R20; hold buffers that
       drive an SI pin; sign-off shift hold at FF
   * - C4
     - Adding the 29.6 ps of derate on the trunk-end paths to the 60 ps skew
       target gives 89.6 ps, over the 80 ps of the flop-to-flop budget.
     - medium
     - No change. The 80 ps of the budget is nominal skew, and the 5% derate
       is taken out of the whole 1,061 ps separately (Timing budgets), so a
       60 ps spread stays inside it.
     - sign-off setup at SS, R20
   * - C5
     - The chain hop from ``clk_ring`` to ``clk_core`` got 160 ps of
       uncertainty, the shift mode's 150 ps and the 10 ps target, and then
       the 12 ps repair margin on top, counting the target twice.
     - medium
     - The ECO stage sets the shift mode's 150 ps, and the repair margin
       adds the target and the allowance.
     - sign-off shift hold at FF on the hop, R20
   * - C6
     - The margins rest on one comparison, on R17's final database, and the
       2 ps for the repaired nets' wires is not measured. A path repaired to
       12.0 ps that the ECO route speeds up by 3 ps ends below the target.
     - medium
     - The ECO stage reports hold right after its repair and again on fresh
       parasitics after its route, and R20 repeats the comparison of the
       flow's figures with the sign-off's on its own final database.
     - ECO log and sign-off hold at FF of R20
   * - C7
     - A memory's own BUFx12 sits beside a possibly distant leaf driver, so
       the whole gap lies on its output wire.
     - medium
     - Kept, as in release 1.0 for every memory more than 30 um away. The
       memories are timed with 10% derate, and their hold and setup are
       sign-off checks.
     - sign-off setup and hold at the memory pins and clock slew at TT, R20
   * - C8
     - Nothing in the tree holds the port registers within 35 ps of the
       mean, and the north-end pixel port's free registers join band 6's
       branch.
     - medium
     - The own skew check prints the port registers against the 35 ps
       target beside the specification's 50 ps.
     - ``check_skew.tcl`` on the final database of R20
   * - C9
     - A gate copy's clock arrives about 150 ps before its registers', so
       its enable has less time than a flop-to-flop path.
     - medium
     - No change. The tree builder moves each copy to the root of its local
       tree, and the sign-off times every clock-gating check (R17's worst,
       +73.0 ps, is such a path).
     - sign-off clock-gating setup at SS, R20
   * - C10
     - The 16 ps uncertainty covers only hold into input registers, and it
       also tightens internal paths into them.
     - low
     - No change. Output paths are launched from registers whose budget the
       same reference sets, and R17 read them within the same 5.2 ps; the
       extra repair on internal paths into about 300 input registers is
       accepted.
     - sign-off port checks at FF, R20
   * - C11
     - The trim reads SS only, corrects no late branch, and a branch still
       early after three passes goes unreported.
     - low
     - The trim's log lists every branch's mean in each pass, so a branch
       left early is visible, and the own skew check judges the result.
     - clock-tree log and ``check_skew.tcl``, R20
   * - C12
     - The plan says a tap's load no longer depends on its gate count, but a
       band with three gated units still drives three more cells.
     - low
     - The plan now says the tap drives a few cells placed at the tap, with
       the tap arrivals of R19 spread by 9 ps at SS.
     - R19

Margin register of release 1.2
-------------------------------

The MARGIN register of release 1.2 was reviewed with only the requirements
and the changed specification. Commits around a ``pix_sof`` transfer, both
resets with MARGIN set, margins from ``B - 1`` to ``B + 1`` and up to 255,
the 32 x 16 frame, and the interaction with suppression, cell selection, the
walk, the empty-frame word and the size check were worked through the text
cycle by cycle and pixel by pixel.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - The core loads a copy with MARGIN 20 at the same edge that takes the
       ``pix_sof`` pixel of a 192 x 64 frame, and the copy before it had
       MARGIN 0. Frame sequencing in the plan, the interface's row for a copy
       loaded around a ``pix_sof`` transfer and its new row for a MARGIN
       commit give the frame ``E`` = 20. Configuration and status says that a
       copy loaded in the same cycle as a ``pix_sof`` transfer applies from
       the frame after, which gives ``E`` = 3, and the interface's row for
       two commits before a frame start says "loaded before", which also
       leaves the edge out. A strict maximum above the threshold at
       (10, 30) is sent under one reading and not under the other.
     - high
     - Configuration and status and the row for two commits now say that a
       copy loaded at or before the edge that takes the ``pix_sof`` pixel
       applies to that frame, and one loaded at a later edge from the next
       frame. The specification gives no latency from the COMMIT byte to the
       load, so a test cannot place the load edge itself.
     - ``+test=margin`` commits a copy that differs in margin and threshold
       0 to 23 core cycles before a ``pix_sof`` transfer, accepts either
       whole copy there, and requires the older copy for a commit after the
       transfer and the newer one in the next frame
   * - M2
     - The Verification table of the plan lists ten runs, and none of them
       sets MARGIN, so nothing there shows a frame with a margin, a read-back
       of register 11 or the empty-frame word of a margin that leaves no
       position.
     - medium
     - The table gains the runs ``margin`` and ``margin_workload`` of the
       patched bench.
     - ``+test=margin``, ``+test=margin_workload``
   * - M3
     - At ``M`` = 2 the text promised the candidates of ``M`` = 0 and
       nothing more. It did not say that feature words leave in the same
       cycles or that ``pix_ready`` and ``trk_ready`` follow the same
       cycles, so a testbench could not hold ``M <= B`` to release 1.1's
       behaviour.
     - medium
     - Candidates now says that with ``M <= B`` every port carries the same
       transfers in the same cycles as release 1.1, register 11 aside.
     - The locked bench's ten runs pass on the patched RTL at ``M`` = 0.
       ``+test=margin`` compares the words at ``M`` = 2 and 3 with the
       model. No run compares the port cycles at ``M`` = 1 to 3 with those
       at 0, so that part of the rule is held by the RTL's structure only.
   * - M4
     - Release 1.1 ignored writes to register 11, so its software could
       write it. A write of 0x40 there, followed by a commit of 192 x 64,
       now gives ``M`` = 64 and ``2E`` = 128 >= 64. Every frame then sends
       only the empty-frame word, with no flag and no refused commit.
     - medium
     - Registers in the interface says that a write to register 11 now takes
       effect at the next commit, and that software written for release 1.1
       must leave it at 0x00 or write at most ``B``.
     - ``+test=margin`` (``M`` = 32 on 192 x 64 and ``M`` = 255 give the
       empty-frame word, with STATUS read as 0 after every commit)
   * - M5
     - Frame sizes in the plan still said that the lower limits leave a
       candidate region at every ``WINDOW``. A legal commit of 32 x 16 with
       ``M`` = 8 gives ``E`` = 8 and rows 8 to 7, so there is none.
     - low
     - Frame sizes now says that the lower limits leave a candidate region
       while ``M <= B``, and that a larger margin can leave none.
     - ``model/test_model.py`` (``2E >= W`` or ``2E >= H`` gives no
       candidate), ``+test=margin`` (``M`` = 32 and 255)
   * - M6
     - A ring reset alone comes while the core holds MARGIN 20. The
       interface said that the core keeps this margin until the next commit
       reaches it. A core reset alone before any commit then raises
       ``need``, and the ring sends its reset set, so the next frame runs
       at 1280 x 800 with ``E`` = 3 and no commit.
     - low
     - Resets and the interface's row for core traffic during a ring reset
       now say that the core keeps its loaded copy until the next transfer,
       which follows the next commit or the next core reset. The Registers
       paragraph names Resets.
     - ``+test=margin`` (ring reset in mid-frame with ``M`` = 10 loaded:
       that frame and the next keep ``M`` = 10, and a later commit gives
       ``M`` = 0). The core reset alone after a ring reset, with no commit
       between, is not run.

The other cases held. A core reset in mid-frame with MARGIN set loads the
committed set through ``need`` before ``pix_ready`` rises, so the next frame
uses the committed margin. The margins ``B - 1`` and ``B`` give the
candidates of ``M`` = 0, ``M`` = ``B`` + 1 drops exactly the columns ``B``
and ``W - 1 - B`` and the rows ``B`` and ``H - 1 - B``, ``2E >= W`` and
``2E >= H`` are the exact conditions for an empty region, and ``M`` = 255 on
32 x 16 leaves no position. The
suppression, cell selection, lists, walk, budget, empty-frame word and size
check need no change.

ECO plan of release 1.2
-----------------------

The plan to patch the margin register into release 1.1's routed database was
reviewed before the ECO ran. Each case below was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A new configuration flop of ``pixel_input`` placed on the leaf of a
       clock gate copy misses the load at ``pix_sof`` while the gated unit
       idles, and the frame runs with a stale margin.
     - high
     - Each new flop hangs on a leaf that already clocks flops of its own
       unit, and for ``clk_core`` only on leaves under a band's free head.
       The ECO stage lists the branch of every new flop.
     - branch list of the ECO run, gate-level runs of the bench on the final
       netlist, ``equiv``
   * - E2
     - Three runs added to the bench give 13 runs, and the bench check
       allows 12.
     - medium
     - The patch adds two runs, one directed run and one workload.
     - bench check of the ECO configuration (12 runs)
   * - E3
     - 24 new ``clk_ring`` flops at the start of chain 4 make it 24 flops
       longer than the others, and the floorplan and scan check fails its
       one-flop rule.
     - medium
     - Chain 4 hands its last core flops to the ends of chains with room,
       and the new core flops go into those chains.
     - floorplan and scan check and scan shift on the ECO database
   * - E4
     - Bottom-edge cases placed at ``y = H - E + 1`` lie past the frame's
       last row for small ``E`` and test nothing.
     - low
     - The directed run places candidates at ``y`` = ``H - 1 - E`` and
       ``H - E``.
     - ``+test=margin``
   * - E5
     - Nothing ran the locked bench on the ECO's RTL, so a change of
       behaviour at ``M`` = 0 could pass unseen.
     - medium
     - The ECO configuration runs the locked bench with its ten runs on the
       patched RTL as a run of its own.
     - ``design,bench`` of the ECO configuration with the locked bench

Release 1.3 lays the margin out in a full run of the flow rather than as an
ECO, so the fixes of E1 and E3 belong to release 1.2's ECO scripts in ``eco/``
alone. In release 1.3 the clock tree and the scan chains take every flop of
the margin logic like any other, which ``equiv``, the gate-level runs and the
floorplan and scan check on the final database cover. E2 is covered by the
bench check of the sign-off configuration (12 runs), E4 by ``+test=margin``,
and E5 by the sign-off configuration's run of the locked bench with its ten
runs (``-D design=tests/bench/design_locked.json``).
