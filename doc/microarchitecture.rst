Trancoso-TMU microarchitecture
==============================

The top ``trancoso_tmu`` holds the units, the eight macro wrappers and the reset synchronizers. This
document gives the signals between the units, so that each unit can be built and tested against its
neighbours. Every signal is on ``clk`` and active high unless its name ends in ``_n`` or it is listed
under the configuration bus. A pulse is high for exactly one cycle. "Cycle ``L``" is as in the
specification (Fixed schedule).

Common inputs
-------------

Every unit on ``clk`` takes ``clk``, ``rst_n`` (the output of the ``clk`` domain's ``tmu_reset_sync``,
asynchronous assertion) and ``test_enable`` (the ``scan_en`` port, for the test enable of its clock
gates). Every register group with an enable is clocked through a ``tmu_clock_gate``. The reset
synchronizers take ``test_mode``.

Configuration (``tmu_regs`` to every unit)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_enable``
     - 1
     - CONTROL.enable
   * - ``cfg_width``
     - 6
     - GEOMETRY width ``W`` (16 to 32); changes only while idle
   * - ``cfg_height``
     - 7
     - GEOMETRY height ``H`` (32 to 64); changes only while idle
   * - ``cfg_shift``
     - 3
     - UPDATE_SHIFT ``k``
   * - ``cfg_threshold``
     - 8
     - THRESHOLD ``c``
   * - ``cfg_var_seed``
     - 8
     - VAR_SEED
   * - ``template_invalidate``
     - 1
     - pulse: GEOMETRY written or MEM_DATA written (both only while idle)

Framing (``tmu_framing``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``s_pix_tdata``, ``s_pix_tvalid``, ``s_pix_tuser``
     - in
     - 32, 1, 2
     - the pixel stream ports
   * - ``cb_write_enable``, ``cb_write_slot``, ``cb_write_addr``, ``cb_write_data``
     - out
     - 1, 2, 9, 32
     - cell-buffer write of one beat; beat ``j`` of a cell at address ``j`` of its slot, at most 4 cycles
       after the beat is accepted
   * - ``cell_done``
     - out
     - 1
     - pulse in cycle ``L+1`` for every well-formed cell
   * - ``cell_slot``, ``cell_set``, ``cell_seq``
     - out
     - 2, 1, 12
     - valid with ``cell_done``: the cell's slot, projection set and sequence number
   * - ``error_valid``, ``error_seq``, ``error_early``
     - out
     - 1, 12, 1
     - pulse in the cycle after a faulting beat, with the malformed cell's sequence number and kind
   * - ``framing_busy``
     - out
     - 1
     - a cell is arriving
   * - ``proj_set``, ``proj_x_index``, ``proj_y_index``
     - in
     - 1, 5, 6
     - read port of the projection sets, driven by the phase engine
   * - ``proj_x_value``, ``proj_y_value``, ``proj_sum``
     - out
     - 14, 13, 19
     - ``P_x[proj_x_index]``, ``P_y[proj_y_index]`` and ``S`` of set ``proj_set``, combinational

A set must not change between ``cell_done`` and the end of that cell's phase. Since the set advances
only when a cell completes, and the next cell needs at least 128 cycles, it never does.

Phase engine (``tmu_phase_engine``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cell_done``, ``cell_set``
     - in
     - 1, 1
     - start, in cycle ``L+1``
   * - ``proj_*``
     - out, in
     -
     - the framing read port above
   * - ``tproj_x_index``, ``tproj_y_index``
     - out
     - 5, 6
     - read port of the committed template projections
   * - ``tproj_x_value``, ``tproj_y_value``, ``tproj_sum``
     - in
     - 18, 17, 23
     - ``T_x``, ``T_y`` and ``S_T``, committed copy, combinational
   * - ``phase_valid``
     - out
     - 1
     - pulse in cycle ``L+111``: the phase register was loaded at the end of ``L+110``
   * - ``phase_x``, ``phase_y``
     - out
     - 8, 8
     - the phase, held until the next ``phase_valid``

The engine computes a phase for every well-formed cell. The pass controller replaces it by 0 for a
seed or unphased cell.

Template projections (``tmu_template_projection``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``delta_valid``, ``delta_row``, ``delta_word``
     - in
     - 1, 6, 3
     - one template write: row ``v`` and word ``w``, in the cycle the write is presented at port B
   * - ``delta``
     - in
     - 4 x 13, signed
     - ``M' - M`` of pixels 0 to 3 of the word (``delta[i]`` in bits ``13i+12:13i``), 0 where masked
   * - ``update_done``
     - in
     - 1
     - pulse in the cycle after the last ``delta_valid`` of an update
   * - ``phase_valid``
     - in
     - 1
     - a phase has ended, for the commit rule
   * - ``template_invalidate``
     - in
     - 1
     - clears both copies and a pending commit
   * - ``tproj_*``
     - in, out
     -
     - the committed read port above

Update ``j`` is committed once it is done and the phase of cell ``j+1`` has ended. The committed copy
loads from the working copy one cycle after that decision, so it holds update ``k`` from cycle
``L_k + 257`` at the latest. The phase of cell ``k+2`` starts at ``L_k + 257`` at the earliest and first
reads the committed copy two cycles later.

Pass controller (``tmu_pass_control``)
--------------------------------------

The pass controller holds the template state and the schedule, contains the four compare lanes and
the four update lanes (``g_lane[i].u_compare_lane`` and ``g_lane[i].u_update_lane``), and presents every
datapath memory access.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cell_done``, ``cell_slot``, ``cell_seq``
     - in
     - 1, 2, 12
     - from framing
   * - ``phase_valid``, ``phase_x``, ``phase_y``
     - in
     - 1, 8, 8
     - from the phase engine
   * - ``cb_read_enable``, ``cb_read_slot``, ``cb_read_addr``
     - out
     - 1, 2, 9
     - cell-buffer read
   * - ``cb_read_data``
     - in
     - 32
     - the capture register (``s02``) of the slot read two cycles before, selected by
       ``tmu_memory_access``
   * - ``mean_read_enable``, ``mean_even_read_addr``, ``mean_odd_read_addr``
     - out
     - 1, 8, 8
     - port A reads of both banks, integer and fraction macros together
   * - ``mean_even_int_data``, ``mean_even_frac_data``, ``mean_odd_int_data``, ``mean_odd_frac_data``
     - in
     - 32, 16, 32, 16
     - capture registers of the four mean macros
   * - ``var_read_enable``, ``var_read_addr``, ``var_read_data``
     - out, out, in
     - 1, 9, 32
     - variance port A
   * - ``mean_even_write_enable``, ``mean_odd_write_enable``, ``mean_write_addr``
     - out
     - 1, 1, 8
     - port B write to one bank
   * - ``mean_int_write_data``, ``mean_int_write_mask``, ``mean_frac_write_data``, ``mean_frac_write_mask``
     - out
     - 32, 32, 16, 16
     - data and bit masks of the integer and fraction macros
   * - ``var_write_enable``, ``var_write_addr``, ``var_write_data``, ``var_write_mask``
     - out
     - 1, 9, 32, 32
     - variance port B
   * - ``delta_*``, ``update_done``
     - out
     -
     - to the template projections
   * - ``template_valid``
     - out
     - 1
     - STATUS.template valid
   * - ``datapath_busy``
     - out
     - 1
     - a phase, pass or update is pending or running
   * - ``pixel_valid``, ``pixel_first``, ``pixel_row_start``, ``pixel_diff``, ``pixel_flag``
     - out
     - 1, 1, 1, 4 x 9, 4
     - one result beat for the result stream, lane ``i`` in bits ``9i+8:9i`` and bit ``i``; beat ``j``
       in cycle ``L + 123 + j``
   * - ``sums_valid``, ``sums``
     - out
     - 1, see below
     - the cell's score sums, the cell's record fields and ``n = W*H``, once per well-formed cell

``sums`` carries the totals over the four lanes: ``Sa``, ``Sb`` (19 bits each), ``Saa``, ``Sbb``,
``Sab`` (27 bits each), the defect count (12), the phase (8 + 8), the sequence number (12), the seed
and unphased bits, and ``n`` (12). ``sums_valid`` is a pulse at a fixed offset from the cell's ``L``,
which the score unit counts from to send the record in cycle ``L + N + 224``.

Score (``tmu_score``) and result stream (``tmu_result_stream``)
---------------------------------------------------------------

``tmu_score`` takes ``sums_valid`` and ``sums`` from the pass controller and ``error_valid``,
``error_seq`` and ``error_early`` from framing, computes the score, and drives ``m_rec_tdata`` and
``m_rec_tvalid``, with the error queue of four. It gives ``score_busy`` while a score runs, a record is
due or the queue holds a record. ``tmu_result_stream`` registers the ``pixel_*`` beat onto
``m_pix_tdata``, ``m_pix_tvalid`` and ``m_pix_tuser`` in cycle ``L + 124 + j``.

Registers and bus (``tmu_axil_slave``, ``tmu_regs``, ``tmu_memory_access``)
---------------------------------------------------------------------------

``tmu_axil_slave`` sits on ``cfg_clk`` with the ``s_cfg_*`` ports, ``cfg_rst_n`` (synchronized in its own
domain) and ``rst_n`` (synchronized into ``cfg_clk`` by a ``tmu_reset_sync`` of its own). It passes one
request at a time to ``tmu_regs`` by the toggle handshake of the specification (Configuration bus).

The slave raises a ready one ``cfg_clk`` cycle before the handshake and loads the request's address,
data and direction at that edge, from the offer that the ready answers. At the handshake only the
request toggle is loaded. The readies, ``bvalid``, ``rvalid``, the responses and ``rdata`` all come
from registers, so ``rst_n``, which the bus master does not share, never moves a bus output between
``cfg_clk`` edges.

Three reset domains meet here: ``cfg_rst_n`` clears the slave's transfer state asynchronously,
``rst_n`` clears the request half synchronously through the slave's own synchronizer, and ``rst_n``
clears the registers on ``clk``, most of them asynchronously. We never let an asynchronous assertion
reach a bus output or a register of another domain within the same cycle, except through one flop
whose either value is a legal outcome. Where several registers took it around one clock edge, they
could disagree, and a request could be half loaded. The table lists every place where the domains
meet.

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Treatment
   * - ``rst_n`` in the ``cfg_clk`` domain
     - ``awready``, ``wready``, ``arready``
     - registers only. A ready raised before the assertion stays up to the next edge, and the
       transfer taken there is answered with SLVERR
   * - ``rst_n`` in the ``cfg_clk`` domain
     - readies, ``settled``, ``response_error``
     - taken at an edge as their synchronous clear or set
   * - ``rst_n`` in the ``cfg_clk`` domain
     - request half
     - its synchronous clear. The ``clk`` side is held in reset by the same port meanwhile
   * - ``cfg_rst_n`` (``settled``, ``free``)
     - request address, data and direction
     - loaded at the edge that raises a ready. ``cfg_rst_n`` clears ``settled`` and ``free``, so it
       can withdraw a start but never make one
   * - ``cfg_rst_n`` (readies)
     - request toggle
     - one flop, loaded at the handshake. Either value leaves the request whole
   * - ``cfg_rst_n`` (``busy``, ``answered``)
     - read data register
     - clock gate enable only. Every bit loads the same response word, so the bits never disagree
   * - ``rst_n`` in the ``clk`` domain
     - acknowledge toggle, response registers
     - the memory read sequence and the acknowledge are cleared at a ``clk`` edge. The response word
       of a transfer pending at ``rst_n`` is never presented, because that transfer gets SLVERR
   * - ``rst_n`` in the ``clk`` domain
     - memory pins of indirect accesses
     - the access registers and MEM_ADDR are cleared at a ``clk`` edge, so a write that was performed
       reaches the memory

``tmu_regs`` holds the registers, computes idle from ``cfg_enable``, ``framing_busy``,
``datapath_busy`` and ``score_busy``, counts ``cell_done`` and ``error_valid`` in CELL_COUNT, and makes
the indirect memory accesses through ``tmu_memory_access``.

``tmu_memory_access`` joins the framing writes and the pass reads onto the three cell-buffer slots,
joins the pass and the indirect accesses onto the five template macros (the two never overlap,
because indirect access is refused unless the block is idle), and returns the capture registers to
both.

An indirect read takes four ``clk`` cycles in ``tmu_regs``: the address goes to the macro, the macro
reads, its capture register takes the word, and the read stage of ``tmu_memory_access``
(``indirect_read_data``) holds the selected word for one cycle before the response register takes it.
The capture registers sit at the macros on both sides of the die and the response register sits with
the bus logic, so without the read stage the selection and the response crossed the die twice in one
cycle, which missed setup by 1.26 ns at the slow corner after the ECO of the first full pass. The
response still comes well within the 8 ``cfg_clk`` cycles that the specification allows.
