Tile accumulator and demodulator
--------------------------------

The accumulator (``mei_accum``) adds the frames of the pixel stream into the
four accumulator banks, one read-modify-write per bank and cycle. When a
wavelength is complete, the demodulator (``mei_demod``) reads every entry,
clears it, applies the demodulation matrix and writes one Stokes word per tile
pixel. The models are ``model/accum.py`` (sums in the banks after each frame)
and ``model/demod.py`` (Stokes words and the cycle count of a wavelength).

Bank layout
~~~~~~~~~~~

Tile pixel (x, y) of modulation state *s* is held in bank ``x % 4`` at address
``s*64 + y*4 + x/4``. The four pixels of a word have consecutive columns, so
they always land in four different banks, whatever the shift. The sums are
unsigned 32-bit and wrap modulo 2^32. A sum can only wrap after more than
65,536 full-scale frames of one state, far beyond ``FRAMES_PER_WAVE``.

Pixel input and frames
~~~~~~~~~~~~~~~~~~~~~~

Words enter a two-word input buffer. ``pix_ready`` is a register that is high
when the buffer will hold at most one word in the next cycle, while
``STREAM_EN`` is set and no bank clear runs. So ``pix_ready`` is low while
``STREAM_EN`` is clear and during the bank clear. In the other holds it falls
once the input buffer holds two words. The accumulator takes the word at the
head of the buffer in every cycle where it is not held, so an uninterrupted
stream is taken at one word per cycle. In the text below, a word is *taken*
when the accumulator takes it from the input buffer, which is one cycle after
the port transfer while the stream flows.

A word with ``pix_sof`` starts a frame at window row 0, word 0. The following
words advance through ``WIN_WIDTH / 4`` words a row and ``WIN_HEIGHT`` rows. A
frame that ends at its last window word counts as complete. Words after it, and
words before the first ``pix_sof``, are taken and dropped. A ``pix_sof`` word
that arrives early starts a new frame. The words of the cut frame stay in the
sums, and that frame does not count towards ``FRAMES_PER_WAVE``.

Pixel i of word j in window row r has tile coordinates (4j + i + dx, r + dy)
and is dropped outside 0 to 15.

The accumulator holds the head word in these cases:

* ``STREAM_EN`` is clear;
* ``SHIFT_WAIT`` is set, the head word has ``pix_sof`` and no shift is pending;
* a wavelength is complete, up to and including the cycle of ``wave_taken``;
* the bank clear after a core reset runs.

Because ``pix_ready`` is registered, the word that the accumulator holds and
at most one more are transferred before ``pix_ready`` is low. None is lost.

Stabilizer shift
~~~~~~~~~~~~~~~~

``shift_we`` loads the pending shift and sets ``shift_pending``. When a
``pix_sof`` word is taken with a shift pending, the pending shift becomes
current and the flag clears, unless ``shift_we`` comes in the same cycle: then
the frame uses the older pending shift and the new one stays pending for the
next frame. Without a pending shift the current shift stays. The pending value
remains readable after it has been used.

.. list-table:: Shift and frame registers
   :header-rows: 1

   * - Signal
     - Content
   * - ``shift_rdata[31:24]``, ``[23:16]``
     - pending dy, pending dx
   * - ``shift_rdata[15:8]``, ``[7:0]``
     - current dy, current dx
   * - ``frames_taken``
     - ``pix_sof`` words taken since reset or ``clear_frames``
   * - ``acc_busy``
     - from the cycle after the first ``pix_sof`` word is taken to
       ``tile_done``, or the bank clear
   * - ``sof_take``
     - a ``pix_sof`` word is taken in this cycle

Bank pipeline
~~~~~~~~~~~~~

For each pixel the bank is read in the request cycle *t*, the read data and
the pixel are added in cycle *t+2*, and the sum is written in cycle *t+3*. A
word can meet the address of one of the three older words still in flight, for
example in small windows or at a frame boundary. The address is compared with
those words when the word is taken, and the sum of the youngest matching word
replaces the read data: the sum being written, or the sum written one or two
cycles before. A matching word issues no read, because the macro does not
allow a read and a write of one address in the same cycle.

Wavelength completion
~~~~~~~~~~~~~~~~~~~~~

When the last window word of frame ``FRAMES_PER_WAVE`` of a wavelength is
taken, the wavelength is complete. ``wave_index`` is ``pix_wave`` of that word
and ``wave_ready`` rises once the last sums are written. The accumulator takes
words again from the cycle after ``wave_taken``, so the next tile's first
``pix_sof`` word is taken after ``tile_done`` and ``acc_busy`` has no gap
between tiles streamed back to back. ``FRAMES_PER_WAVE`` of 0 acts as 1.

After a core reset the accumulator writes zero into all 256 entries of every
bank, one entry a cycle, with ``clearing`` high. ``pix_ready`` rises at the
end of the clear once ``STREAM_EN`` is set, which a core reset clears.

While the demodulator runs, the accumulator passes its reads (``dm_rd_*``) to
the read port of the bank that it names and its clear writes (``dm_clr_*``) to
the write port, and returns the read data on ``dm_rd_data`` two cycles after the
request. The last clear write comes at *q* + 2,049 (Demodulation timing), and
the accumulator takes no word before *q* + 2,058, so the two never use a bank
port in the same cycle.

Demodulator
~~~~~~~~~~~

The demodulator starts in a cycle where ``wave_ready`` is high, ``inv_busy`` is
low and it is idle. ``inv_busy`` is high while the inverter runs
(``INV_BUSY``), while the Stokes banks hold a tile still to be inverted
(``TILE_READY``), and in the cycle that an inversion starts (``RUN`` accepted
or ``auto_start``). It then issues one read a cycle: for each tile pixel in
order (pixel = y*16 + x) it reads states 0 to 3, then states 0 to 3 again. Each
entry is cleared by a zero write in the cycle after its second read. Two
multiply-accumulate units each take one 32x16 product a cycle: unit 0 forms
``S_0`` (I) from the first reads and ``S_1`` (Q) from the second, and unit 1
forms ``S_2`` (U) and ``S_3`` (V) in the same way, with

``S_r = M[r][0]*A_0 + M[r][1]*A_1 + M[r][2]*A_2 + M[r][3]*A_3``

exactly, A unsigned and M the signed Q2.14 coefficients. The result is
``sat(rne(S_r, DEMOD_SHIFT), 16)``. The word {V, U, Q, I}, with I in bits 15:0,
is written to Stokes bank ``wave/2`` at address ``256*(wave % 2) + pixel``.

.. list-table:: Demodulation timing
   :header-rows: 1

   * - Event
     - Cycle
   * - start (``wave_ready``, ``inv_busy`` low, idle)
     - *q*
   * - reads of pixel p
     - *q* + 1 + 8p to *q* + 8 + 8p
   * - Stokes write of pixel p
     - *q* + 16 + 8p
   * - ``wave_taken`` (and ``tile_done`` for wavelength 5)
     - *q* + 2,057
   * - ``demod_busy``
     - *q* + 1 to *q* + 2,057

The accumulator lowers ``wave_ready`` in the cycle after ``wave_taken``, so a
wavelength is never taken twice. While the inverter runs, the accumulator can
fill the next tile's first wavelength, which then waits in the banks until
``inv_busy`` falls.

While the demodulator is idle, the synthesizer's reads (``st_rd_*``) go to the
read port of Stokes bank ``st_rd_wave/2``, and ``st_rd_data`` returns the word
two cycles after the request.

Clocking
~~~~~~~~

The accumulator's input buffer and bank pipelines run on a gated clock enabled
while a word is offered or held and while a pixel is in flight. The
demodulator's datapath runs on a gated clock enabled while ``demod_busy`` is
high.

Verification
~~~~~~~~~~~~

``tests/unit/accum/run.sh`` runs both units with the PDK's SRAM models behind
the wrappers and compares every Stokes word of every wavelength with the
models. The cases cover:

* shifts that change between frames within the -16 to +16 range, dx = +2 in the
  first frame, and a shift written in the cycle that a ``pix_sof`` word is
  taken;
* ``SHIFT_WAIT`` with shifts written at random delays, a window wider than
  the tile and words after each frame;
* several frames a wavelength, two tiles in a row (the cleared banks),
  saturated Stokes values and random gaps in ``pix_valid``;
* windows of one to three words a frame at full rate, which hit every bypass;
* a 32 x 32 window without gaps, where the bench measures one word per cycle
  within each frame.

The bench also checks the demodulation cycle count, ``tile_done``,
``frames_taken`` and ``clear_frames``, and flags any read and write of one
bank address in the same cycle. A sum that wraps at 2^32 is not tested.
