gftt corner selector
====================

The ``gftt`` block selects good features to track in the frames of four
1280 x 800 tracking cameras. It takes one 8-bit pixel a cycle in raster order,
forms central-difference gradients, sums their products over a square window
and takes the smaller eigenvalue of the structure tensor as the score of each
pixel. Strict 3 x 3 maxima of the score above a threshold become candidates,
and each 64 x 64-pixel cell keeps its best six. The kept candidates are linked
into 256 lists by a logarithmic score code. After the frame, the lists are
walked from the highest code down against an occupancy grid that already holds
the tracker's current features. A candidate in a free grid square is sent out
and the disc of the minimum distance around it is marked. The walk stops at the
feature budget.

The method follows the paper "Real-Time 2D Feature Detection on a
Reconfigurable Computer" (section 2 for the gradients and the structure tensor,
section 4.2 for the line-delay windowing). The paper's test without a square
root (section 2.1) is not used, because the walk sorts by the eigenvalue
itself.

The block runs one frame at a time at 850 MHz (``clk_core``, 1,176 ps). Its
configuration sits in an 8-bit register ring on ``clk_ring`` (5 ns), which is
asynchronous to the core. It is one flat level on the approved ASAP7 cell list
with 13 SRAM macros. Ports, transfers, registers and the outcome of colliding
requests are specified in ``doc/interface.rst``.

The window size is the parameter ``WINDOW``, which can be 3, 5 or 7. It is set
to the value that brings the block nearest the planned size of 50,000 cells.
The trial synthesis (run record R01, trial synthesis and the choice of
``WINDOW``) gave 61,687 cells at 5 and 53,245 at 3, so ``WINDOW`` is 3. The
rules below hold for every value, and the sizes of the built block are those
for 3.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - unit
     - function
     - memories
   * - ``pixel_input``
     - port register, frame start, row and column count, tag checks
     -
   * - ``line_buffer``
     - pixel stream held in a ring, gradients ``Ix`` and ``Iy`` for every
       window row of one column each cycle
     - three 256 x 128
   * - ``tensor_unit``
     - gradient products and window sums ``a``, ``b``, ``c``
     -
   * - ``score_unit``
     - ``d``, integer square root, smaller eigenvalue, score, zero outside
       the scored region
     -
   * - ``suppress_unit``
     - border and margin, threshold, strict 3 x 3 maxima, score code of the
       centre
     - three 256 x 64
   * - ``cell_heap``
     - best six candidates of each cell, band flush in raster order
     - one 64 x 256
   * - ``accept_unit``
     - candidate lists, occupancy grid, tracked features, walk, disc marking,
       output words
     - 2048 x 39, 256 x 32, four 256 x 64
   * - ``ring_node``, ``config_regs``, ``config_cdc``
     - register ring node, configuration registers, transfer into the core
       and status back to the ring
     -

Each unit passes one entry a cycle at most and has no back-pressure except the
candidate stream into ``accept_unit``. Every entry carries the position of the
input pixel whose arrival produced it, and the unit after it finds the real
position by a fixed offset. The frame's last pixel marks the last entry of
every stream, so the back end knows when the frame has drained.

The units up to the suppression have fixed latencies, counted from the cycle
an entry is valid at a unit's input to the cycle its result is valid at the
output.

.. list-table:: Latency in cycles
   :header-rows: 1

   * - unit
     - ``WINDOW`` 3
     - ``WINDOW`` 5
     - ``WINDOW`` 7
   * - ``pixel_input``, pin to pixel stream
     - 2
     - 2
     - 2
   * - ``line_buffer``
     - 3
     - 3
     - 3
   * - ``tensor_unit``
     - 8
     - 8
     - 9
   * - ``score_unit``
     - 25
     - 25
     - 27
   * - ``suppress_unit``
     - 4
     - 4
     - 4

``suppress_unit`` gives an entry only for tags with ``x >= 2B`` and
``y >= 2B``. ``score_unit`` sets the score to 0 for tags with ``x < 2h + 2``
or ``y < 2h + 2``, which are not window centres.

Function
--------

Every value below is an exact integer. The reference model
(``model/gftt_model.py``) computes the same values bit for bit.

Frame
~~~~~

A frame is ``W`` columns by ``H`` rows. The pixel ``I(x, y)`` sits in column
``x`` (0 to ``W - 1``) and row ``y`` (0 to ``H - 1``), and pixels arrive row by
row, left to right. The half width is ``h = WINDOW / 2`` (rounded down) and the
border is ``B = h + 2``. At ``WINDOW`` 3 these are ``h = 1`` and ``B = 3``.

Gradients
~~~~~~~~~

For ``1 <= x <= W - 2`` and ``1 <= y <= H - 2``::

   Ix(x, y) = I(x + 1, y) - I(x - 1, y)
   Iy(x, y) = I(x, y + 1) - I(x, y - 1)

Both are 9-bit signed values. The paper's factor of one half is left out.

Structure tensor
~~~~~~~~~~~~~~~~

For every window centre with ``h + 1 <= x <= W - 2 - h`` and
``h + 1 <= y <= H - 2 - h``, the sums run over ``dx`` and ``dy`` from ``-h`` to
``h``::

   a = sum Ix(x + dx, y + dy)^2
   b = sum Ix(x + dx, y + dy) * Iy(x + dx, y + dy)
   c = sum Iy(x + dx, y + dy)^2

Score
~~~~~

At the same centres::

   d      = (a - c)^2 + 4 * b^2
   r      = floor(sqrt(d))
   lambda = (a + c - r) >> 1
   score  = lambda >> S

``r`` is exact (the integer square root). ``lambda`` is never negative because
``r <= a + c``. The shift ``S`` is the least one for which the largest
``lambda`` (``WINDOW^2 * 255^2``) fits 16 bits, so the score never saturates.
At ``WINDOW`` 3, ``S`` is 4 and the largest score is 36,576. The score is not
defined outside these centres, and no candidate ever reads it there.

The root is found in radix 4, two root bits a stage. Each stage forms the
three trial differences for the digits 1, 2 and 3 at once and keeps the
largest digit that fits. ``d`` enters the root unit as ``2 * width(a) + 2``
bits (42, 44 and 46), and when that width is ``4n + 2`` the first stage is a
radix-2 stage on the top two bits. A stage whose difference is wider than
20 bits is split over two cycles, the low halves first, so the root takes one
cycle for each stage plus one for each split stage.

.. list-table:: Operand widths
   :header-rows: 1

   * - ``WINDOW``
     - ``a``, ``c``
     - ``b``
     - ``d``
     - ``r``
     - ``lambda``
     - root stages
     - split stages
     - root cycles
     - ``S``
   * - 3 (built)
     - 20 bits
     - 21 bits signed
     - 41 bits
     - 21 bits
     - 20 bits
     - 11
     - 3
     - 14
     - 4
   * - 5
     - 21 bits
     - 22 bits signed
     - 44 bits
     - 22 bits
     - 21 bits
     - 11
     - 3
     - 14
     - 5
   * - 7
     - 22 bits
     - 23 bits signed
     - 46 bits
     - 23 bits
     - 22 bits
     - 12
     - 4
     - 16
     - 6

The width of ``d`` follows from ``d = (a + c)^2 - 4 (a c - b^2)`` with
``b^2 <= a c``, so ``d <= (a + c)^2``.

Score code
~~~~~~~~~~

The code of a score ``s`` (1 to 65,535) is 8 bits, ``{p[3:0], m[3:0]}``. ``p``
is the position of the leading one (0 to 15), and ``m`` is the four bits below
it, filled with zeros when ``p < 4``. Written out, ``m`` is bits 14 to 11 of
``s << (15 - p)``. The code never decreases as the score grows. For example,
scores 32 and 33 both have code ``0x50``, 34 has ``0x51`` and 65,535 has
``0xFF``.

Candidates
~~~~~~~~~~

From release 1.2 the register MARGIN gives a margin ``M`` (8 bits, 0 to
255 pixels), and the candidate border is ``E = max(B, M)``. Releases 1.0 and
1.1 have no MARGIN register and behave as ``M = 0``, so ``E = B``. A position
is a candidate when all of the following hold:

* ``E <= x <= W - 1 - E`` and ``E <= y <= H - 1 - E``
* its score is greater than the 16-bit threshold
* its score is greater than the score of each of its eight neighbours

Equal neighbours suppress each other, so a flat top gives no candidate. Every
neighbour of a position inside the border lies in the scored region. Two
candidates in one row are at least two columns apart.

The margin changes only which positions may be candidates. Scores and the
3 x 3 comparison are unchanged, so a position just inside the margin still
loses to a greater neighbour that lies outside it. Every ``M <= B`` gives
exactly the candidates of ``M = 0``, and with the same inputs every port then
carries the same transfers in the same cycles as release 1.1, register 11
aside, which returns its byte. A margin with ``2E >= W`` or
``2E >= H`` leaves no position, and every frame then sends only the
empty-frame word. The tracker cuts a patch around each feature that it
follows, so the chip's firmware sets ``M`` to at least half the tracker's patch
size, and no place in the heap or the budget goes to a feature that cannot be
tracked.

Cell selection
~~~~~~~~~~~~~~

Cells are 64 x 64 pixels, so the cell column is ``x >> 6`` and the band is
``y >> 6``. Candidates are ranked by score, higher first, and among equal
scores by raster order, earlier first. Each cell keeps the best six under this
order. Candidates arrive in raster order, so each new one ranks below every
held one of equal score. A new candidate enters a cell that holds fewer than
six. A cell that holds six takes it only if its score is greater than the
smallest held score, and it then replaces the held entry with the smallest
score, the latest in raster order among several with that score.

Candidate lists
~~~~~~~~~~~~~~~

Kept candidates are appended to list ``code`` in raster order (by row, then by
column). The cells of a band are flushed together after the band's last row,
merged row by row with the leftmost cell first, so every list stays in raster
order across cells and bands.

Occupancy grid and disc
~~~~~~~~~~~~~~~~~~~~~~~

The grid has one bit for each 4 x 4-pixel square. The square of ``(x, y)`` is
``(x >> 2, y >> 2)``, and the grid is ``GW = ceil(W / 4)`` squares wide and
``GH = ceil(H / 4)`` squares tall. The disc radius in squares is
``R = D >> 2``, where ``D`` is the minimum distance in pixels (8 bits). The
disc around square ``(sx, sy)`` is every square ``(sx + i, sy + j)`` with
``i^2 + j^2 <= R^2`` that lies inside the grid. In row ``sy + j`` it covers
``sx - w`` to ``sx + w`` with ``w = floor(sqrt(R^2 - j^2))``. ``R = 0`` marks
the square alone, ``R = 1`` marks 5 squares, ``R = 2`` marks 13 and ``R = 3``
marks 29.

Tracked features
~~~~~~~~~~~~~~~~

Each word ``{y[15:0], x[15:0]}`` of the frame's tracked set with ``x < W`` and
``y < H`` marks the disc around ``(x >> 2, y >> 2)`` before the walk. A word
outside the frame marks nothing, so an empty set is sent as one word outside
the frame.

Walk
~~~~

The lists are visited from code 255 down to 0, and each list from its head.
A candidate whose square is marked is dropped. Any other candidate is
accepted, sent out, and its disc is marked. The walk stops when the number
accepted reaches the budget (11 bits, where 0 means none) or when the lists
are exhausted. Note that candidates with one code are taken in raster order,
not by score.

Output words
~~~~~~~~~~~~

Each accepted feature gives one 48-bit word, in walk order::

   {frame[15:0], last, camera[1:0], code[7:0], y[9:0], x[10:0]}

``frame`` counts the frames of that camera started since the core reset, before
this one, modulo 2^16, so the first frame of each camera is 0. ``camera`` is the
frame's ``pix_cam``. The last word of a frame has ``last = 1``. A frame with no
accepted feature sends exactly one word ``{frame, 1, camera, 8'd0, 10'd0,
11'd0}``. Position (0, 0) lies in every border, so this word never stands for a
feature. The output holds each word back until it knows whether the next
decision ends the frame.

Memories
--------

All memories are single-port wrappers (``sram_*`` in ``rtl/``). A read gives its
word in the cycle after the read edge. The word is unknown after a write or an
idle cycle, and there is no write mask, so every partial update is a
read-modify-write.

Pixel lines
~~~~~~~~~~~

Three ``sram_256x128`` (``g_line_ram[0..2].u_ram``) hold the pixel stream in
arrival order as one ring of 768 words, or 12,288 pixel positions. Ring word
``w`` is in RAM ``w[9:8]`` at address ``w[7:0]``. A word holds 16 consecutive
pixels, the ``k``-th of them at bits ``8k + 7`` to ``8k``. The frame's first
pixel is written at position 0, so the pixel ``(x, y)`` sits at position
``(y * W + x) mod 12,288``. Rows are not aligned to words, and a row whose
width is not a multiple of 16 shares a word with the next row.

The gradients of the window rows need ``WINDOW + 2`` pixel rows, the arriving
row and ``WINDOW + 1`` stored rows. Stored row ``k`` (``k`` = 0 to ``WINDOW``)
is row ``y - 1 - k`` and is read ``(k + 1) * W`` positions behind the write
position, so every stored row needs one new word every 16 pixels, whatever the
width. Each stored row has a current and a prefetched word register. Every RAM
grants one access a cycle: the completed 16-pixel write first, then the lowest
stored row that asks. Write priority keeps a write ahead of the read of the
same word at ``W = 32``. A fetch returns at most 12 cycles after its request,
and a returned word carries a one-bit epoch so that a word arriving after its
row has moved on is dropped.

At the frame's first pixel the write position restarts at 0, and the read
position of stored row ``k`` at ``(k + 1) * W`` behind it, modulo 12,288. The
words held then are stale, which affects only rows before the scored region.
The ring serves every legal width because ``(WINDOW + 1) * W + 32 <= 12,288``
(5,152 positions at ``WINDOW`` 3 and ``W`` = 1,280).

Score lines
~~~~~~~~~~~

Three ``sram_256x64`` (``g_score_ram[0..2].u_ram``) hold two score rows, row
``y`` in slot ``s = y mod 2``. A word holds four scores, the score of column
``x`` at bits ``16j + 15`` to ``16j`` with ``j = x mod 4``. Word ``k = x >> 2``
of slot ``s`` is in RAM ``s`` at address ``k`` for ``k < 256``, and in RAM 2 at
address ``{0, s, k[5:0]}`` for ``k >= 256``. Addresses 128 to 255 of RAM 2 are
not used.

The entry of tag ``(x, y)`` makes at most one access over the three RAMs,
chosen by its phase ``x mod 4`` in word ``k``.

.. list-table::
   :header-rows: 1

   * - phase
     - access
     - condition
   * - 0
     - read word ``k + 1`` of slot ``1 - y mod 2`` (row ``y - 1``)
     - word ``k + 1`` lies in the row
   * - 1
     - read word ``k + 1`` of slot ``y mod 2`` (row ``y - 2``)
     - word ``k + 1`` lies in the row
   * - 3, or ``x = W - 1``
     - write word ``k`` of slot ``y mod 2`` (row ``y``)
     - always

Every word of a slot is therefore read before it is overwritten. Word 0 is
never read, because no decision uses columns 0 to 3. The score lines hold
scores only, and ``suppress_unit`` forms the code of a candidate from the
centre score.

Cell heaps
~~~~~~~~~~

One ``sram_64x256`` (``u_heap_ram``) holds one word for each cell of two bands,
at address ``32 * (band mod 2) + (x >> 6)``. One band is built while the one
before it is flushed.

.. list-table:: Heap word
   :header-rows: 1

   * - bits
     - field
   * - ``36e + 35`` to ``36e`` (entry ``e`` = 0 to 5)
     - ``{score[15:0], code[7:0], y[5:0], x[5:0]}``, position within the cell
   * - 218 to 216
     - number of valid entries (0 to 6)
   * - 233 to 219
     - score order of the valid entries, bit ``219 + p`` set when entry ``i``
       scores below entry ``j``, with the pairs ``i < j`` numbered ``p`` = 0
       to 14 in the order (0, 1), (0, 2) ... (0, 5), (1, 2) ... (4, 5)
   * - 255 to 234
     - unused, written 0

Valid entries are kept in raster order, entry 0 the earliest. Until a cell's
word has been written in the current band, it counts as empty, whatever the
RAM holds.

Two register sets hold the heap of the current cell and of the next one. A
candidate is compared with the six held scores in one cycle, and the set is
rewritten in the next, which is enough because candidates are at least two
cycles apart. On the first entry of a new cell the sets swap, the old set is
written back and the freed set is made ready for the cell after. It is
emptied at the first decided row of a band (row ``B`` in band 0, row ``64k``
otherwise), and fetched from the RAM in every other case. In a frame one cell wide (``W <= 64 + B``) the next
cell is the current one, so its heap stays in registers and is not fetched.
Writebacks and fetches have priority over flush reads.

A band is flushed once its last cell has been written back. The flush first
reads every cell of the band once to find the row of each cell's earliest
entry. It then takes the rows from the lowest, reads on each row only the
cells that hold an entry there, left to right, and sends those entries. A
band's flush must end before the band after next writes the same bank. At the
stated rate of the list builder this holds with a wide margin, and no hardware
guards it.

Candidate store
~~~~~~~~~~~~~~~

One ``sram_2048x39`` (``u_list_ram``) holds the kept candidates at their append
index, which starts at 0 with each frame. One ``sram_256x32`` (``u_ends_ram``)
holds the head and tail of each list at the address of its code. A register of
256 non-empty flags is cleared at frame start, and a head and tail word counts
only while its flag is set.

.. list-table:: Candidate word and head and tail word
   :header-rows: 1

   * - word
     - bits
     - field
   * - candidate
     - 38 to 32
     - unused, written 0
   * - candidate
     - 31 to 21
     - ``next``, index of the next candidate of the list
   * - candidate
     - 20 to 11
     - ``y``
   * - candidate
     - 10 to 0
     - ``x``
   * - head and tail
     - 31 to 22
     - unused, written 0
   * - head and tail
     - 21 to 11
     - ``tail``, index of the last candidate
   * - head and tail
     - 10 to 0
     - ``head``, index of the first candidate

``next`` is valid only in a word that is not its list's tail. Appending to a
non-empty list rewrites the old tail word with the new ``next``, and the walk
ends a list at its tail index.

Occupancy grid
~~~~~~~~~~~~~~

Four ``sram_256x64`` (``g_grid_ram[0..3].u_ram``) hold 64 squares a word. Square
``(sx, sy)`` is in RAM ``sy mod 4`` at address
``(sy >> 2) * ceil(W / 256) + (sx >> 6)``, bit ``sx mod 64``. A disc is marked
four grid rows at a time, one row in each RAM. After each frame the first
``ceil(H / 16) * ceil(W / 256)`` words of each RAM are cleared, one word of
every RAM a cycle, which covers every word the frame can have marked. After a
core reset all 256 words of each RAM are cleared, which takes 256 cycles.

Frame sizes
~~~~~~~~~~~

A size is legal when ``32 <= W <= 1280`` and ``16 <= H <= 800``, for every
``WINDOW``. The upper limits are the camera size. The score lines hold exactly
1,280 columns, and every other memory holds more.
While ``M <= B``, the lower limits leave a candidate region at every
``WINDOW`` (at ``WINDOW`` 7 it spans columns 5 to ``W - 6`` and rows 5 to
``H - 6``). The size check does not read the margin, so a larger margin can
leave none (32 x 16 at ``M`` = 8). A commit with any other size is refused.

.. list-table:: Memory use at 1280 x 800
   :header-rows: 1

   * - memory
     - words used
     - capacity
     - size that fills it
   * - pixel lines, ``WINDOW`` 3
     - 4 x 1,280 + 32 = 5,152 positions
     - 12,288
     - ``W`` = 3,064
   * - pixel lines, ``WINDOW`` 5
     - 6 x 1,280 + 32 = 7,712 positions
     - 12,288
     - ``W`` = 2,042
   * - pixel lines, ``WINDOW`` 7
     - 8 x 1,280 + 32 = 10,272 positions
     - 12,288
     - ``W`` = 1,532
   * - score lines
     - 256 in RAMs 0 and 1, 2 x 64 in RAM 2
     - 256
     - ``W`` = 1,280
   * - cell heaps
     - 2 bands x 20 cells
     - 2 x 32
     - ``W`` = 2,048
   * - candidate lists
     - 6 x 20 x 13 = 1,560
     - 2,048
     - 341 cells
   * - grid
     - 50 x 5 = 250 in each RAM
     - 256
     - ``H`` = 816 at ``W`` = 1,280

Acceptance unit
---------------

``accept_unit`` contains the list builder and walk fetch (``accept_lists``),
the disc engine (``accept_disc``) and the output stage (``accept_output``).
Every flop of the four modules is on the unit's gated clock, and its six SRAMs
are on the free clock.

List building
~~~~~~~~~~~~~

``cand_ready`` is high from the frame start until ``flush_done``, whenever the
builder can take a candidate. A candidate is written at the next append index.
For an empty list the candidate word and the head and tail word are written
in the cycle after the transfer, so it takes 2 cycles. For a non-empty list
the builder writes the candidate word and reads the head and tail word, then
reads the old tail word, holds it for a cycle and writes it back with the new
``next`` together with the new tail, which takes 5 cycles. The next transfer
overlaps the last of them.

Walk sequencing
~~~~~~~~~~~~~~~

The walk starts after ``flush_done``, the append of the last candidate, a
complete and marked tracked set, and the half-width table of the disc. A
registered priority encoder over the 256 non-empty flags gives the highest
code. Its flag is cleared when the list is taken, its head and tail word is
read, and the candidate words are then read by following ``next`` up to the
tail. Every candidate enters a queue of three entries together with the
address of its grid word.

The walk starts a grid read for the head of the queue and decides in the next
cycle, so a rejected candidate takes 2 cycles. The read data, the 64-to-1 bit
select (then 4-to-1 by ``y[3:2]``) and the accept decision are one cycle. No
read starts while a disc is being marked, while a word waits at the
feature port and another is held, or when the budget is used up.

Disc engine
~~~~~~~~~~~

At frame start the engine builds a table of the half widths
``floor(sqrt(R^2 - j^2))`` for ``j`` = 0 to ``R``, which takes ``2R + 2``
cycles and at most 128. A disc covers the grid words of four grid rows at a
time, group by group and word by word. Each word is read and written back in
the next cycle as the read data OR the mask of the disc's squares in it. The
mask is built from registers while the read is in flight, so an OR is the only
logic between the macro output and its write data. A disc takes 2 cycles a
word and 3 cycles of fill. The last feature of the budget marks no disc,
because the walk ends there. Tracked words are marked by the same engine.

Output
~~~~~~

Each decision stores its candidate into the free one of two slots, and an
accept only flips the slot pointer. The output holds the last accepted
feature back. The held word goes to the feature port when the next feature is
accepted, or with ``last`` set when the walk ends. A frame with no accepted
feature sends the empty-frame word when the walk ends. ``feat_ready`` reaches
only the port register and the last-word flag, not the walk.

Frame sequencing
----------------

A pixel with ``pix_sof`` starts a frame. The block takes the frame's camera
from ``pix_cam``, counts pixels from (0, 0) and applies the configuration
(threshold, distance, budget, ``W``, ``H`` and, from release 1.2, the margin
``M``) of the core's loaded copy. The
copy applied is the one that stands after the clock edge that takes the
``pix_sof`` pixel, so a copy loaded at that edge or before applies to the
frame, and a copy loaded at a later edge applies from the next frame. The
configuration and camera stay fixed until the frame's walk has ended, so later
commits never change a frame in progress. ``pix_ready`` is high while the
block waits for a frame or is inside one, and it takes one pixel a cycle.

The frame's tracked set is taken from a few cycles after the ``pix_sof``
transfer (the cycle counts are in ``doc/interface.rst``, Transfers). A set is
the words up to and including one with ``trk_last``, and its camera is the
``trk_cam`` of its first word. A set of the frame's camera is marked into the
grid while the frame streams in and completes the frame's set. The port holds
each taken word in a register, and ``trk_ready`` is low from the word's
transfer until the word has been checked, while the word's disc is marked, and
from the end of the frame's set until the next frame starts.

The frame ends at its last pixel, which is the pixel with ``pix_eof`` or the
counted pixel ``(W - 1, H - 1)``, whichever comes first. From that pixel a
frame barrier holds ``pix_ready`` low while the pipeline drains, the last band
is flushed, the walk runs and the grid is cleared. The walk starts when the
last band is listed and the frame's tracked set is complete and marked. The
barrier ends when the frame's last output word has been taken at the feature
port and the grid is clear. Frames never overlap in the back end, because the
grid, the non-empty flags and the lists exist once. The tracker must therefore
send one tracked set for every frame, and an empty set is one word outside the
frame.

Rules from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - reason
   * - The pixel port has ``pix_sof`` on the first pixel of a frame, and
       after a core reset every pixel up to the next ``pix_sof`` is discarded.
     - The block realigns with the source after a core reset in mid-frame.
   * - A tracked set is taken only from the frame's first pixel to its
       ``trk_last``, and a set of another camera is taken whole and dropped.
     - A set can be checked against the frame's camera, and a wrong set
       cannot stall the port.
   * - Each commit goes to a committed set with a pending flag, and only the
       transfer copy is frozen during a handshake.
     - A commit during an open handshake is never lost.
   * - Status clears travel as four-phase level requests.
     - A reset of either domain cannot produce a clear that was never
       written.
   * - In a frame one cell wide the heap keeps its registers.
     - A fetch of the same cell would return the word without the entries
       still held in registers.
   * - All ``clk_ring`` flops sit at one end of one scan chain, with one
       crossing to ``clk_core`` flops, and that hop gets hold margin.
     - Chains stay balanced, and only one shift path sees the skew between
       the two clock pins.

Configuration and status
------------------------

The ring node, the byte registers and the commit logic run on ``clk_ring``. The
register map and the packet format are in ``doc/interface.rst``.

A write to COMMIT checks the size in the byte registers. A legal size copies
the byte registers, MARGIN among them, into the committed set and sets
``pending``. An illegal size leaves the committed set unchanged and sets
``refused_size``. The size check reads only ``W`` and ``H``: every margin is
legal.

The committed set moves into the core by a four-phase handshake on levels. Each
level crosses through a two-flop ``synchronizer``.

#. The ring starts a transfer when ``request = 0``, its synchronized
   ``acknowledge = 0``, and ``pending`` or the synchronized core ``need`` is
   high. It copies the committed set into the transfer copy, clears
   ``pending`` (unless a commit falls in the same cycle) and raises
   ``request``.
#. The core, on synchronized ``request = 1`` with ``acknowledge = 0``, copies
   the transfer copy into its loaded copy, clears ``need`` and raises
   ``acknowledge``.
#. The ring drops ``request`` on synchronized ``acknowledge = 1``.
#. The core drops ``acknowledge`` on synchronized ``request = 0``.

The core takes no request and no clear from the ring while the ring may still
hold one that its reset is about to cut. It samples ``rst_ring_n`` through a
``reset_sync`` of its own on ``clk_core`` (``u_ring_reset_sync``), and while
that sampler reads the pin low it treats the synchronized ``request`` and
``clear_req`` as 0. It then loads nothing, clears no flag and holds
``acknowledge`` and ``clear_ack`` at 0.

The transfer copy changes only while both levels are low. The committed set,
the transfer copy and the loaded copy are 64 bits from release 1.2,
``{margin[7:0], threshold[15:0], distance[7:0], budget[10:0], width[10:0],
height[9:0]}`` (56 bits without ``margin`` in releases 1.0 and 1.1), and the
loaded copy is applied at the next frame start only. A copy loaded at or
before the edge that takes the ``pix_sof`` pixel applies to that frame, and a
copy loaded at a later edge applies from the next frame. While
``need`` is high, ``pix_ready`` is low.

``framing_error`` and ``camera_mismatch`` are sticky in the core and reach the
ring as levels through a ``synchronizer``. A STATUS write with bit ``k`` set
(``k`` = 0 or 1) raises ``clear_req[k]``, which the core sees through a
``synchronizer``. On synchronized ``clear_req[k] = 1`` with ``clear_ack[k] = 0``
the core clears the flag and raises ``clear_ack[k]``, and a set in the same
cycle wins. The ring drops ``clear_req[k]`` on synchronized
``clear_ack[k] = 1``, and the core drops ``clear_ack[k]`` on synchronized
``clear_req[k] = 0``. A clearing write that finds ``clear_req[k]`` or its
synchronized acknowledge high is held in a pending bit and starts a new request
when both are low. Further clearing writes in that time join the held one.
``refused_size`` lives in the ring and is cleared at once by bit 2.

Resets
------

Each reset pin is held low for at least four cycles of its clock. It drives a
``reset_sync`` of two flops in its own domain, and every flop that needs a
reset takes the synchronized level synchronously. ``rst_ring_n`` also drives
the core's sampler of the ring reset (Configuration and status). While a domain is in reset,
and until its logic can take data, its input ports are not ready and its
outputs are not valid. The ready and valid outputs are flops, so they fall one
edge after the synchronized reset rises, and traffic taken just before may be
lost (``doc/interface.rst``, Transfers).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - outcome
   * - core reset alone
     - The frame in progress and its walk are abandoned, and a frame cut in
       the middle never sends its last word. Frame counters, the core status
       flags, ``acknowledge`` and ``clear_ack`` return to 0, ``need`` rises
       and the loaded copy takes the reset values. The four grid RAMs are
       cleared in 256 cycles, and the back end is ready 257 cycles after the
       synchronized reset ends. ``pix_ready`` rises in the cycle after, when a
       copy is loaded, which is about 260 cycles after the pin rises. Every
       pixel up to the next ``pix_sof`` is taken and discarded. A tracked set
       cut by the reset is not resumed. Its remaining words are taken as a set
       at the next frame, and the camera of that set is the ``trk_cam`` of its
       first remaining word. The ring keeps running. An open transfer is
       completed after the reset with the frozen copy, and otherwise the
       raised ``need`` makes the ring send its committed set, so the core
       always gets one intact copy. An open clear request completes after the
       reset.
   * - ring reset alone
     - The node discards bytes until one with ``first`` set, so a packet cut
       by the reset is dropped. The byte registers and the committed set take
       the reset values, and ``pending``, ``request``, ``refused_size``, the
       clear requests and their pending bits return to 0. The core keeps
       running with its loaded copy and its flags, and a frame in progress is
       not disturbed. A clear request cut by the reset may or may not have
       cleared its flag. The core keeps its loaded copy, MARGIN included,
       until the next transfer, which follows the next commit or the next
       core reset, even though the ring then reads reset values.
   * - both resets
     - Every register takes its reset value. The core raises ``need``, the
       ring sends its reset set and the first frame runs with it. This holds
       whenever the two pins are low together for at least two ``clk_core``
       cycles, which includes both pins falling in the same cycle and each
       held for its minimum. The order in which the two resets end is free.
       Pulses that overlap less act as one reset alone followed by the other.

With both pins falling together, the core's reset ends after its sixth edge,
about 8 ns after the fall, while the ring's reset acts only at its third
``clk_ring`` edge, 10 to 15 ns after the fall. Until then the ring can still
hold a request or a clear, left from power-up or from a transfer that its
reset is about to cut. The core's sampler of ``rst_ring_n`` reads the pin low
two ``clk_core`` edges after it falls, so with two cycles of overlap it reads
it low before the core leaves its own reset, and the core takes none of these
handshakes. The pin stays low for four ring cycles, so the ring's reset has
cleared ``request`` and the clear requests at least one ring cycle before the
sampler reads the pin high again. The first request that the core takes after
both resets is therefore the one that its raised ``need`` brings, with the
reset set. With a ring reset alone the sampler only delays the core's
acknowledgement, so a request cut by the reset is either captured whole before
the pin falls or never taken.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - case
     - flag
     - outcome
   * - pixel without ``pix_sof`` outside a frame
     - ``framing_error``
     - taken and discarded
   * - ``pix_eol`` missing at ``x = W - 1`` or set elsewhere
     - ``framing_error``
     - the count goes on
   * - ``pix_sof`` on a pixel other than the first
     - ``framing_error``
     - counted as a pixel of the frame
   * - ``pix_cam`` different from the frame's camera
     - ``framing_error``
     - counted as a pixel of the frame
   * - ``pix_eof`` before the last counted pixel
     - ``framing_error``
     - the frame ends at that pixel, and the rest of it is supplied as zeros,
       one a cycle, with ``pix_ready`` low
   * - last counted pixel without ``pix_eof``
     - ``framing_error``
     - the frame ends there, and later pixels up to the next ``pix_sof`` are
       discarded
   * - tracked set of another camera
     - ``camera_mismatch``
     - taken whole through its ``trk_last``, marks nothing, and the frame
       waits for another set
   * - rest of a tracked set cut by a core reset
     - ``camera_mismatch`` if its camera is not the frame's
     - taken at the next frame as a set whose camera is that of its first
       remaining word, so it is dropped if that camera is another, and
       stands as the frame's set otherwise
   * - tracked word outside the frame
     - none
     - marks nothing
   * - commit with an illegal size
     - ``refused_size``
     - committed set unchanged
   * - ring byte pairing broken (a command byte after a command byte)
     - none
     - forwarded unchanged, performs nothing
   * - access to register 12 to 15 (11 to 15 before release 1.2)
     - none
     - reads 0, write ignored
   * - margin that leaves no position (``2E >= W`` or ``2E >= H``)
     - none
     - the frame runs as usual and sends only the empty-frame word

Every flag is sticky until it is cleared through STATUS or by the reset of its
domain.

Clocks, resets and test
-----------------------

The approved list has one flop, the positive-edge scan flop without a reset
pin, and one clock gate. Every reset is therefore synchronous, and no flop uses
the negative edge. Datapath registers have no reset.

``tensor_unit``, ``score_unit`` and ``accept_unit`` each clock their flops
through one ``clock_gate`` (``u_clock_gate``). Its enable is high while the unit
holds valid or busy state, while an input arrives, and during reset, so that a
synchronous reset also reaches an idle unit. Their SRAMs stay on the free
clock. ``scan_en`` is the test enable of every clock gate.

All flops are scan flops. The chains are stitched in the layout (see Scan
chains), so ``scan_out`` is tied low in the RTL. In ``shift`` mode the tester
drives both clock pins with one 100 MHz clock, and the constraints define both
clocks at 10 ns without clock groups.

Floorplan
---------

The block is a strip four times as tall as wide, between the frame-buffer
reader to the west and the tracker to the east. The outline was fixed at RTL
freeze, because the chip reserves a fixed space for the block. It was derived
once from the frozen netlist. The area of the standard cells and the macros is
divided by 52%, the core width is the square root of a quarter of that area
rounded up to whole sites (0.054 um), and the height is the rest rounded to
whole rows (0.27 um). The die adds a margin of 2.16 um on every side.

.. list-table:: Macro area
   :header-rows: 1

   * - item
     - um2
   * - pixel lines, 3 x 16.72 x 84.0
     - 4,213
   * - score lines and grid, 7 x 16.72 x 42.0
     - 4,916
   * - cell heaps, 33.25 x 46.8
     - 1,556
   * - candidate lists, 20.33 x 166.6
     - 3,387
   * - heads and tails, 8.36 x 42.0
     - 351
   * - macros
     - 14,423

The first sizing used an estimate of 8,000 um2 of standard cells. The frozen
netlist (commit 658d8f6, ``WINDOW`` 3, 52,946 cells, run records R15 and R16)
holds 7,344.8 um2 of standard cells and 14,423.3 um2 of macros, 21,768.1 um2
in all. At 52% this asks for 41,861.7 um2, which gives the outline below.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - value
   * - core width, 1,895 sites
     - 102.33 um
   * - core height, 1,515 rows
     - 409.05 um
   * - core, from (2.16, 2.16) to (104.49, 411.21)
     - 41,858.1 um2, aspect 3.997
   * - die, from (0, 0) to (106.65, 413.37)
     - 44,085.9 um2
   * - utilization of the frozen netlist
     - 52.00%

The floorplan stage sets these numbers, and the floorplan check fails on a
database whose die or core differs from them. A later netlist keeps the
outline, and the check prints its utilization over the frozen core. The
specification's limit on the die area is 44,086 um2. The placement,
clock-tree and global-route runs R03 to R06 met setup and hold on the outline
and called for no RTL change. A later RTL change needs a reason from a report,
a review finding or a failing test.

Macros
~~~~~~

Every macro has its pins along one long side, on M4. The macros stand in two
columns against the long edges of the core, 1.0 to 1.5 um apart within a
column, and the heap RAM stands in the channel.

The gap comes from R07: with the macros abutting, the router reached each
macro's ``read_data[0]`` pin, 0.224 um above its lower edge, on M4 beside the
obstruction of the macro below, and left nine M4 spacing markers. A gap of at
least 1.0 um (seven M4 tracks) leaves room for that wire. The rows are cut over
each macro's width from 1.6 um below it to 1.6 um above it, so no row, tap cell
or rail is left in a gap, and a hard placement blockage marks each gap as closed
to cells. Every macro edge also falls between two row
boundaries, at least 0.06 um from the followpin rail of the whole row beside
it: in R08 the heap's lower edge stood 0.006 um above a row boundary, and the
M2 rail of the row below ran 0.003 um into the heap's obstruction, a short.
The floorplan stage takes each macro's origin on the 0.048 um grid of
``place_macro`` and stops if an edge ends up nearer a rail.

.. list-table::
   :header-rows: 1
   :widths: 14 48 18 20

   * - column
     - macros
     - orientation
     - pins face
   * - west
     - from the north: ``g_line_ram[0..2]``, then ``g_score_ram[0..2]``,
       378.0 um in all, the top one a pixel pin gap below the core's top edge
     - MY
     - east
   * - east
     - from the south: ``u_list_ram`` (166.6 um), the tracker pin gap, then
       ``g_grid_ram[0..3]`` and ``u_ends_ram``, 391.6 um with the gap
     - R0
     - west
   * - channel
     - ``u_heap_ram``, 12.96 um (three keep-outs) east of the west column and
       centred on the height of the score-line RAMs
     - R0
     - west

Each column is flush with its core edge. The heap faces the score-line RAMs
across the suppression logic, which leaves a band of logic 4.32 um wide
between the two keep-outs. For R03 the heap's south edge is
65.61 um above the core's south edge.

Each macro has a soft placement blockage of 4.32 um along its pin side only.
Global placement keeps logic out of it, and hold buffers and repair can still
use it. Tap cells stand every 25 um along the rows.

If the pixel pin gap and the west column are taller than the core, the
southernmost score-line RAM moves into the channel below the heap. If the east
column with its gap is taller than the core, ``u_ends_ram`` moves into the
channel above the heap. The stage stops if a column still does not fit. For
R03 the west column needs 383.0 um and the east column 391.6 um of 409.05 um,
so no macro moves. With the gaps and a row of alignment allowed for each macro,
the floorplan stage counts 390.6 um and 398.0 um for R10, and again no macro
moves.

The channel between the columns is 102.33 - 16.72 - 20.33 = 65.28 um wide
beside the candidate store, and 56.64 um after the keep-outs. The macro order
follows the data from north to south: the pixel port and line-buffer control
by the pixel-line RAMs, then the product array, adder trees and score unit,
the suppression unit between the score-line RAMs and the heap, and the
acceptance logic against the candidate store and the grid RAMs with the
tracker pins beside it. The ring node and ``config_cdc`` sit at the south
edge by the ring pins. Placement has no region constraints. Global placement
is timing-driven with a target density of 62%.

Pins
~~~~

A pin gap on the west or east edge is 0.144 um (three M4 tracks) a pin plus
1 um at each end, rounded up to whole microns. Pins are placed on the die
edge at least three tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - pins
     - position
     - layer
   * - pixel port (15)
     - west edge, in the 5 um gap at the north end of the core, above the
       pixel-line RAMs
     - M4
   * - tracker and feature ports (87)
     - east edge, in the 15 um gap above the candidate store
     - M4
   * - ring ports (22), clocks and resets (4), scan (17)
     - south edge, between the keep-outs of the two columns (56.64 um)
     - M5

Routing layers
~~~~~~~~~~~~~~

The specification allows signals on M1 to M7. The flow routes signals and
clocks on M2 to M7, and M1 carries only the cells' own shapes and the rails.
M8 and M9 carry power only. Global routing keeps back half of the M2 tracks,
because M2 carries the rails and most of the pin access, and a quarter of the
tracks on M3 to M7. Clock wires are estimated with the resistance and
capacitance of M5.

Power grid
----------

The block has one supply. Its grid has rails on M1 and M2 along the rows,
straps on M5 and M6, risers on M7 and a mesh on M8 and M9. The supply pins are
the M9 straps, and the chip grid connects to them from above. Widths and
pitches are in um, and each strap is a VDD and VSS pair at the given spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - spacing
     - pitch
     - offset
   * - M1, M2
     - rails
     - 0.018
     -
     - row
     -
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - risers
     - 0.544
     - 0.544
     - 10.8
     - 2.7
   * - M8, M9
     - mesh, pins on M9
     - 1.6
     - 1.6
     - 21.6
     - 5.4
   * - M5 over each macro
     - macro straps
     - 0.12
     - 0.072
     - 2.7
     - 1.0

The rails reach the M5 straps through stacked vias from M2. M7 carries only
the risers between M6 and M8, so that signals keep most of its tracks. The via
arrays between M6 and M7 and between M8 and M9 use cut pitches of 0.078 um and
0.114 um, because the tool's default pitch breaks the V6 spacing rule and the
M9 wires. Each macro has its supply pins as M4 bars across its body and gets
M5 straps of its own, which connect to the M4 bars below and the core M6
straps above.

The static IR drop is held to 2% of each rail. The macros' power is
estimated at 2 mW for each macro and 4 mW for the 2048 x 39, 28 mW in all,
which the sign-off adds to the power that the macros' Liberty views give
(2.42 mW each in R16). The platform gives M8 and
M9 no resistance, which stops the grid analysis, so the flow sets a
resistance for both layers.

Clock tree
----------

The core clock must reach its registers with a skew of at most 80 ps along the
strip, and every port register must lie within 50 ps of the mean arrival.

The core clock enters at the south edge. Its trunk runs in the widest lane
that no macro or keep-out crosses over the full core height, which for R03 is
10.43 um wide between the heap and the east column (x = 74.62 um). BUFx12
buffers no more than 50 um apart carry it from the pin along the south edge
and up the lane to mid-height (seven buffers for R03). The trunk drives no
register, so every register sees the same trunk delay.

From mid-height a balanced tree of BUFx12 buffers in the lane splits into two
equal wires a level, up and down to the centres of the two halves. The number
of levels is log2(core height / 50 um), rounded, which gives three levels and
eight taps 51.1 um apart, each at the centre of its band. The trunk and tree
buffers are named apart from the nets they drive (``clock_tree_1_1_buffer``
drives ``clock_tree_1_1``), because a SPEF node such as ``clock_tree_1_1:18``
otherwise reads as a pin of the buffer and leaves the whole net without
parasitics.

Every register hangs exactly one cell below the tap of its band. That cell is
either a copy of its unit's clock gate or the band's free head, a BUFx2 that
stands in for the gate. Each tap therefore drives a few cells placed at the
tap, one free head and one copy for each gated unit of its band, and the taps
of R19 arrive within 9 ps of each other at SS. A branch, the registers behind
one gate copy or one free head, of fewer than 100 registers joins a branch
of the same gate, or a free branch, whose registers lie within 30 um of its
own in the same half of the strip, because the tree builder makes a small
branch shallow and early (in R17 branches of 6 to 39 registers arrived 17 to
19 ps before the mean at FF). A branch that crossed mid-height would part
from its neighbours at the trunk end. A small branch with no such partner
stays apart and is trimmed. In the first try of R20 the 39 band 4 registers
of ``u_tensor`` joined its band 5 branch 60 um away, and the stretched tree
arrived 22 ps after the mean. In R17's placement no small branch has a
partner within 30 um, so all stay apart. The tree builder makes a local tree under each branch from BUFx4,
BUFx8 and BUFx12, and gives the ring clock a tree of its own (228 flops). The
gate copies and free heads join their taps only after the local trees are
built, because the tree builder drops a gate that sits on a tap.

The local trees still differ in latency with their size and spread. After
the tree is built, the flow measures the mean SS arrival of each branch and
puts a BUFx4 ahead of the head or gate copy of every branch that arrives more
than 14 ps before the block mean, at most three times. One BUFx4 adds about
28 ps at SS, so 14 ps is half a step. On R17's placement ten trim buffers
bring the branch means from 492.0 to 553.3 ps down to 531.3 to 554.8 ps.

The ring clock's own tree arrives about 340 ps before the core tree at SS,
and the one chain hop from a ``clk_ring`` flop into a ``clk_core`` flop then
needs its hold against that gap and the shift mode's 150 ps: in R20 the
repair strung 29 hold buffers on it, which left it 10.7 ps of the functional
ring-to-core bound. BUFx4 buffers ahead of the ring tree, one at a time and
at most 20, bring the ring flops' mean SS arrival to within half a step of
the core mean; in R21 13 buffers took it from 200.8 to 532.5 ps against
544.3 ps, and the hop read +459.8 ps of setup.

The memory clock pins are taken off the clock before the tree is built. Each
memory then gets a BUFx12 of its own, placed beside the nearest leaf driver of
the free register tree and fed from that driver's input, so that the memory
arrives with the registers around it while the leaf keeps its own load and
slew. The tree builder would otherwise give the memories a tree of their own
that arrives well before the registers.

Skew budget
~~~~~~~~~~~

Two registers of neighbouring bands part where their bands' paths part, and
each runs the rest of its clock path alone. Hold at FF sees the nominal skew
between them plus the 5% derate on both unshared paths, less nothing, since
common-path pessimism is credited only up to the parting point. The table
gives the unshared path from the parting point to the registers, measured on
the tree of R19 at placement parasitics (mean register arrival 548 ps at SS
and 294 ps at FF).

.. list-table:: Unshared clock path and its derate
   :header-rows: 1

   * - registers
     - parting point
     - unshared path, SS / FF, ps
     - derate on both paths, SS / FF, ps
   * - bands 3 and 4
     - end of the trunk at mid-height
     - 296 / 158
     - 29.6 / 15.8
   * - bands 1 and 2, 5 and 6
     - level 1 buffer
     - 226 / 116
     - 22.6 / 11.6
   * - bands 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - level 2 buffer
     - 182 / 92
     - 18.2 / 9.2
   * - gated and free branches of one band
     - tap
     - 147 / 74
     - 14.7 / 7.4

The shortest functional path at FF is a flop and one gate, about 41 ps, or
39 ps after the 5% early derate on the data path. Less 3.7 ps of library hold
and 10 ps of hold uncertainty, it leaves 25.3 ps, and a hold slack of 10 ps
at sign-off then leaves 15.3 ps for nominal skew and derate together. That
is 6.1 ps of nominal skew between branches that part at a level 2 buffer,
7.9 ps at a tap and nothing across the trunk end, while the trimmed branches
of R19 still lie within 16 ps at FF. A chain hop has no gate at all (about
30 ps). The tree therefore leaves the shortest paths between bands, above all
across the trunk end, and the chain hops between leaves to hold repair, and
the buffers that they take are counted at each stage rather than predicted.
For setup at SS the nominal skew comes out of the 80 ps of the flop-to-flop
budget and the derate out of the rest (Timing budgets). The flow's own
targets for the full block are a core skew of at most 60 ps at SS and port
registers within 35 ps of the mean arrival.

.. list-table:: Core clock at placement parasitics, before repair
   :header-rows: 1

   * - figure
     - R17 (clock tree of release 1.0)
     - R19, trial 9
   * - register arrivals at SS, spread, ps
     - 64.3
     - 30.9
   * - branch means at SS after trim, spread, ps
     -
     - 23.5

Hold repair
~~~~~~~~~~~

Setup and hold are repaired at SS and FF together after the tree, after
global route and after detailed route. ``scan_en`` is left free in every
flow stage, so that hold repair also covers the shift paths. The functional
mode of the sign-off holds it at 0, and the shift mode times it as an input
with the tester's budget.

The repair margins come from comparing the flow's hold figures with the
sign-off's at FF on the same database. On the final database of R17, a flow
session with both corners loaded read every register-to-register hold slack
equal to the sign-off's and every port path within 5.2 ps of it, because the
port budgets count from a reference register that the session picks from its
own arrivals. The ECO stage of R17 read its worst hold at +14.30 ps against
the sign-off's +3.4 ps, and on the sign-off's worst path its own database and
SPEF give +16.59 ps against +3.38 ps, because the trunk and tree nets were
left without parasitics there (see above). The ECO stage now fails if a loaded net of its
SPEF is left unannotated. The margins are therefore

- 12 ps of hold margin in every repair, the 10 ps hold target of release 1.1
  and 2 ps for the wires of the repaired nets, which the ECO route lays again
  after the repair has read them;
- 16 ps of hold uncertainty on the registers that the data inputs reach, in
  place of 10, for the 5.2 ps of reference-register difference;
- the shift mode's 150 ps of hold uncertainty on the chain hop from
  ``clk_ring`` to ``clk_core`` in the ECO stage, with the same 12 ps of
  margin on top.
- 60 ps of setup margin in the ECO stage's repair, the release's setup
  target of +55 ps and the 4.1 ps by which R21's ECO session read its
  result above the sign-off; the nets that the repair adds carry no
  parasitics in that session. In R22 the gap was 8.6 ps, and the margin
  gained 0.6 ps (record of R22, section Setup target).

Scan chains
-----------

The chains are stitched after global placement from the placed positions,
before the electrical repair and detailed placement. The synthesized netlist
ties every scan input to one net, and a net of that many loads stalls the
timing-driven buffering of global placement, so the scan inputs are left
unconnected until stitching. The clock-tree stage orders the chains again by
clock arrival once the tree is built and balanced, before its electrical and
timing repair.

The flops form eight chains, and the first ``N mod 8`` chains take one flop
more. The 8,820 flops of R03 give four chains of 1,103 and four of 1,102.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Each flop passes its
QN output to the next scan input, because the scan flop has no Q output. The
last flop has no reset, so ``scan_out[k]`` is driven through an AND2 gate with
``scan_en`` placed by the pin, and it is low outside shift as in the RTL. A
synchronizer's first stage (``stage_1``) and the flop that its output reaches
through buffers and inverters stay together, the first stage directly before
the second. No chain therefore ends on a first stage.

All ``clk_ring`` flops start one chain, the one whose index is the eighth of
the die width that holds their mean position. In R03 and R17 this is chain 4,
which starts with the 228 ring flops. Exactly one hop in the chains therefore
runs from a ``clk_ring`` flop to a ``clk_core`` flop. The ring flops stay at
the start in both orders, because the functional constraints find the ring
chain's scan input by its fanout to ring flops and the shift constraints time
the crossing hop in the ring-to-core direction.

At placement the core flops are sorted from west to east and cut into eight
slices, one a chain. Each chain climbs the western half of its slice from
south to north and comes back down the eastern half, so both ends lie at the
south edge by the scan pins. Tie cells and buffers left without loads are then
removed, and the order is written to ``3_scan_chains.txt`` in the
place-and-route build folder.

A hop has no logic between QN and SI, so its hold slack is the launching
flop's clock-to-output delay less the clock skew between the two flops. In
R17 the placement order put neighbouring flops on different leaves and bands,
and the clock-tree stage's hold repair gave 4,208 of its 6,858 hold buffers to
scan inputs. The clock-tree stage therefore orders the chains by these rules:

#. The core flops are cut into eight west-to-east slices as at placement, but
   by the mean position of their leaf (the net on their clock pins), so that
   the flops of one leaf share a chain where the lengths allow. Each chain
   again climbs the western half of its slice and comes back down the eastern
   half.
#. Along that path the leaves are taken in windows 10 um long, and each
   window is visited from the latest leaf to the earliest by clock arrival, so
   that a hop between leaves runs from a later to an earlier register wherever
   the window allows. The arrival is the midpoint of the early and late
   arrival at FF. The ring flops follow the same rule on the ring tree.
#. The flops of one leaf are visited together. A hop inside one leaf has no
   skew and meets the 12 ps hold margin at FF when the launching flop takes
   27.6 ps from clock to QN. A faster flop, one with a light output load, is
   followed by a flop of its leaf far enough away for the hop wire to make up
   the difference at 0.55 ps per um, where one is left.
#. The hop out of a leaf is launched by its fastest flop when the next leaf
   arrives at least 10 ps earlier, and by its slowest otherwise.

Each chain keeps the net that its ``scan_in`` port buffer drives and its
``scan_out`` gate. The scan inputs and gate inputs are connected again in the
new order, and buffers and nets left without loads are removed. The order is
written to ``scan_chains.txt``, which belongs to the clock-tree database and
every later one, and which the shift test and the hand-off use. The floorplan
check compares every chain of a database, flop by flop, with the list that
belongs to it.

The crossing hop sees the skew between the two clock pins, which come from
separate chip-level trees. The shift-mode constraints allow 150 ps of hold
uncertainty from ``clk_ring`` to ``clk_core`` for this skew. The functional
constraints cut hold between the two clocks, so the ECO stage after detailed
routing restores the hold check from ``clk_ring`` to ``clk_core``, cuts it
again for paths that end on D pins of ``clk_core`` flops (the functional
crossings), and sets the shift mode's 150 ps of hold uncertainty on the
pair, on top of which the repair keeps its margin (Hold repair). Up to R17 it
set 200 ps, because with 160 ps the hop was 16.0 ps short at FF in R10's
sign-off run, when the stage read the core tree without its trunk and tree
parasitics. In the shift mode itself the same crossings into D pins have no
hold check, since a scan flop ignores D while ``scan_en`` is high.

The ECO stage, on the routed database and the route stage's extracted
parasitics at SS and FF, then

- buffers each ``scan_out`` after its AND gate (``buffer_ports`` in placement
  leaves out outputs that case analysis holds);
- gives a memory clock pin that is still more than 30 um from its leaf
  driver a BUFx12 of its own beside that driver, fed from the driver's input
  (in R14 and R15 the clock-tree stage had already given all five such
  memories theirs, and this step found none);
- gives the registers that the data inputs reach 16 ps of hold uncertainty
  in place of 10 (Hold repair);
- repairs slew with a 10% margin, setup with a 60 ps margin, and hold with
  a 12 ps margin.

New and resized cells are legalized with every other cell locked, and the
nets on them are routed again; a route that loses a pin's access point
(DRT-1231) takes up that pin's net too and runs again, at most three times.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - path
     - derivation
     - budget
   * - flop to flop, ``clk_core`` at SS
     - 1,176 ps less 35 ps uncertainty and 80 ps skew is 1,061 ps, or
       1,010 ps before the 5% derate. The launching flop's clock to output
       and the capturing flop's setup take the rest.
     - about 900 ps of logic
   * - SRAM read to flop
     - 240 ps clock to output (typical view with 10% derate, an estimate)
       leaves (1,061 - 240) / 1.05 = 782 ps, less the capturing setup.
     - about 750 ps of logic
   * - flop to SRAM input
     - 55 ps setup (typical view, an estimate) leaves
       (1,061 - 55) / 1.05 = 958 ps, less the launching clock to output. SRAM
       inputs are driven from flops.
     - about 900 ps
   * - pixel port, in and out
     - 1,176 - 470 - 35
     - 671 ps inside the block
   * - tracker and feature ports
     - 1,176 - 590 - 35
     - 551 ps inside the block
   * - ring ports
     - 5,000 - 2,500 - 35
     - 2,465 ps inside the block
   * - scan shift, every port, ``scan_en`` included
     - 10 ns period, 3.0 ns outside
     - 7 ns less 35 ps inside the block
   * - hold
     - 10 ps uncertainty at SS and FF
     -

Every input pin meets a flop with at most a small gate before it, and every
output pin is driven by a flop, so each port budget holds one wire and one
gate. The walk loop is fixed at one cycle: grid read data, 64-to-1 bit select
and accept decision. The reduced cell list has no three-high stacks, so adders
are kept to about 16 bits a stage.

Throughput
----------

The block must carry pixels in at least 95% of its cycles in every frame of
at least 192 columns and 64 rows. Frames narrower or shorter than that may
stall more. A frame's cycles
run from the cycle that takes its first pixel to the cycle in which
``pix_ready`` is high again after its barrier, with pixels always offered,
``feat_ready`` always high and the tracked set sent at frame start. Its stalled
cycles are these cycles less its pixels. With ``N`` pixels a frame, the limit
is ``N / (N + stalls) >= 0.95``, so ``stalls <= N / 19``, rounded down.

.. list-table::
   :header-rows: 1

   * - frame
     - pixels
     - stalled cycles, at most
     - pixel share at the limit
   * - 192 x 64
     - 12,288
     - 646
     - 95.005%
   * - 1280 x 800
     - 1,024,000
     - 53,894
     - 95.00006%

At 647 and 53,895 cycles the share falls below 95%. The stall of a frame is
the drain, the flush of the last band, the walk (two cycles a candidate), disc
marking and the grid clear (``ceil(H / 16) * ceil(W / 256)`` cycles). The four
cameras need 491.5 Mpixel/s, and 95% of 850 MHz is 807.5 Mpixel/s.

Verification
------------

The self-checking testbench ``tb/gftt_tb.sv`` drives the ports, sets the
configuration through the ring and compares every output word with the
reference model, whose expected words ``tests/gen_cases.py`` writes into
``tests/cases``. It judges every output in every cycle once each domain's
reset has acted. Sign-off runs it on the RTL, with coverage and mutants, and
on the synthesized and final netlists from random and all-ones starts.
The bench of the sign-off is the locked testbench with
``tests/bench/gftt_tb.patch`` applied to a copy (``make bench-src``), which adds
the two margin runs and reads MARGIN in its register checks. The locked
testbench also runs unchanged with its ten runs, where MARGIN stays at its
reset value.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - covers
   * - ``workload``
     - back-to-back 192 x 64 frames from four cameras, set on the ring, with
       candidates beside tracked features of the same and the next camera,
       and the pixel share
   * - ``big_frames``
     - back-to-back 1280 x 800 frames
   * - ``core_reset``
     - core reset in mid-frame, in the walk, while idle, after odd and even
       numbers of commits, and an access in the first cycle after it
   * - ``ring_reset``
     - ring reset in mid-packet, during a transfer and a clear, then a write
       and a read-back, and an access in the first cycle after it
   * - ``config``
     - commits around the end of a core reset, commits during an open
       transfer, refused sizes, every register
   * - ``backpressure``
     - ``feat_ready`` and ``ring_out_ready`` held low at random
   * - ``errors``
     - every error case and every status clear, including a clear while its
       flag is set
   * - ``heap_edges``
     - maxima on both sides of a cell edge two and three columns apart, a
       flush in progress, frames one cell wide
   * - ``contrast``
     - corners of contrast 150 and 200, sharp and blurred, each giving exactly
       one feature
   * - ``tracked``
     - sets of another camera, empty sets, words outside the frame, sets
       offered before the frame starts
   * - ``margin``
     - candidates at ``x`` = ``E - 1``, ``E``, ``W - 1 - E``, ``W - E`` and
       likewise in ``y`` for ``M`` = 2, 3, 4, 10, 69 and 130, ``M`` = 31, 32
       and 255, a commit of MARGIN 0 to 23 cycles before a ``pix_sof``
       transfer, read-back of register 11, a ring reset and a core reset with
       MARGIN set, and an access in the first cycle after each
   * - ``margin_workload``
     - the ``workload`` frames with MARGIN 12, and the pixel share

The mutants check of sign-off leaves one survivor in control logic: the core
reset stuck inactive in the logic of ``u_line_buffer.ram_read`` alone. No run
within this specification can catch it, and ``tests/formal/reset_proof.py``
(``make check-reset-proof``, run in CI) proves why. For each bit of
``ram_read`` it removes the reset from that bit's register in a copy of the
line buffer and proves with Yosys's equivalence passes that every other signal
of the copy, its outputs and RAM pins included, equals the original's in every
cycle from a common start, while every core reset lasts at least two cycles.
With resets of one cycle allowed, outside this specification, the same proof
leaves ``return_valid`` unproven, and the check fails unless it does, so a
proof that does not rest on the reset length cannot pass.
