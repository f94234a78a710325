Trancoso-TMU verification
=========================

Trancoso-TMU is verified at its ports by one self-checking testbench, ``tmu_tb``. The bench plays a
case written by the reference model's case generator, compares every pixel result, every record and
every AXI4-Lite response with the model's prediction, and measures the two fixed latencies of the
specification at the pins of the SRAMs. It was written from the Trancoso-TMU specification and the
Trancoso-TMU interface document alone, without reference to the RTL.

The bench consists of ``tb/tmu_tb.sv`` (module ``tmu_tb``), the package ``tb/tmu_tb_pkg.sv`` and one
model for each SRAM type under ``tb/models/``. Each run plays one case, named by ``+test=NAME``, and
the case files are ``tests/cases/NAME.stim`` and ``tests/cases/NAME.expect``. A run passes when its
last line is ``BENCH PASS``. Every failure prints ``BENCH FAIL`` with the cycle and both values, and
the run stops after ten failures.

Clocks and cycles
-----------------

``clk`` has the period given by ``+period_ns`` (8.333 ns by default). ``cfg_clk`` is ``clk`` divided by
2 and rises with every even ``clk`` edge, so both clocks change in the same time step, as they do at the
ports of the block.

Cycles count ``clk`` rising edges from the start of simulation, and cycle ``c`` is the interval after
edge ``c``. The bench drives every input a tenth of a period after edge ``c`` and samples every output
a tenth of a period before edge ``c+1``. An input "in cycle ``c``" is therefore sampled by the design on
edge ``c+1``, and an output "in cycle ``c``" is the value that the design holds during ``c``. This is the
convention of the fixed schedule in the specification, where a beat accepted in cycle ``L`` gives its
first result in cycle ``L+124``.

With ``+shift_first`` the run starts with a scan shift (see Directed reset checks), and cycles count
from the end of the shift.

Case files
----------

Lines that start with ``#`` are comments. Numbers are decimal, except where a field is marked hex (no
``0x`` prefix). A line that the bench cannot read fails the run before the first clock edge, and so
does a missing file.

.. list-table:: Stimulus lines (``NAME.stim``)
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``C reset both|core|cfg LEN``
     - ``rst_n``, ``cfg_rst_n`` or both are low from just after edge ``C`` to just after edge ``C+LEN``.
       Every case starts with ``0 reset both 16``, and the bench already pulls both resets low a
       tenth of a period after time 0, so that the first edge never acts on a random start state.
   * - ``C beat DATA USER``
     - ``s_pix_tvalid`` is 1 in cycle ``C`` with ``tdata`` = DATA (8 hex digits) and ``tuser`` = USER.
       In every other cycle the three inputs are 0.
   * - ``C write ADDR DATA STRB``
     - an AXI4-Lite write (ADDR 3 hex digits, DATA 8, STRB 1)
   * - ``C read ADDR``
     - an AXI4-Lite read
   * - ``C end``
     - the last cycle of the case

.. list-table:: Expected lines (``NAME.expect``)
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``C pix DATA USER``
     - ``m_pix_tvalid`` is 1 in cycle ``C`` with ``m_pix_tdata`` = DATA (10 hex digits) and
       ``m_pix_tuser`` = USER
   * - ``C rec DATA``
     - ``m_rec_tvalid`` is 1 in cycle ``C`` with ``m_rec_tdata`` = DATA (16 hex digits)
   * - ``N axi write RESP``, ``N axi read RESP DATA``
     - the response to the N-th transfer of the stimulus, counted from 0 in file order
   * - ``C cell SEQ W H``
     - the well-formed cell with sequence number SEQ and geometry W x H had its last beat accepted in
       cycle ``C`` (its ``L``). These lines feed the latency figures.

The bench offers each transfer at the first ``cfg_clk`` rising edge at or after edge ``C``, but never
before the response to the previous transfer has been taken. A write and a read on the same cycle are
offered together, which is how the ``axi`` case tests that the write is taken first. ``bready`` and
``rready`` are always 1. A master that is reset with the slave forgets its transfers, so on
``cfg_rst_n`` the bench drops every transfer that has not been answered.

``+cases=DIR`` reads the case files from another folder. We use it to run edited copies of a case,
for example to see that a changed expected line makes the run fail.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - pixel results and records
     - From the end of the first reset, ``m_pix_tvalid`` and ``m_rec_tvalid`` are 1 exactly in the cycles
       of the expected lines, with the expected data and user bits. ``m_pix_tdata``, ``m_pix_tuser`` and
       ``m_rec_tdata`` are 0 in every cycle without their valid.
   * - AXI4-Lite responses
     - Each transfer gets exactly its expected response and read data. A response with no outstanding
       transfer of its kind fails, and so does a transfer without a response by the end of the case.
   * - AXI4-Lite handshake
     - ``awready`` equals ``wready`` in every ``cfg_clk`` cycle. A response comes within 8 ``cfg_clk``
       cycles of its handshake unless a reset came in between.
   * - acceptance around a reset
     - No transfer is accepted from the first ``cfg_clk`` edge after ``cfg_rst_n`` asserts, or from the
       third after ``rst_n`` asserts, up to the fourth ``cfg_clk`` rising edge after the release. The two
       edges of grace after ``rst_n`` are the latency of the ``cfg_clk`` synchronizer through which the
       slave sees that reset.
   * - bus outputs between edges
     - While ``cfg_rst_n`` is high, no ``s_cfg_*`` output changes except in the time step of a rising
       ``cfg_clk`` edge, whatever ``rst_n`` does. The watch starts at the first release of ``cfg_rst_n``
       and pauses from the end of a scan shift to the next release, because a netlist's flops then hold
       chain data.
   * - unknown outputs
     - ``m_pix_tvalid``, ``m_rec_tvalid``, ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid``
       are never X or Z after the first reset.
   * - SRAM pins
     - A read and a write, or two writes, of one address on the two ports in one cycle fail, because the
       macro does not resolve them. So does any access with ``BIST_EN`` high, and a ``DLY`` pin that is not
       tied to 1 or a ``BIST_EN`` pin that is not tied to 0 at any time after the first reset.
   * - fixed schedule
     - Every measured compare start is exactly 112 cycles and every template write latency lies within
       ``W/4+1`` and 16 cycles (see Figures). A template row that has no source row at the cell's phase is
       not written during its pass.

SRAM models
-----------

Each model has the kit's module name and every pin of the kit's view, and behaves like the kit's
functional model: a read presented in cycle ``t`` gives its data on ``DOUT`` from the edge that ends
``t`` until the next read, a write is masked bit by bit by ``BM``, a write with ``REN`` high also returns
the written word, and ports A and B are independent. ``BIST_EN`` high selects the ``BIST_*`` inputs and
the BIST clock.

At every access the model stores, in a log of ``tmu_tb_pkg``, the number of the ``clk`` edge that sampled
it, its own count of clock edges, the time, the port, the address and whether it wrote. The bench sets
the edge number just before it raises ``clk``, so a model reads the right number however many gates
and buffers its clock passes through. Nothing is logged or flagged before the first reset has ended,
because gate-level runs start from random flop states. Each model registers itself with its instance
path, and the bench tells the eight SRAMs apart by type and by ``even`` or ``odd`` in the path of a mean
bank.

Figures
-------

The bench prints three figures. The latencies are measured at the SRAM pins, so RTL and netlist
simulation give the same numbers.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Measured as
     - Limit
   * - ``cell_interval_cycles``
     - mean distance between consecutive records of well-formed cells on ``m_rec`` in the ``workload``
       run, (last - first) / (count - 1)
     - at most 512
   * - ``compare_start_cycles``
     - from each cell's ``L`` to the first cell-buffer read of its pass, printed only when it is the same
       for every measured cell
     - exactly 112
   * - ``template_write_cycles``
     - the largest ``D_w`` over every template write of every measured cell, in the mean banks and the
       variance
     - ``W/4+1`` to 16

A cell is measured when its record has been seen. Its pass is the first run of ``N`` consecutive reads of
addresses 0 to ``N-1`` in one cell buffer after cycle ``L``, and that run also gives the read cycle of
every beat.

``D_w`` is computed from the write rule of the specification and the phase in the cell's record. With
``rx = rnd(phi_x, 4)`` and ``ry = rnd(phi_y, 4)``, template row ``v`` is fed by cell row ``r = v - ry``, and
word ``w`` of it takes cell pixels ``4w - rx`` to ``4w + 3 - rx`` of that row, clipped to the cell. Its last
feeding beat is the beat that holds the highest of those pixels. The bench finds the first write of the
word's address at port B after that beat's read and takes the difference.

For example, at ``phi_x = -20`` we get ``rx = -1``, so word ``w`` takes pixels ``4w + 1`` to ``4w + 4`` and
its last feeding beat is ``w + 1``. The write is presented 14 cycles after that read. The last word of a
row takes pixel ``W-1`` from beat ``W/4 - 1`` and is written 15 cycles after it.

A template row without a source row must not be written between 16 cycles after the start of the pass
and ``N + 14`` cycles after it. That window lies after the last write of the previous pass and before
the first write of the next one, even for back-to-back cells of 128 beats.

Directed reset checks
---------------------

The ``reset_core`` and ``reset_cfg`` runs play their case first and then run four directed sequences
that the bench writes itself, and ``reset_core`` a fifth. Pixel data, the geometry, UPDATE_SHIFT, THRESHOLD, VAR_SEED, the gaps
between cells and transfers, and the reset cycle are drawn at random, so every gate-level run, which
reseeds ``$urandom``, starts from another state.

The directed cells carry random pixels and have no model prediction. For each of them the bench checks
that its ``N`` result beats come from ``L+124`` on with the right start-of-cell and start-of-row bits,
that its record comes in cycle ``L+N+224`` with the framing bits clear, the seed and unphased bits of
its place after an invalidation, a sequence number one above the last, a phase within the search range
and a defect count within the cell. A seed must give differences of 0, no flags and a record that is
zero apart from its sequence number and seed bit. The directed cells also feed the latency figures,
and their random phases reach writes of both latencies.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sequence
     - What it does
   * - reset in traffic
     - Disable, wait for STATUS.idle, set a random geometry and parameters, enable, and send four cells
       while ID and CELL_COUNT are read at random intervals. When a transfer has just been accepted, assert
       the reset for its minimum length (8 ``clk`` cycles, which is 4 ``cfg_clk`` cycles), and offer a read of
       THRESHOLD in the first ``cfg_clk`` cycle after the release. After ``rst_n`` every register must read its
       reset value, outputs due from the reset cycle on must not appear, and two more cells at 32 x 64 must
       give a seed and an unphased record with sequence numbers 0 and 1. After ``cfg_rst_n`` the
       configuration and every cell in flight must be unaffected.
   * - handoff sweep
     - Write THRESHOLD and read it back, then offer a write of a different value and assert the reset 0 to
       25 ``clk`` cycles after the offer (0 to 12.5 ``cfg_clk`` cycles), for its minimum length. Offer a
       read of THRESHOLD in the first ``cfg_clk`` cycle after the release. The outcome must follow the
       table below. After ``cfg_rst_n`` a third value is written and read back, and CONTROL must still read
       1, so a replayed write or an invented write to offset 0 fails.
   * - both resets
     - The first sequence with ``rst_n`` and ``cfg_rst_n`` asserted together, with a THRESHOLD write in
       flight. Unless it was answered before the resets, the write must get no response, and the
       register must read its reset value in either case.
   * - test mode
     - Raise ``test_mode`` with ``scan_en`` left at 0 while the block is quiet. The reset synchronizers
       are then bypassed and the clock gates still follow their enables, so the block must work as in
       function. A THRESHOLD write and its read-back must complete with OKAY. Then the run's own reset
       is pulsed for its minimum length, and THRESHOLD and CONTROL must read their reset values after
       ``rst_n`` and keep their values after ``cfg_rst_n``. A last write and read-back follow, and
       ``test_mode`` falls again.
   * - reset under a ready (``reset_core`` only)
     - Offer a THRESHOLD write or an ID read, find the ``cfg_clk`` edge that raises its ready, and assert
       ``rst_n`` alone 0.3 ns, 2 ns, ``T + 0.3``, ``T + 3.3`` and ``2T - 0.5`` ns after that edge
       (``T`` is the ``clk`` period, so ``T + 3.3`` is the end of ``rst_n``'s input budget after the
       middle ``clk`` edge), for 8 ``clk`` cycles. The ready must still be high just before the next
       edge, the transfer must be taken there and answered with SLVERR (a read with data 0), and no
       ready may be seen after any edge up to the release. A read that follows, offered during the
       reset or after it, must return 0x90 or the ID value with OKAY, no earlier than the fifth
       ``cfg_clk`` edge after the release.

The ``smallest`` run is given ``+shift_first``. Before its case the bench resets the block, writes
CONTROL.enable = 1, stops both clocks low and raises ``test_mode`` and ``scan_en``. It then runs 3,000
cycles of a 20 ns clock on both clock ports in phase with both resets high and ``scan_in`` at 0, stops
the clocks, lowers ``scan_en`` and ``test_mode`` and asserts both resets, which the case's own reset
continues. The RTL's assertions stay on throughout, and the case's cells are then checked as usual. On
a netlist the shift flushes every chain with zeros.

.. list-table:: Handoff sweep outcomes
   :header-rows: 1
   :widths: 14 42 22 22

   * - Reset
     - State of the write when the reset asserts
     - Response
     - THRESHOLD after the release
   * - ``rst_n``
     - answered
     - OKAY
     - 0x90
   * - ``rst_n``
     - accepted up to the second ``cfg_clk`` edge after the assertion, not answered
     - SLVERR (OKAY until that edge)
     - 0x90
   * - ``rst_n``
     - not accepted, so still offered
     - OKAY after the release
     - the new value
   * - ``cfg_rst_n``
     - answered
     - OKAY
     - the new value
   * - ``cfg_rst_n``
     - accepted, not answered
     - none
     - the new value
   * - ``cfg_rst_n``
     - not accepted
     - none
     - the old value

Runs
----

The bench has thirteen runs, one per case. Sign-off takes at most twelve runs of the bench, so
``full_scale`` runs as an extra bench of the same testbench, which sign-off's coverage and mutant
checks run but its bench and gate-level checks do not, and ``make full-scale`` runs it on its own.
The design-review findings are those of the Trancoso-TMU design review.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Run
     - Covers
     - Findings
     - Specification
   * - ``workload``
     - at least 12 cells of 32 x 64 back to back, the throughput figure and the activity for power
     -
     - Fixed schedule, Pixel results and records
   * - ``smallest``
     - a scan shift with the assertions on (``+shift_first``), then at least 16 cells of 16 x 32 back
       to back, where the template that sets the phase of cell ``k+2`` must hold every write of
       update ``k``
     - DR-2, B-3
     - Writes, Template state and seeding
   * - ``gaps``
     - random gaps between cells and mixed lengths, commits that wait for the next phase, enable set
       while the stream is mid-cell and cleared while a cell arrives
     - R2-5, R2-6
     - Template state and seeding, Control
   * - ``phase16``, ``phase32``
     - phases of +R and -R on each axis at W = 16 and W = 32, half-pixel fractions and negative
       horizontal phases, clamped rows at the bottom edge
     - DR-1, DR-2, DR-3
     - Compare, Update, Writes, Edge register
   * - ``framing``
     - row errors, early starts, early starts right after a complete cell, a start of cell on every beat
     - DR-12, R2-4
     - Malformed cells, Record order
   * - ``seed``
     - seeding, the unphased cell, a MEM_DATA write then enable, VAR_SEED of 0 and non-zero
     - DR-6, DR-13, R2-1
     - Template state and seeding
   * - ``params``
     - UPDATE_SHIFT 0 to 7 and THRESHOLD changes between cells, then 16 x 64 cells with narrow bright and
       dark bands on rows 40, 48 and 56 folded in with ``k = 0``, and a uniform cell, whose correlations
       are all 0 and whose phase is therefore -16R on both axes
     -
     - Update, Control, Phase engine, Template projections
   * - ``geometry``
     - GEOMETRY written while enabled, then disabled, changed and enabled again, illegal values, a
       change of width by its byte strobe, and the same geometry written again
     - DR-4
     - Control
   * - ``axi``
     - every register, unmapped offsets, writes to read-only registers, strobes, MEM_DATA of all three
       memories while idle and refused while enabled, a read and a write offered together, and the
       aliases of every register with one of address bits 8 to 11 set, written with new values and
       read, each followed by a read of every register
     - DR-7
     - Configuration bus, and the interface's Registers and Responses
   * - ``reset_core``
     - ``rst_n`` in mid-traffic from the case, then the directed sequences for ``rst_n`` and both resets,
       ``rst_n`` in test mode, and ``rst_n`` under a ready
     - DR-5, DR-6, R2-2, B-1
     - Resets, Scan and modes
   * - ``reset_cfg``
     - ``cfg_rst_n`` in mid-traffic from the case, then the directed sequences for ``cfg_rst_n`` and both
       resets, and ``cfg_rst_n`` in test mode
     - DR-5, R2-2
     - Resets, Scan and modes
   * - ``full_scale``
     - bright 32 x 64 cells with sums near 370,000, above 2^18, and a white cell with the largest sum,
       522,240. Then 16 x 32 cells with one bright column and two bright rows, each one pixel wide, on
       a dark field and offset by up to three quarters of a pixel, so that the operands are about 425
       on the lines and -29 between them
     -
     - Framing and projections, Phase engine

The other cases keep every cell sum below 2^18 (at most 230,804, in ``workload``) and every
normalized operand within -184 to 184. Two faults pass in all of them and fail in ``full_scale``,
and sign-off's fault check plants each in a copy of the project and requires ``make full-scale`` to
fail on it (``tests/faults/``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - How ``full_scale`` shows it
   * - the cell sum of the framing unit one bit short (``SUM_BITS`` 18)
     - A sum can reach 2^18 only in a cell of more than 1,024 pixels with a mean over 128 at 32 x 64.
       The lost 2^18 lowers the cell mean, so every operand of such a cell grows by 256, the
       correlations tilt and the phases of the bright cells move by one to three steps.
   * - the low Booth digits of the phase products without the bit below the sign
     - While the template term fits 10 bits, the change takes exactly 1,024 off each low digit, a
       constant that cancels in the peak search, until the 16-bit low sum wraps. That needs a term of
       at least 353 against a cell operand that drives the product below -11,264, which the lines
       (about 425 against -29) give and no textured cell does. The first four line cells then peak at
       other shifts.

Running the bench
-----------------

``make bench`` builds the bench and runs every case through sign-off
(``signoff run --only lock,design,bench``), with the logs in ``build/signoff-bench``. The package
must come before the models and the bench on a compile line. The models read and write
``tmu_tb_pkg`` variables and name no module of the bench, so they also serve as the macro models of
a gate-level run.

On the RTL every run passes (the bench check took 27 s in the closure pass's sign-off run). The
figures are 512, 112 and 15, and the measured template writes lie 14 or 15 cycles after their
feeding reads. In the
closure pass, sign-off's gate-level check passed every run on the synthesized and the routed netlist
(24 of 24), and ``make netlist-latency`` passed on the routed netlist (run record Closure pass).

Bus handshake with cell delays
------------------------------

A reset at the handshake edge decides in the cell delays which request flops see it, so a
simulation without delays cannot show a half-loaded request. ``make gate-reset``
(``tb/tmu_gate_reset_tb.sv``, ``scripts/gate_reset/``) simulates the final netlist in Icarus with
SDF written from the extracted parasitics, at slow and at fast. A master offers a write of VAR_SEED
or THRESHOLD while ``araddr`` holds 0x000, or a read alone, and ``cfg_rst_n`` falls at an offset
from the handshake edge at the clock ports: every 500 ps from -7.5 to +5 ns, then every 20 ps from
1 ns before the first change of outcome to 0.2 ns after the last. After each point the master reads
back every writable register. A point fails when a register other than the target changes, or when
the ``clk`` side performs any request but the offered one, which the bench sees at the acknowledge
flop and the request flops of the netlist. The target fails when it cannot run, or when the coarse
sweep never changes outcome.

Only about 1,600 cells around the bus carry delays (the slave, the register block, both reset
synchronizers, the logic that feeds them and their clock trees), because Icarus annotates the whole
block too slowly. Icarus does not run the kit's timing checks, so a flop whose input changes at its
edge takes the value present there, and metastability is not modelled. The target fails on
release 1.2's layout (run record Release 1.3 development runs). On release 1.3's layout it found no
other outcome at 672 points, at both corners (run record Release 1.3).

Netlist checks of our own
-------------------------

Three short runs on the final netlist cover what sign-off does not simulate. They run in
``make signoff``, and each has a target that runs it on a spoiled input and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - What it does
     - Seen to fail on
   * - ``scan-shift``
     - traces each chain from ``scan_in[i]`` to ``scan_out[i]`` along the scan inputs, then shifts a
       pseudo-random pattern through all eight chains in Verilator (shift mode, both clocks in phase)
       and checks every bit after exactly the traced length
     - a copy with one scan input moved (the trace) and one with a flop's clock tied low (the shift)
   * - ``xstate-sim``
     - Icarus from all-unknown flops: both resets for their minimum length, then idle cycles, register
       traffic and three cells. Every control output and every SRAM enable must be 0 or 1 at every
       ``clk`` edge after the release
     - a copy in which the flop behind ``m_rec_tvalid`` has no reset and holds its unknown state
   * - ``netlist-latency``
     - the bench's ``workload`` run on the netlist, with its three figures held to the limits
     - copies of the run's log with one figure out of its limit or missing

The spoiled runs have the targets ``scan-shift-spoiled``, ``xstate-sim-spoiled`` and
``netlist-latency-spoiled``. They are not part of ``make signoff``, and no run record shows them yet.

Detours
~~~~~~~

In the first full pass routing took some nets round the lines of SRAMs, and a net whose cells are
375 um apart was routed 1.6 mm long, which broke slew, capacitance and setup along its path.
``make detours`` counts such nets in the final database. A signal net detours when its routed
length is more than twice the half perimeter of its pins' bounding box and longer than that half
perimeter by more than 100 um. Supply nets and nets with fewer than two pins are left out. The routed
length is the sum of the net's wire segments, and over all nets it adds up to the total wire length
that detailed routing reports.

``make detours-grt`` takes the same figure from the global-routing guides in ``5_1_grt.odb``, after
the repair's incremental rerouting. Every guide box is one GCell wide, and we count its length less
that width, so a via stack or a bend adds nothing and the sum follows the route on the GCell grid.

Both targets print the number of nets measured, the number that detour, their total excess length
and the ten worst with the unit that drives each, and write every detouring net to a TSV file under
``build/reports/``. They fail when more than ``DETOUR_LIMIT`` nets detour (0 by default), and when a
signal net has no wire or no guides. ``make detours-spoiled`` runs the check on a small DEF of the
kit's buffers (``tests/cases/detours``) with one net routed 200 um out and back, which must be the
one net reported in both modes, and on the same case without that net, which must pass.

Note that a net with many pins spread along both axes can be twice its half perimeter long without
any detour, so a ratio just over 2 at eight pins or more deserves a look at the layout before it is
blamed on routing.

Limits of the bench
-------------------

- Verilator simulates two states, so the check for unknown outputs can only fail in a four-state
  simulator. Under Verilator an output that is never reset shows up through random or all-ones starting
  states instead.
- The directed cells are checked for timing, flags and sequence numbers, not for their differences or
  scores, because the model does not see their random pixels.
- The earliest acceptance after a release is taken as the fourth ``cfg_clk`` rising edge after it. A
  stricter reading, which counts four whole cycles from the release itself, would refuse that edge too.
  Only the reset-under-a-ready sequence holds its reads to the fifth edge.
- The bus-output watch compares times in a simulation without delays. It sees an output that moves
  with ``rst_n`` in the RTL or a netlist without delays, but not a glitch that only cell delays make.
- The mean banks are told apart by ``even`` and ``odd`` in their instance paths, which a netlist must
  keep.
- In test mode the bench does not check how soon the slave accepts a transfer after a release, because
  the specification times that through the synchronizers that test mode bypasses. The next transfer is
  offered 16 cycles after the release.

Known weaknesses
----------------

The mutant check of sign-off draws 30 mutants over the whole design and 20 more in control logic. In
the closure pass's sign-off run the bench caught 29 of the first and 19 of the second, and the
survivors were the first two mutants below. The RTL of release 1.3 changes the draw: in its
development run the bench caught 28 of the first and 19 of the second, and the survivors were
``flat``, ``template_line`` without its reset and ``s06_valid`` without its reset. The other two
survived an earlier draw. None of the five changes an output under any input that the specification
allows, so no test can catch them.
They are kept here rather than removed from the RTL, because the RTL is not changed to suit the
bench.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no test can catch it
   * - ``u_phase_engine.flat`` never true (a bit of ``fall`` stuck at 1 in ``fall == '0``)
     - ``flat`` only matters at an interior peak. There ``s*`` is the first shift with the largest
       ``C``, so ``C(s*) > C(s*-1)`` and ``rise`` is at least 1. The ``den = 0`` rule of the
       specification can therefore never apply. A uniform cell, whose correlations are all 0, peaks
       at ``-R`` and takes the edge rule, as the ``params`` run shows.
   * - ``u_pass_control.s06_valid`` without its reset
     - The flop loads ``s05_valid``, which is reset, on the first ``clk`` edge of a reset, and the
       clock runs through every reset. Before that edge it only feeds ``s07_valid`` and the idle term of
       the registers, and every register that uses them is held in reset.
   * - ``u_phase_engine.u_axis_x.template_line`` without its reset
     - The line of 2R+1 template terms only feeds the products, and the product registers load only
       in cycles with ``level_term``. The line shifts in each cycle of the phase's read stream, from
       its step 0, and the first ``level_term`` comes with the term of step 2R, so by then every tap
       holds a term of this phase. Each phase starts its stream at step 0 again, after a reset too,
       so no value from before the phase, reset or not, reaches a product.
   * - ``u_phase_engine.u_offset_gate`` enabled in every cycle of the phase
     - The rounding offsets take the cell sum and the committed template sum. Neither changes between
       ``L+3`` and ``L+110``, because the projection set is not written again before the well-formed
       cell after the next, and a commit never falls inside a phase. The extra load in ``L+2`` is
       overwritten before ``L+5``, where the offsets are first used.
   * - ``u_phase_engine.u_stream_gate`` enabled in every cycle of the phase
     - Outside the stream the step counter and cell index are then cleared instead of held. Apart from
       the end-of-stream test, which there can only clear a flag that is already 0, every reader of the
       two is qualified by the stream flag.

The netlist checks have weaknesses of their own:

- A flop whose scan input is the same net as its data input, as where a chain follows a shift
  register, passes the shift even with its scan enable stuck at 0. The shift cannot see that fault.
- ``xstate-sim`` releases both resets together from power-up. A reset of one domain in mid-traffic
  is left to the bench, which is two-state.
- ``scan-shift`` runs one seed in two states, so an unknown on ``scan_out`` would not be seen.
