Trancoso-TMU specification
==========================

Trancoso-TMU is one channel of the golden-cell template matcher of a multi-beam wafer-inspection image
processor. The pixels of a memory array arrive cell by cell, four pixels a cycle. The block keeps a
template of the repeated cell (a mean and a variance for every pixel) that it builds from the cells it
has already seen. For every new cell it finds the cell's sub-pixel offset against the template,
compares every pixel with the template interpolated at that offset, flags the pixels that lie too far
from the mean, scores the whole cell, and then folds the cell into the template. The chip places four
copies of the block.

This document is the plan made exact. It fixes every format, the arithmetic of each step, the fixed
schedule and the rules for special cases, so that the reference model and the RTL give the same
bits. The ports and registers are in the Trancoso-TMU interface document, and
the floorplan and clocking in Trancoso-TMU floorplan and clocking.

Notation
--------

All arithmetic is on integers. ``rnd(v, s)`` divides ``v`` by ``2**s`` and rounds half up, which is
``floor((v + 2**(s-1)) / 2**s)`` for ``s >= 1`` and ``v`` itself for ``s = 0``. It is used for every
rounding in the block, for negative values too. ``clamp(v, lo, hi)`` limits ``v`` to the range.
``>>>`` is an arithmetic shift (floor division by a power of two).

A cell is ``W`` pixels wide and ``H`` rows high, with ``W`` in 16, 20, 24, 28, 32 and ``H`` a multiple
of 4 from 32 to 64. A beat carries four pixels of one row, so a row is ``W/4`` beats and the cell is
``N = W*H/4`` beats, from 128 to 512. Pixel ``x`` of row ``y`` is lane ``x mod 4`` of beat
``y*W/4 + x div 4``. ``R`` is ``PHASE_RANGE`` in ``tmu_pkg``, the phase search range in whole pixels.
The block is built with ``R = 2``, the value that comes nearest the planned cell count (see the
runs record of the trial synthesis).

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - pixel ``p``
     - unsigned 8 bits
     - 0 to 255
   * - template mean ``M``
     - unsigned 8.4 (12 bits, in 1/16 LSB)
     - 0 to 4080
   * - template variance ``V``
     - unsigned 8 bits, in units of 4 LSB squared, saturating
     - 0 to 255
   * - phase ``phi_x``, ``phi_y``
     - signed 8 bits, in 1/16 pixel
     - ``-16R`` to ``16R``
   * - difference ``diff``
     - signed 9 bits, in LSB
     - -255 to 255
   * - threshold coefficient ``c``
     - unsigned 4.4 (8 bits)
     - 0 to 15.9375
   * - update shift ``k``
     - unsigned 3 bits
     - 0 to 7
   * - score
     - signed Q1.15 (16 bits)
     - -32768 to 32767

The mean never leaves 0 to 4080, because every update moves it between its old value and ``16p``.

Normal operation
----------------

Framing and projections
~~~~~~~~~~~~~~~~~~~~~~~

The framing unit accepts a beat in every cycle in which ``s_pix_tvalid`` is high. A cell starts with
a beat that has start of cell (``tuser[0]``) set. A start-of-cell beat always begins a new cell at
beat 0, and its start-of-row bit is not checked. Every other beat of the cell must have start of row
(``tuser[1]``) set exactly when it is the first beat of a row and start of cell clear. The cell is
complete, or well formed, when its ``N``-th beat is accepted. We call that cycle ``L``. A beat without
start of cell while no cell is arriving is ignored. The rules for
malformed cells are given under Special cases.

Beat ``j`` of a cell is written to address ``j`` of the cell's slot in the cell buffer. The slots are
used in turn, 0, 1, 2, 0, and the framing unit moves to the next slot only when a cell completes.

While a cell arrives, the framing unit accumulates its projections and its sum:

- column projection ``P_x[x] = sum over y of p[y][x]``, for ``x`` from 0 to ``W-1`` (at most 16,320)
- row projection ``P_y[y] = sum over x of p[y][x]``, for ``y`` from 0 to ``H-1`` (at most 8,160)
- cell sum ``S = sum of every pixel`` (at most 522,240)

There are two projection sets, so that one cell accumulates while the phase engine reads the other.
Like the slot, the set advances only when a cell completes.

Template projections
~~~~~~~~~~~~~~~~~~~~

The template projections are the same sums taken over the template mean, in 1/16 LSB:
``T_x[x] = sum over y of M[y][x]`` (at most 261,120), ``T_y[y] = sum over x of M[y][x]`` (at most
130,560) and ``S_T``, the sum of the whole template mean (at most 8,355,840). They are kept in two
copies. The working copy follows every template write through the deltas of the update (see Update).
The committed copy is what the phase engine reads, and it takes the working copy at a commit. Both
copies are therefore always the projections of some state of the mean memory.

Phase engine
~~~~~~~~~~~~

The phase engine starts in cycle ``L+1`` and its result is in a register at the end of cycle
``L+110``, which leaves cycle ``L+111`` for the pass controller to form the first template addresses.
It works on each axis alone, with ``n = W`` for the column projections (axis x) and ``n = H`` for the row projections (axis y). The steps below are for one axis.

First both projections are made zero-mean and scaled to 10-bit signed operands. With
``sigma = clog2(W*H) - 1`` (8, 9 or 10)::

    a[i] = rnd(n*P[i] - S,     sigma)        for i = 0 .. n-1
    t[i] = rnd(n*T[i] - S_T,   sigma + 4)

Both lie within -510 to 510. Multiplying by ``n`` instead of dividing the sum by ``n`` keeps the
step exact without a divider.

The correlation at each shift ``s`` from ``-R`` to ``R`` uses the template operand at the clamped
index, so every shift has ``n`` terms::

    C(s) = sum over i of a[i] * t[clamp(i + s, 0, n-1)]

``s*`` is the shift with the largest ``C``, the smallest such shift on a tie. If ``s*`` is ``-R`` or
``R``, the fraction ``f`` is 0. Otherwise, with ``cm = C(s*-1)``, ``c0 = C(s*)``, ``cp = C(s*+1)``
and ``den = 2*c0 - cm - cp`` (never negative at a maximum), the vertex of the parabola through the
three points is found as::

    f = 0                                         if den = 0
    f = floor((16*(cp - cm) + den) / (2*den))     otherwise

``f`` lies within -8 to 8 because ``|cp - cm| <= den``. The phase is ``phi = 16*s* + f``, in 1/16
pixel, and lies within ``-16R`` to ``16R``. A phase ``phi`` means that cell pixel ``x`` matches the
template at ``x + phi/16``. For smooth cells the phase lies within half a pixel of the cell's shift up
to ``R - 1`` pixels. From a shift of about ``R - 0.8`` pixels on it can be ``-16R`` or ``16R``, because
the correlations at the ends use clamped template indices.

For example, with ``C(-1..1) = 100, 400, 300`` at ``s* = 0``, ``den = 400`` and
``f = floor((3200 + 400) / 800) = 4``, so the phase is a quarter pixel toward positive shifts.

Compare
~~~~~~~

For each cell pixel ``(x, y)`` with value ``p`` the phase is split into whole and fractional parts,
``ix = phi_x >>> 4`` and ``fx = phi_x mod 16`` (and likewise ``iy``, ``fy``). The four template
positions that surround ``(x + phi_x/16, y + phi_y/16)`` are clamped to the template::

    x0 = clamp(x + ix, 0, W-1)     x1 = clamp(x + ix + 1, 0, W-1)
    y0 = clamp(y + iy, 0, H-1)     y1 = clamp(y + iy + 1, 0, H-1)

The interpolated mean, in 8.4, is::

    I = rnd((16-fx)*(16-fy)*M[y0][x0] + fx*(16-fy)*M[y0][x1]
            + (16-fx)*fy*M[y1][x0] + fx*fy*M[y1][x1], 8)

and the difference, in whole LSB, is ``diff = rnd(16*p - I, 4)``. It always lies within -255 to 255,
so it fits the 9-bit result field without clipping.

The threshold test reads the variance at the nearest template position. With
``rx = rnd(phi_x, 4)`` and ``ry = rnd(phi_y, 4)``, ``V`` is the variance at
``(clamp(x + rx, 0, W-1), clamp(y + ry, 0, H-1))``. The pixel is flagged as a defect when
``4*diff*diff > c*V``, which is ``diff**2 > (c/16) * 4V`` without rounding.

The score compares the cell with the template implied by the reported differences, ``b = p - diff``
(0 to 255). Over the cell's ``n = W*H`` pixels the lanes accumulate ``Sa = sum p``, ``Sb = sum b``,
``Saa = sum p*p``, ``Sbb = sum b*b`` and ``Sab = sum p*b``. The score unit then computes::

    num = n*Sab - Sa*Sb
    va  = n*Saa - Sa*Sa
    vb  = n*Sbb - Sb*Sb
    score = 0                                                   if va = 0 or vb = 0
    score = clamp(floor((num * 2**16 + d) / (2*d)), -32768, 32767)  otherwise,
            with d = isqrt(va) * isqrt(vb)

where ``isqrt`` is the integer square root rounded down. This is the normalized cross-correlation in
Q1.15, rounded half up. The clamp is needed because the rounded-down roots can make ``d`` slightly
smaller than the exact product of the roots.

Update
~~~~~~

The update folds the cell into the template at the nearest whole pixel, ``(rx, ry)`` as above.
Template pixel ``(u, v)`` takes cell pixel ``(u - rx, v - ry)``. Where that lies outside the cell, the
template pixel keeps its value, and it is left out of the write by its mask bits. With ``M`` and ``V``
the template values at ``(u, v)`` before the update and ``e = 16*p - M``::

    M' = M + rnd(e, k)
    q  = rnd(e*e, 10)                     (e squared in units of 4 LSB squared)
    V' = min(255, V + rnd(q - V, k))

``k = 0`` replaces the template by the cell. A variance that starts above 0 never returns to 0 for
``k >= 1``, because ``rnd(q - V, k)`` rounds half up. The change of mean ``delta = M' - M`` (0 for a
masked pixel) is added to ``T_x[u]``, ``T_y[v]`` and ``S_T`` of the working projections.

Template state and seeding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The template is either valid or not. It becomes invalid on ``rst_n``, on a write to GEOMETRY and on
any write to the template or variance memory through MEM_DATA. Invalidation clears both projection
copies and any pending commit. The memory contents are kept, but never read again before they are
overwritten.

The first well-formed cell that finds the template invalid is a seed. Its compare reports
``diff = 0`` and no flag for every pixel, and its record has the seed bit, phase 0, score 0 and no
defects. Its update is made at phase 0 as if ``k = 0`` and every old mean were 0: ``M' = 16p``,
``V' = VAR_SEED`` and ``delta = 16p`` for every pixel, so the working projections become exactly the
seed's own projections times 16. The template is valid from then on.

The next well-formed cell has no committed template yet. Its phase is (0, 0) and its record has the
unphased bit. It is compared and folded in at phase 0 like any other cell.

With the well-formed cells numbered in order of arrival, the template that each one sees is:

.. list-table::
   :header-rows: 1

   * - Use
     - Template state
   * - phase of cell ``k``
     - projections committed after update ``k-2``, whatever the gap between cells
   * - compare and update of cell ``k``
     - memory contents after update ``k-1``, at every position

The first row holds because update ``j`` commits only once it has completed and the phase of cell
``j+1`` has ended. If cell ``j+1`` has not yet arrived when update ``j`` completes, the commit waits for
its phase to end, however long that takes. Malformed cells are not counted. The second row holds
because of the write schedule and the edge register below.

Fixed schedule
--------------

All cycle numbers count ``clk`` cycles. A read or write is presented in cycle ``t`` when its address
and enables are at the macro pins during ``t``, so that the macro samples them on the edge that ends
``t``. A macro's read data is captured in a register at the macro's pins, which holds it during
``t+2``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last beat of a well-formed cell accepted
     - ``L``
   * - phase engine runs
     - ``L+1`` to ``L+110``
   * - cell-buffer read of beat ``j`` presented
     - ``L + 112 + j``, for ``j`` from 0 to ``N-1``
   * - template mean (both banks) and variance reads for beat ``j`` presented
     - ``L + 112 + j``
   * - template write of word ``w`` of the row fed by cell row ``r`` presented
     - ``L + 112 + r*W/4 + w + 1 + D``, with ``D = 14``
   * - pixel result of beat ``j`` on ``m_pix_*``
     - ``L + 124 + j``
   * - record of the cell on ``m_rec_*``
     - ``L + N + 224``

Reads
~~~~~

The compare pass reads beat ``j`` of cell row ``y``, word ``b = j mod W/4``, from the cell buffer, and
in the same cycle word ``b`` of template rows ``y0`` and ``y1`` (one in each bank, see Memories) and
word ``b`` of variance row ``clamp(y + ry, 0, H-1)``. So every memory gives one word a cycle, in word
order, and the pass takes ``N`` cycles. The cell data is delayed one register against the template and
variance data, so that beat ``b`` is computed when words ``b-1``, ``b`` and ``b+1`` are all at hand.
That window covers every tap for ``|ix| <= 3`` and ``|rx| <= 3``, so the block supports ``R`` up to 3.
A wider range would need one more word in the window. When ``y0 = y1`` (clamped at an edge), the
read of the other bank is not used.

Writes
~~~~~~

Writes are scheduled by template word. The row fed by cell row ``r`` is template row ``v = r + ry``,
and its word ``w`` takes the cell pixels ``4w - rx`` to ``4w + 3 - rx`` of that cell row, which lie in
beats ``w-1`` to ``w+1``. Word ``w`` is written ``D`` cycles after the read of beat ``w+1``, and the
last word of a row takes the slot of the next row's beat 0. This gives exactly one write a cycle to one
mean bank and one to the variance. Every template row that has a source row is written, all ``W/4``
words, with the mask clearing the pixels that have no source. Rows without a source row are not
written.

``D_w``, the latency of a write from the read of its last feeding beat, is ``D`` or ``D + 1`` (14 or
15) for ``R <= 3``. It must lie within ``W/4 + 1`` and 16, for these reasons:

- The upper bound fits the template that sets the phase of cell ``k+2``. With cells of 128 beats
  back to back the last write of update ``k`` is presented at ``L_k + 112 + 127 + 15 = L_k + 254``,
  and the phase of cell ``k+2`` starts at ``L_k + 257``, so the last delta is committed in time.
- The lower bound keeps an interior template row from being read again after its own update. Row ``v``
  is read by cell rows ``v - iy - 1`` and ``v - iy``, ``W/4`` cycles apart, and written during the
  first of them only when ``ry = iy + 1``. Its write then comes ``D + 1 > W/4`` cycles after the first
  read of the word, which is after the second.

Compare ``k`` reads a position at least ``N - (2R + 2)*W/4 - D_w`` cycles after update ``k-1`` wrote
it, which is 89 cycles or more at ``R = 2``, ``W = 16``, ``N = 128``, so the memory always holds update ``k-1``
in full when compare ``k`` reads it.

Edge register
~~~~~~~~~~~~~

Clamping makes the cell rows near the bottom read template row ``H-1`` again and again, for up to
``R + 1`` cell rows after the update has written it. The pass controller therefore holds row ``H-1``
of the mean and of the variance in an edge register. The register is loaded by the first read of row
``H-1`` in each pass, and every later read of that row in the pass is served from it. The top row
needs no such register, because its last reader is the row that writes it or the row just after.

Stage names
~~~~~~~~~~~

Each register of the path from the cell-buffer read to the template write is named by its stage. A
register ``sNN_*`` holds its value during cycle ``t0 + NN``, where ``t0`` is the cycle in which the
cell-buffer read of its beat is presented (for a write, the read of its last feeding beat). So
``s00_*`` are the read address registers, ``s02_*`` the capture registers at the macro pins, and the
registers that present a write with ``D_w = 15`` are ``s15_*``. The worst setup slack at each endpoint
prefix gives the stage table.

Pixel results and records
~~~~~~~~~~~~~~~~~~~~~~~~~

Every well-formed cell, seed cells included, gives exactly ``N`` result beats in consecutive cycles,
from ``L + 124`` on, in beat order. A result beat carries ``diff`` and the flag of its four pixels, with
start of row on the first beat of every row and start of cell as well on beat 0 (``m_pix_tuser`` is 3
there).

The record of a well-formed cell leaves in cycle ``L + N + 224``. The score unit takes the cells one
at a time, which is enough because records of well-formed cells are at least 128 cycles apart.

The record (64 bits) holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``phi_x``, signed, 1/16 pixel
   * - 15:8
     - ``phi_y``, signed, 1/16 pixel
   * - 31:16
     - score, signed Q1.15
   * - 43:32
     - defect count, the number of flagged pixels
   * - 55:44
     - sequence number
   * - 56
     - framing error
   * - 57
     - early start (with bit 56: a start of cell cut the cell short)
   * - 58
     - seed cell
   * - 59
     - unphased (first cell after a seed, compared at phase 0)
   * - 63:60
     - zero

The sequence number counts records, 0 after ``rst_n`` and wrapping at 4,096. It is given when a cell
ends, that is in cycle ``L`` for a well-formed cell and in the cycle of the faulting beat for a
malformed one, so the numbers follow the order in which cells end.

Control
-------

The engine runs while CONTROL.enable is 1. Beats are ignored while it is 0. After enable rises,
beats are ignored up to the first start of cell.

Clearing enable drops a cell that is still arriving, at once and without a record. The cells that
were already complete finish their phase, pass, update and record. The block is idle when enable is
0 and nothing is left in flight: no cell arriving, no phase, pass, update or score running and no
record waiting. STATUS.idle shows it. A pending commit does not count as work in flight.

GEOMETRY and the indirect memory access (MEM_DATA) take effect only while the block is idle. At any
other time they complete at once with SLVERR and no effect, and a read returns 0. The bus therefore
never waits for the engine. A write to GEOMETRY, and any write to MEM_DATA, makes the template invalid,
so the template and its projections never disagree.

Each cell uses the values of UPDATE_SHIFT, THRESHOLD and VAR_SEED that the registers hold in its cycle
``L``. A register write takes effect in the ``clk`` domain before its write response is sent. A cell
whose ``L`` falls between the write's handshake and its response may see either value.

Special cases
-------------

Malformed cells
~~~~~~~~~~~~~~~

A cell is malformed when a start of cell arrives before its ``N``-th beat (an early start), or when a
beat other than a start of cell has start of row set where it should be clear or clear where it should
be set (a row error). The cell ends at the faulting beat. An early start begins a new cell with that
beat. After a row error, beats are ignored up to the next start of cell.

A malformed cell gives no pixel results and no update, is not counted for the template state, and
keeps its slot and projection set for the next cell. It gives a record with the framing error bit
(and the early-start bit for an early start), its sequence number, and zeros elsewhere.

Record order
~~~~~~~~~~~~

A record of a malformed cell is queued in the cycle after its faulting beat, so with the faulting beat
in cycle ``F`` it can leave on ``m_rec_*`` in cycle ``F + 2`` at the earliest. In every cycle, a due
record of a well-formed cell is sent first. Otherwise the oldest queued error record is sent. Error
records can therefore overtake the records of earlier well-formed cells, and the sequence number tells
them apart. One beat ends at most one cell, and at most three records of well-formed cells can fall due
during an unbroken run of faulting beats, so a queue of four entries never overflows.

Configuration bus
-----------------

The AXI4-Lite slave runs on ``cfg_clk`` and the registers on ``clk``. ``cfg_clk`` is ``clk`` divided by 2
outside the block with rising edges aligned, so the two are timed as related clocks and no path between
them needs a synchronizer. A write crosses by a toggle handshake: the slave holds the address and data,
flips a request toggle, and the ``clk`` side performs the write and flips an acknowledge toggle, after
which the slave sends the response. Reads cross the same way. A register read returns the values
held in the ``clk`` cycle that begins at its handshake edge.

The slave takes one transfer at a time and accepts a write when both ``awvalid`` and ``wvalid`` are
high, raising ``awready`` and ``wready`` together for one cycle. At a ``cfg_clk`` edge at which it is
free, the slave raises the readies of the write if ``awvalid`` and ``wvalid`` are both high, otherwise
of a waiting read, and takes that transfer at the next edge. A transfer offered after that edge waits
for the next. Every response comes within 8 ``cfg_clk`` cycles of the handshake.

Resets
------

Both resets assert asynchronously and release through a ``tmu_reset_sync`` of two stages in their own
domain. At power-up both must be asserted together.

``rst_n`` resets the ``clk`` domain: configuration to its reset values, the template invalid (memory
kept), the sequence number and counters to 0, and every pipeline empty. Beats that arrive while it is
asserted are ignored, and since enable is 0 afterwards, so are those after it until software enables
the engine. Every ``s_cfg_*`` output comes from a register on ``cfg_clk``, so while ``cfg_rst_n`` is
high the outputs change only just after ``cfg_clk`` edges, whatever ``rst_n`` does. A ready that is
high when ``rst_n`` asserts stays high up to the next ``cfg_clk`` edge, and a transfer taken there is
answered with SLVERR and not performed. From that edge until the release the slave raises no ready,
so it accepts nothing while the logic behind it is in reset. A transfer that has been accepted earlier
but not answered is answered with SLVERR too (a read with data 0). It is not performed, or if it was,
its effect on the registers is reset anyway. A MEM_DATA write that the ``clk`` side has performed
reaches the memory at the next ``clk`` edge even if ``rst_n`` asserts in between, because the memory
access registers are cleared only at a ``clk`` edge. A write that was not performed never reaches it.
Either does no harm, because the template is invalid after the reset.

``cfg_rst_n`` resets the slave alone. Configuration keeps its values. A transfer not yet answered
gets no response, because the master is reset with the slave. A write that has been accepted before
``cfg_rst_n`` asserts takes effect exactly once. After ``cfg_rst_n`` the slave accepts new transfers
once that write has been acknowledged.

The handshake registers are never cleared asynchronously. An asynchronous clear of one half while the
other half runs would show unequal toggles and replay a write, or capture a mixture of old and cleared
bits. Instead, the request toggle and the held address and data are not touched by ``cfg_rst_n`` and
are cleared by ``rst_n`` only synchronously, in the ``cfg_clk`` domain, through its synchronizer, while
the ``clk`` side is held in reset. The acknowledge toggles are cleared by ``rst_n`` synchronously in the
``clk`` domain. At the release of ``rst_n`` both halves therefore hold equal toggles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Why
   * - ``rst_n``
     - 8 ``clk`` cycles (4 ``cfg_clk`` cycles)
     - covers the ``cfg_clk`` synchronizer (2 ``cfg_clk`` cycles) and the synchronous clear of the
       request half (1 ``cfg_clk`` cycle), with one cycle of margin
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - covers the two-stage synchronizer and the slave's own state
   * - both at power-up
     - 4 ``cfg_clk`` cycles
     - as above, with both clocks running

The slave accepts a transfer at the earliest on the fifth ``cfg_clk`` edge after ``rst_n`` or
``cfg_rst_n`` rises, which leaves at least four whole cycles whatever the phase of the release. A
transfer waiting at the release is accepted on the fifth ``cfg_clk`` edge after it, or on the sixth
when the release falls just before an edge.

Here is how a write handoff meets each reset. Let ``H`` be the ``cfg_clk`` edge at which the write
handshake completes. The slave raises the readies at ``H - 1`` and loads the address, data and
direction of the offer there. The request toggle flips at ``H``. The ``clk`` side performs the write
at the next ``clk`` edge (``H`` plus half a ``cfg_clk`` cycle) and flips the acknowledge there, and the
slave sees equal toggles at ``H + 1`` and presents the response.

- ``rst_n`` before ``H - 1``: the readies stay low, the offer waits, and it is taken and performed once
  after the reset.
- ``rst_n`` between ``H - 1`` and ``H``: the readies stay high up to ``H``, the write is taken there but
  not performed, and it is answered with SLVERR.
- ``rst_n`` between ``H`` and the ``clk`` edge: the ``clk`` side is in reset and performs nothing, both
  halves are cleared, and the transfer is answered with SLVERR.
- ``rst_n`` after the ``clk`` edge: the write was performed and is then reset, and the answer is SLVERR
  unless OKAY was already presented.
- ``cfg_rst_n`` before ``H``: nothing is accepted. At ``H`` itself it decides only the request toggle,
  so the write is performed exactly once or not at all.
- ``cfg_rst_n`` after ``H``: the request half is untouched, so the ``clk`` side performs the write
  exactly once, and no response is sent. After the release the slave waits until the toggles are
  equal before it accepts anything.

A write can never be replayed, because only an accepted transfer flips the request toggle, and never
half captured, because the address, data and direction are loaded as one group one edge before the
toggle flips, only the ``rst_n`` clear touches them again before the response, while the ``clk`` side
is held in reset, and the ``clk`` side reads them only while the toggles differ.

Scan and modes
--------------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both clock
ports carry the 50 MHz tester clock in phase, ``test_mode`` and ``scan_en`` are 1, every clock gate is
open and the reset synchronizers are bypassed, so the reset ports reach the flops directly. Every flop
is a scan flop, on one of eight chains stitched by placement. A chain that passes from the ``cfg_clk``
tree to the ``clk`` tree does so through a lockup latch, and no chain ends on the first stage of a
synchronizer. Every register group with an enable is clocked through a ``tmu_clock_gate``, whose test
enable is ``scan_en``. In ``shift`` every register loads from its chain in each cycle, so nothing that the
RTL's assertions guard holds there, and they are disabled while ``scan_en`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents and address
   * - ``u_mean_even_int``, ``u_mean_even_frac``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist
     - even template rows ``v``, address ``{v[5:1], w[2:0]}``; pixel ``i`` of the word holds the integer
       part of ``M`` in bits ``8i+7:8i`` of the first and the fraction in bits ``4i+3:4i`` of the second
   * - ``u_mean_odd_int``, ``u_mean_odd_frac``
     - the same pair
     - odd template rows, the same address and layout
   * - ``u_variance``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - variance, address ``{v[5:0], w[2:0]}``, pixel ``i`` in bits ``8i+7:8i``
   * - ``u_cell_buffer_0`` to ``u_cell_buffer_2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one cell each, beat ``j`` at address ``j``, pixel ``i`` in bits ``8i+7:8i``

Port A of each two-port macro reads and port B writes under its bit mask. Only the pass and the
indirect access use them, and never at the same time. Rows ``y0`` and ``y1`` of a compare are adjacent,
so one is even and one is odd, and each bank gives one word a cycle. A cell-buffer slot is written while
its cell arrives and read during its pass, and three slots hold any back-to-back sequence of cells of
one size, since a slot is free again ``2N + 112`` cycles after its cell began and ``N >= 128``. The
BIST inputs are held inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, as the datasheet requires.

At the slow corner the macros give read data 5.1 to 6.9 ns after the clock, so each output goes
straight into a capture register at the macro's pins, and the macro clock pins are clocked about
0.4 ns ahead of the registers.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``tmu_framing``
     - checks framing, writes the cell buffer, accumulates the two projection sets and cell sums
   * - ``tmu_phase_engine``
     - normalizes the projections, correlates them, finds the peak and fits the parabola
   * - ``tmu_pass_control``
     - template state, the pass schedule, addresses with edge clamping, the edge register, memory
       ports, the per-cell parameters
   * - ``tmu_compare_lane`` (4)
     - window alignment, interpolation, difference, threshold test, score sums for one lane
   * - ``tmu_update_lane`` (4)
     - new mean and variance and the delta for one pixel position of the template word
   * - ``tmu_template_projection``
     - working and committed template projections, the commit rule
   * - ``tmu_score``
     - the score, the record and the error-record queue
   * - ``tmu_result_stream``
     - the pixel result stream
   * - ``tmu_axil_slave``, ``tmu_regs``
     - the AXI4-Lite slave on ``cfg_clk``, the registers and the indirect memory access on ``clk``
   * - ``tmu_memory_access``
     - joins the datapath's and the indirect access's memory ports and the cell-buffer slots
   * - ``tmu_sram_*``, ``tmu_clock_gate``, ``tmu_reset_sync``
     - wrappers of the macros, the clock gate cell and the reset synchronizer

Each compare lane works in cell coordinates and takes its four mean taps and its variance from the
three-word window, which is a crossbar across the full width of both banks. Each update lane works in
template coordinates: lane ``i`` makes pixel ``i`` of template word ``w``, takes ``M`` and ``V`` straight
from the words read at ``w``, and selects its cell pixel from the three-beat window by ``rx``. The phase
weights, the threshold coefficient and the update shift are registered in every lane of its own.

Size
----

At ``R = 2`` the block is planned at about 80,000 cells synthesized (74,000 without tie cells) and about
95,000 cells as placed with the clock tree, hold buffers and the ECO. Its standard cells took 1.47 mm2
at placement, before the clock tree (run R = 2, outline re-derived). The first estimate of about 34,000
cells left out the structure that the function needs on this kit: exact bilinear interpolation, squarers
and the correlation terms cost about 4,500 cells in each compare lane because the kit has no full-adder
cell, the two projection sets and the working and committed template projections hold about 6,300 flops
with their read multiplexers, and the pass controller holds the data of the fixed write slot and the
edge register. The run record Trial synthesis and PHASE_RANGE gives the figures by unit. Nothing is cut
or padded to reach a count. The sign-off limits keep 68,000 cells, twice the first estimate, and hold
the synthesized netlist to 1.5 times that.
