Trancoso-TMU interface
======================

Trancoso-TMU is one channel of the golden-cell template matcher. This document gives what is seen at
its ports and in its registers, fully enough to verify the block from. The arithmetic behind the
results and the fixed schedule are in the Trancoso-TMU specification.

Ports
-----

Every port is a scalar or a packed vector. Pixels enter on the west edge, results leave on the east
edge, and the configuration bus, clocks, resets and scan sit on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz (8.333 ns)
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, ``clk`` divided by 2 outside the block, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration bus reset, active low
   * - ``s_pix_tdata``
     - in
     - 32
     - ``clk``
     - Four pixels, pixel ``i`` of the beat in bits ``8i+7:8i``
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid. There is no ``tready`` and the stream cannot be stalled
   * - ``s_pix_tuser``
     - in
     - 2
     - ``clk``
     - Bit 0 start of cell, bit 1 start of row
   * - ``m_pix_tdata``
     - out
     - 40
     - ``clk``
     - Four pixel results, result ``i`` in bits ``10i+9:10i`` (difference in ``10i+8:10i``, flag in ``10i+9``)
   * - ``m_pix_tvalid``
     - out
     - 1
     - ``clk``
     - Result beat valid, no backpressure
   * - ``m_pix_tuser``
     - out
     - 2
     - ``clk``
     - Bit 0 start of cell, bit 1 start of row, as on the input
   * - ``m_rec_tdata``
     - out
     - 64
     - ``clk``
     - Cell record
   * - ``m_rec_tvalid``
     - out
     - 1
     - ``clk``
     - Record valid, no backpressure
   * - ``s_cfg_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_cfg_awvalid``, ``s_cfg_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write address handshake
   * - ``s_cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``s_cfg_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Write byte strobes
   * - ``s_cfg_wvalid``, ``s_cfg_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write data handshake
   * - ``s_cfg_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_cfg_bvalid``, ``s_cfg_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Write response handshake
   * - ``s_cfg_araddr``
     - in
     - 12
     - ``cfg_clk``
     - Read address
   * - ``s_cfg_arvalid``, ``s_cfg_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Read address handshake
   * - ``s_cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data
   * - ``s_cfg_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response, OKAY (0) or SLVERR (2)
   * - ``s_cfg_rvalid``, ``s_cfg_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Read data handshake
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function. 1 in scan: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, which also opens every clock gate. 0 in function
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs. The RTL drives them low and the chains are stitched in the layout

Pixel stream
------------

A beat is accepted in every cycle in which ``s_pix_tvalid`` is high. Framing, the malformed-cell rules
and the timing of results are given in the specification (Framing and projections, Malformed cells,
Fixed schedule). Each well-formed cell gives ``N`` result beats on ``m_pix_*`` in consecutive cycles from
``L + 124`` on, and one record on ``m_rec_*`` in cycle ``L + N + 224``. A malformed cell gives only a
record, queued in the cycle after its faulting beat.

Result ``i`` of a beat holds the difference ``diff`` of pixel ``i`` as a 9-bit two's complement number in
bits ``10i+8:10i`` and its defect flag in bit ``10i+9``. ``m_pix_tuser`` carries start of cell on beat 0
and start of row on the first beat of each row. ``m_pix_tdata``, ``m_pix_tuser`` and ``m_rec_tdata``
are 0 in cycles without their valid.

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Well-formed cell
     - Malformed cell
   * - 7:0
     - ``phi_x``
     - signed, 1/16 pixel (0 for a seed or unphased cell)
     - 0
   * - 15:8
     - ``phi_y``
     - signed, 1/16 pixel (0 for a seed or unphased cell)
     - 0
   * - 31:16
     - score
     - signed Q1.15 (0 for a seed)
     - 0
   * - 43:32
     - defect count
     - flagged pixels, 0 to 2,048
     - 0
   * - 55:44
     - sequence number
     - in order of cell end, wrapping at 4,096
     - the same
   * - 56
     - framing error
     - 0
     - 1
   * - 57
     - early start
     - 0
     - 1 when a start of cell cut the cell short, 0 for a row error
   * - 58
     - seed
     - 1 when the cell seeded the template
     - 0
   * - 59
     - unphased
     - 1 for the first cell after a seed
     - 0
   * - 63:60
     - zero
     - 0
     - 0

Registers
---------

The registers sit on ``clk`` and are reached through the AXI4-Lite slave with a 12-bit byte address.
Address bits 1:0 are ignored. Writes honour ``s_cfg_wstrb`` byte by byte. Bits not listed read as 0 and
ignore writes. Every register below resets on ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 30 12 24

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
     - Notes
   * - 0x000
     - CONTROL
     - RW
     - [0] enable
     - 0
     -
   * - 0x004
     - STATUS
     - RO
     - [0] idle, [1] template valid
     - 0x1
     - idle: enable is 0 and nothing is in flight. idle is 1 from the cycle after the last record.
       template valid rises at the end of the seed's cycle ``L+1``
   * - 0x008
     - GEOMETRY
     - RW
     - [5:0] width ``W``, [14:8] height ``H``
     - 0x4020 (32 x 64)
     - idle only; a write makes the template invalid
   * - 0x00C
     - UPDATE_SHIFT
     - RW
     - [2:0] ``k``
     - 3
     - sampled per cell in cycle ``L``
   * - 0x010
     - THRESHOLD
     - RW
     - [7:0] ``c``, unsigned 4.4
     - 0x90 (9.0)
     - sampled per cell in cycle ``L``
   * - 0x014
     - VAR_SEED
     - RW
     - [7:0] variance written by a seed, in 4 LSB squared
     - 4
     - sampled per cell in cycle ``L``
   * - 0x018
     - CELL_COUNT
     - RO
     - [15:0] well-formed cells, [31:16] malformed cells
     - 0
     - both wrap. Counted at the end of cycle ``L+1``, or of the cycle after the faulting beat
   * - 0x020
     - MEM_ADDR
     - RW
     - [8:0] word index ``{v[5:0], w[2:0]}``, [13:12] memory: 0 mean integer, 1 mean fraction, 2 variance
     - 0
     -
   * - 0x024
     - MEM_DATA
     - RW
     - the addressed word
     - none
     - idle only; a write makes the template invalid
   * - 0x03C
     - ID
     - RO
     - 0x544D5501
     - 0x544D5501
     -

As a guide to VAR_SEED, with noise of ``s`` LSB RMS a seed of about ``s*s/4`` matches the
variance the update settles to. For ``k >= 1`` a seed of 1 or more keeps the variance from ever reaching
0, whereas a seed of 0 stays 0 while every sample is below ``2**(k-1)`` units. The reset value 4 stands
for 4 LSB RMS.

Indirect memory access
~~~~~~~~~~~~~~~~~~~~~~

MEM_ADDR selects a word of one memory. For the mean, row ``v`` selects the bank by its parity
(``v[0]``) and the bank address is ``{v[5:1], w[2:0]}``. The integer word holds four 8-bit integer
parts, the fraction word four 4-bit fractions in bits 15:0, and the variance word four 8-bit
variances. A read of MEM_DATA returns the word, and a write writes it under the byte strobes (for the
fraction, strobes 1:0 only).

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - read or write of a listed register, within its access
     - OKAY
     - as listed
   * - any access to an unlisted offset, a write to a read-only register
     - SLVERR
     - none, a read returns 0
   * - a write to GEOMETRY with ``W`` not in 16, 20, 24, 28, 32 or ``H`` not a multiple of 4 from 32 to 64
     - SLVERR
     - none
   * - GEOMETRY write or MEM_DATA access while not idle
     - SLVERR
     - none, a read returns 0
   * - MEM_DATA access with MEM_ADDR memory 3
     - SLVERR
     - none, a read returns 0
   * - a transfer accepted and not answered when ``rst_n`` asserts
     - SLVERR
     - none on the registers (a MEM_DATA write: see the specification, Resets), a read returns 0

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write offered in one cycle to a free slave
     - the write is taken first, so a read of the same register returns the new value
   * - a write and its own read-back
     - the read returns the written value, because the write takes effect before its response
   * - MEM_DATA access against the datapath
     - never meet: the access is refused with SLVERR unless the block is idle
   * - UPDATE_SHIFT, THRESHOLD or VAR_SEED written while cells run
     - each cell uses the value held in its cycle ``L``; a cell whose ``L`` falls between the write's
       handshake and its response may see either value
   * - CONTROL.enable cleared while a cell arrives
     - the partial cell is dropped without a record; complete cells finish, then idle is set
   * - CONTROL.enable set while the stream is mid-cell
     - beats are ignored up to the first start of cell
   * - GEOMETRY written while enabled or busy
     - SLVERR, no effect; it must be written while idle, and enabling then seeds a new template
   * - a GEOMETRY write with some strobes low
     - the strobed bytes are merged into the register first, and the merged value is checked
   * - a GEOMETRY or MEM_DATA write with every strobe low
     - no field changes, but the write still counts as a write and makes the template invalid
   * - a start of cell and the last beat of a cell
     - one beat cannot be both; a start of cell before beat ``N`` makes the cell malformed

Reset behaviour and minimum lengths are given in the specification (Resets).
