Rainier-MEI interface
=====================

This document gives what is seen at the ports and registers of
``rainier_mei``. Number formats and the iteration loop are in ``plan.rst``.

Ports
-----

Every output is driven by a register. Every input goes into a register, except
``res_ready``, which enters the next-state logic of the result registers. No
path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, sampled by ``clk_core``: at least two cycles
       low with the clock running; ``pix_ready`` and ``res_valid`` are
       undefined at power-up until three edges have sampled it low
   * - ``pix_valid``
     - in
     - 1
     - clk_core
     - west
     - pixel word valid
   * - ``pix_ready``
     - out
     - 1
     - clk_core
     - west
     - the block takes a word in this cycle if ``pix_valid`` is high
   * - ``pix_data``
     - in
     - 64
     - clk_core
     - west
     - four 16-bit unsigned pixels, leftmost column in bits 15:0
   * - ``pix_state``
     - in
     - 2
     - clk_core
     - west
     - modulation state of the word
   * - ``pix_wave``
     - in
     - 3
     - clk_core
     - west
     - wavelength index 0 to 5
   * - ``pix_sof``
     - in
     - 1
     - clk_core
     - west
     - first word of a frame
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - east
     - a result is presented
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - east
     - the result is taken in a cycle where both are high
   * - ``res_params``
     - out
     - 128
     - clk_core
     - east
     - eight 16-bit parameters, parameter 0 in bits 15:0
   * - ``res_info``
     - out
     - 32
     - clk_core
     - east
     - chi-square and status
   * - ``clk_reg``
     - in
     - 1
     - 
     - south
     - register-port clock, 25 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - south
     - access request level
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - south
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - south
     - high for one cycle when the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - scan chain inputs, chain 0 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - scan chain outputs

Pixel stream
------------

The controller sends a window of ``WIN_WIDTH`` x ``WIN_HEIGHT`` pixels per frame,
row by row, four pixels per word, and marks the first word of each frame with
``pix_sof``. ``pix_state`` and ``pix_wave`` are taken from each word. Window pixel
(c, r) is added to tile pixel (c + dx, r + dy) of state ``pix_state``, and is
dropped when either coordinate lies outside 0 to 15. Words beyond the window's
word count before the next ``pix_sof`` are taken and dropped. After
``FRAMES_PER_WAVE`` frames the wavelength of the last frame is complete and is
demodulated, and every frame of a wavelength adds to the previous ones. The
wavelengths of a tile may come in any order, but wavelength 5 comes last,
because its demodulation ends the tile.

A word is transferred in every cycle where ``pix_valid`` and ``pix_ready`` are
high, so the stream runs at one word per cycle while ``pix_ready`` stays high.
Words enter a two-word input buffer, and the accumulator takes the word at the
head of the buffer one cycle after its transfer while the stream flows. The
accumulator holds the head word while ``STREAM_EN`` is clear, during the bank
clear after a core reset, while a complete wavelength waits for or undergoes
its demodulation, and, with ``SHIFT_WAIT`` set, at a ``pix_sof`` word until a
shift is pending. ``pix_ready`` falls within two ``clk_core`` cycles of the
access that clears ``STREAM_EN`` and is low while it is clear and during the
bank clear. In the other holds it falls once the input buffer holds two
words. A frame cut by an early ``pix_sof`` keeps its words in the sums, as
``units/accum_demod.rst`` gives. Because ``pix_ready`` is registered, the held word and at most one more
are transferred before ``pix_ready`` is low, and none is lost.

A complete wavelength is demodulated once the inverter is idle and the Stokes
banks hold no tile that is still to be inverted. With ``AUTO_RUN`` clear, the
host must therefore issue ``RUN`` for each tile before the stream of the next
tile can pass its first wavelength.

Stabilizer shift
~~~~~~~~~~~~~~~~

A write to ``SHIFT`` sets the pending shift and its flag. When the accumulator
takes a ``pix_sof`` word, a pending shift becomes current and the flag clears,
and the whole frame uses the current shift. Without a pending shift the current
shift stays. A write that reaches the accumulator in the cycle in which it takes
the ``pix_sof`` word applies to the next frame. The host cannot see that cycle,
so a shift meant for one frame is written before the frame's first word or, with
``SHIFT_WAIT`` set, at any time before the frame is needed. With ``SHIFT_WAIT`` set, ``pix_ready`` is low at a ``pix_sof`` word until a
shift is pending, so each frame uses its own shift.

Result port
-----------

A result stays on ``res_params`` and ``res_info`` with ``res_valid`` high until it
is taken in a cycle with ``res_ready`` high. The next result can be presented in
the following cycle. Every result is presented exactly once. The sequencer only
waits before loading a result while the previous one is still presented.

Register port
-------------

The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``,
and holds them until ``reg_ack`` is high for one ``clk_reg`` cycle. ``reg_rdata``
is valid in that cycle, and is zero for a write. The host may then lower
``reg_req``, or keep it high with the next access. The front end takes a new
request only when it has seen the previous acknowledge fall. At the rated
clocks an access is acknowledged within 8 ``clk_reg`` cycles of the request,
outside resets, and accesses issued back to back take 7 or 8 cycles each. The crossing into the core uses two-flop
synchronizers for the request and acknowledge levels; address, write flag, data
and read data are held stable while they cross.

The core accepts a request when its synchronized request level has been high for
two cycles in a row. It then performs the access, loads the read data and
raises its acknowledge level, and lowers the acknowledge once it sees the
request level low.

Registers
---------

Addresses are word addresses. Reads of unlisted addresses return zero, and
writes to them are acknowledged and have no effect. Fields not listed read as
zero. *Refused* means that a write is acknowledged, changes nothing and sets the
sticky ``REFUSED`` status bit. ``ACC_BUSY`` refuses only while a tile is in
progress, not during the bank clear. The column also covers the cycle in which
the block starts a tile or an inversion by itself, before the busy bit is set
(Requests that meet). Configuration registers (marked *cfg*) are
triplicated and voted. A core reset clears every register but ``ID``. During
the bank clear that follows, ``STATUS`` shows ``ACC_BUSY`` and ``CLEARING``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields
     - Refused while
   * - 0x00
     - ``ID``
     - RO
     - [31:16] 0x4D45, [15:8] version 1, [7:0] ``LANES``
     - 
   * - 0x01
     - ``CTRL``
     - RW cfg
     - [0] ``AUTO_RUN``, [1] ``SHIFT_WAIT``, [2] ``STREAM_EN`` (the stream
       is held while clear)
     - never
   * - 0x02
     - ``CMD``
     - WO
     - [0] ``RUN``, [1] ``CLEAR_FLAGS``, [2] ``CLEAR_FRAMES``; reads 0
     - ``RUN`` while ``INV_BUSY`` or ``DEMOD_BUSY`` (the other bits still act)
   * - 0x03
     - ``STATUS``
     - RO
     - [0] ``INV_BUSY``, [1] ``TILE_READY``, [2] ``ACC_BUSY``, [3]
       ``DEMOD_BUSY``, [4] ``SHIFT_PENDING``, [5] ``CLEARING``, [8] ``REFUSED``,
       [9] ``SINGULAR``
     - 
   * - 0x04
     - ``SHIFT``
     - RW
     - write: [7:0] dx, [15:8] dy (signed); read: current dx, current dy,
       pending dx, pending dy from bit 0 up
     - never
   * - 0x05
     - ``FRAMES``
     - RO
     - frames taken since reset or ``CLEAR_FRAMES``
     - 
   * - 0x06
     - ``WINDOW``
     - RW cfg
     - [5:0] ``WIN_WIDTH`` (4 to 32, multiple of 4), [13:8] ``WIN_HEIGHT`` (1 to
       32), [23:16] ``FRAMES_PER_WAVE`` (1 to 255)
     - ``ACC_BUSY``
   * - 0x07
     - ``DEMOD_SHIFT``
     - RW cfg
     - [5:0] right shift of the demodulated sums
     - ``ACC_BUSY``
   * - 0x08-0x0F
     - ``DEMOD_M``
     - RW cfg
     - register 0x08 + 2r + c holds M[r][2c] in [15:0] and M[r][2c+1] in
       [31:16], signed Q2.14, Stokes r from state s
     - ``ACC_BUSY``
   * - 0x10-0x15
     - ``WAVE_X``
     - RW cfg
     - [23:0] offset of wavelength 0 to 5 from line centre, format in
       ``plan.rst`` (Profile synthesizer)
     - ``INV_BUSY``
   * - 0x16
     - ``LINE_KB``
     - RW cfg
     - [23:0] Zeeman splitting per LSB of B, format in ``plan.rst``
     - ``INV_BUSY``
   * - 0x17
     - ``LINE_KV``
     - RW cfg
     - [23:0] Doppler shift per LSB of velocity, format in ``plan.rst``
     - ``INV_BUSY``
   * - 0x18
     - ``WEIGHT_IQ``
     - RW cfg
     - [15:0] weight of I, [31:16] weight of Q, unsigned Q0.16
     - ``INV_BUSY``
   * - 0x19
     - ``WEIGHT_UV``
     - RW cfg
     - [15:0] weight of U, [31:16] weight of V
     - ``INV_BUSY``
   * - 0x1A
     - ``ITER_LIMIT``
     - RW cfg
     - [4:0] iteration limit
     - ``INV_BUSY``
   * - 0x1B
     - ``DAMP_START``
     - RW cfg
     - starting damping, FP32, a positive normal value (zero keeps the
       damping at zero, and a value below -1 makes every solve singular)
     - ``INV_BUSY``
   * - 0x1C
     - ``STOP_THRESH``
     - RW cfg
     - [15:0] relative chi-square change that ends a pixel, Q0.16
     - ``INV_BUSY``
   * - 0x1D
     - ``PIX_RANGE``
     - RW cfg
     - [7:0] ``PIX_FIRST``, [15:8] ``PIX_LAST``
     - ``INV_BUSY``
   * - 0x1E
     - ``TABLE_PTR``
     - RW
     - [8:0] next table entry
     - ``INV_BUSY``
   * - 0x1F
     - ``TABLE_LO``
     - RW
     - low half of the next entry, held
     - ``INV_BUSY``
   * - 0x20
     - ``TABLE_HI``
     - WO
     - high half; writes {``TABLE_HI``, ``TABLE_LO``} into entry ``TABLE_PTR``
       and increments the pointer (modulo 512); reads 0
     - ``INV_BUSY``, or ``TABLE_PTR`` not written since the core reset
   * - 0x21-0x28
     - ``P_INIT``
     - RW cfg
     - [23:0] initial value of parameter 0 to 7
     - ``INV_BUSY``
   * - 0x29-0x30
     - ``P_MIN``
     - RW cfg
     - [23:0] lower bound of parameter 0 to 7
     - ``INV_BUSY``
   * - 0x31-0x38
     - ``P_MAX``
     - RW cfg
     - [23:0] upper bound of parameter 0 to 7, at most 0x7FFFFF -
       2^FD_SHIFT[k] so that the stepped lane does not wrap; the azimuth is
       clamped like the others and does not wrap across 180 degrees
     - ``INV_BUSY``
   * - 0x40
     - ``JROW_LATENCY``
     - RO
     - cycles from a pass's start to its first row at the builder (plan.rst)
     - 
   * - 0x41
     - ``ITER_CYCLES``
     - RO
     - cycles of the latest complete iteration (plan.rst)
     - 
   * - 0x42
     - ``PIX_DONE``
     - RO
     - results loaded since the latest inversion started (``RUN`` or
       ``AUTO_RUN``)
     - 

Reads of 24-bit fields return zero in bits 31:24.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a refused register while busy
     - acknowledged, no change, ``REFUSED`` set until ``CLEAR_FLAGS``
   * - ``RUN`` while ``INV_BUSY`` or ``DEMOD_BUSY``
     - refused; the running inversion or demodulation goes on
   * - ``RUN`` in the cycle that a demodulation would start
     - the inversion runs and the demodulation waits until it ends
   * - ``SHIFT`` write in the cycle that the ``pix_sof`` word is taken
     - the frame starting there keeps the previous pending or current shift;
       the new shift is pending for the next frame
   * - Two ``SHIFT`` writes before a ``pix_sof``
     - the later one is pending
   * - ``TABLE_HI`` without a new ``TABLE_LO``
     - the held low half is used again
   * - Table or inverter-register write while ``INV_BUSY``, or in the cycle
       that ``AUTO_RUN`` starts an inversion
     - refused, the table and the results of the run are unchanged
   * - ``WINDOW``, ``DEMOD_SHIFT`` or ``DEMOD_M`` written in the cycle that a
       tile's first ``pix_sof`` word is taken
     - refused, and the whole tile keeps the previous values
   * - ``AUTO_RUN`` set or cleared by a ``CTRL`` access in the cycle that a
       tile's demodulation ends
     - the value held before the access decides for that tile; a tile left
       with ``TILE_READY`` set waits for ``RUN``
   * - Tiles streamed back to back
     - the next tile's first word is taken at the earliest in the cycle after
       the last demodulation of the previous tile ends, so a tile is in
       progress, and the accumulator group refused, in every cycle between
       them
   * - Register request during a core reset
     - carried out after the reset's release, against the reset values
   * - Core reset during an access
     - an access that the core accepted before the third edge of the reset is
       carried out and acknowledged, but the reset then returns configuration,
       shift and table pointer to their reset values (a table entry stays
       written); a later one is carried out after the release; the
       acknowledge reaches the host once. ``STREAM_EN`` reading 0 shows the
       host that a core reset took place
   * - Register-port reset during an access
     - ``reg_ack`` stays low; the core completes the handshake alone; the access
       may or may not have taken effect
   * - ``res_ready`` high with ``res_valid`` low
     - nothing happens
   * - ``pix_valid`` with ``pix_ready`` low
     - the word is not taken; the controller holds it
   * - Core reset during the pixel stream
     - ``pix_ready`` is low from the third ``clk_core`` edge that samples
       ``rst_core_n`` low; the partial tile is lost; the banks are cleared
       after the release, and ``pix_ready`` stays low until ``STREAM_EN`` is
       set; words up to the next ``pix_sof`` are then taken and dropped, and
       frames are counted from that ``pix_sof``, so the controller must restart
       at the first frame of a tile
   * - Core reset while a result is presented
     - ``res_valid`` is low from the third ``clk_core`` edge that samples
       ``rst_core_n`` low, and the result is lost
   * - Core reset during a table read or write
     - the table keeps every entry; a table write acknowledged before the
       reset is in the table
   * - ``TABLE_HI`` after a core reset, before ``TABLE_PTR`` is written
     - refused, so a table write that waited out the reset changes no entry
   * - ``STREAM_EN`` cleared during the stream
     - ``pix_ready`` falls and the accumulator holds the head word until
       ``STREAM_EN`` is set again
   * - ``CLEAR_FRAMES`` in the cycle that a ``pix_sof`` word is taken
     - ``FRAMES`` reads 1
   * - ``RUN`` without a complete tile
     - the inversion runs on whatever the Stokes banks hold
   * - Write to ``WINDOW``, ``DEMOD_SHIFT`` or ``DEMOD_M`` during the bank clear
       after a core reset
     - carried out; the clear reads no configuration

Upsets
------

The configuration registers are triplicated and voted. Where the copies of
a group of registers disagree, the clock gates of that group open and every
copy reloads the voted value at the next edge, or at the one after if the upset comes after the gate's enable has
settled, so an upset in one copy lasts at most two cycles. Each copy has its
own write enable, and a request is only taken after two cycles of high
request level, so one upset in the request or accept path loads at most one
copy. The address, flag and data of an access are held once for the three
copies: an upset in them in the cycle between their load and the write
reaches all three copies, as an error on the host's bus would, and the host
finds it by reading the register back. The table, the Stokes and accumulator
banks, the datapath and the status registers are not protected. An upset in
a table entry biases every fit that reads it until the host loads the table
again.
