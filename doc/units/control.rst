Control
-------

The control units carry register accesses across the clock domains, hold the
triplicated configuration, run the iteration loop and present the results.
``mei_regport`` is the only logic on ``clk_reg``. ``mei_cfg``, ``mei_seq`` and
``mei_result`` run on ``clk_core``.

Register front end
~~~~~~~~~~~~~~~~~~

The front end registers ``reg_req`` every cycle. When the registered request is
high, no access is open, the acknowledge synchronizer reads low and the settle
count has reached three, it loads ``reg_we``, ``reg_addr`` and ``reg_wdata``
into its hold registers and raises its request level. The core side
synchronizes the level with ``mei_sync2`` and accepts the request when the
synchronized level has been high for two cycles in a row. The fields cross
into core registers in that cycle and stay there until the next access.

An access then runs as follows, counted in ``clk_core`` cycles from the
acceptance cycle *a*:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *a*
     - synchronized request high for the second cycle, fields copied into the
       core registers, the three accept flops are set
   * - *a* + 1
     - ``access`` (majority of the accept flops) is high for one cycle: the
       configuration copies load, commands, shift and table writes pulse, and
       the read data is loaded (zero for a write)
   * - *a* + 2
     - the acknowledge level is high
   * - after the request falls
     - the acknowledge level falls one cycle after the synchronized request
       reads low

The front end sees the acknowledge through its own synchronizer, lowers its
request level, loads ``reg_rdata`` and pulses ``reg_ack`` for one cycle. It then
waits for the synchronized acknowledge to read low before it takes the next
request. Accesses issued back to back are acknowledged every 7 or 8
``clk_reg`` cycles.

The clock domains cross at these points only, and each crossing is qualified by
a synchronized level, so the data paths need a datapath-only delay limit of
one destination period rather than full timing:

.. list-table::
   :header-rows: 1

   * - From (domain)
     - To (domain)
     - Qualified by
   * - request level (``clk_reg``)
     - request synchronizer (``clk_core``)
     - two-flop synchronizer
   * - hold registers for write flag, address and data (``clk_reg``)
     - core copies of the fields (``clk_core``)
     - two cycles of synchronized request
   * - acknowledge level (``clk_core``)
     - acknowledge synchronizer (``clk_reg``)
     - two-flop synchronizer
   * - read data (``clk_core``)
     - ``reg_rdata`` (``clk_reg``)
     - synchronized acknowledge

Resets of one side
~~~~~~~~~~~~~~~~~~

The handshake registers change only with the handshake:

* The hold registers of the front end have no reset. They load only when a
  request is taken, so a front-end reset cannot change a request that the core
  may still be accepting.
* The core request synchronizer and the acknowledge level have no reset. A core
  reset must not lower an acknowledge that the front end has not yet seen, or
  the request, still high after the release, would be carried out a second
  time. The acknowledge falls once the request reads low, so after power-up
  both flops settle within three ``clk_core`` cycles of the front end's own
  reset, provided that ``clk_core`` runs during reset.
* The accept flops and the request history flop are reset with the core. No
  access starts while the core is in reset, and a request that is still
  pending at the release is accepted two cycles after it, against the reset
  configuration.
* A front-end reset drops the request level at once. If the core had already
  taken the request, it completes the access and lowers its acknowledge when it
  sees the request low. After the release the front end takes no request until
  its acknowledge synchronizer has read low for three consecutive cycles.

A table write reaches the synthesizer in the access cycle, and the synthesizer
writes the SRAM in the next cycle. A core reset stops new accesses from its
third edge and the SRAM enables from its fourth, so an accepted table write
always reaches the SRAM. The table pointer is cleared by the reset, and
``TABLE_HI`` is refused until ``TABLE_PTR`` has been written again, so a
request that waits out the reset cannot write entry 0.

Core reset
~~~~~~~~~~

``u_rst_core_sync`` is a chain of five flops without reset, clocked by
``clk_core``, which samples ``rst_core_n``. While the second flop or any
later one is low (``rst_early_n`` low), the core's accept is blocked and
``pix_ready`` and ``res_valid`` load 0, and the rest of the core runs on. While
the fourth or the fifth is low, the enable of every SRAM wrapper is forced low
(``idle``). The fifth is the core's asynchronous reset ``rst_n``. The steps
hold until the fifth flop releases, so a reset that only one edge sampled
still runs them in order. A request accepted at the edge where ``rst_early_n``
falls loads the synthesizer's table register one cycle later and writes the
SRAM at the edge after that, the last before the enables fall. In ``shift``
mode the fifth flop is bypassed like the release path, and the SRAM enables
are held low by ``scan_en``.

Configuration
~~~~~~~~~~~~~

The configuration record ``cfg_t`` (1,186 bits) is held in three copies,
``copy_a``, ``copy_b`` and ``copy_c``. The record seen by the units is the
bitwise majority of the three. Each copy is stored in five groups of fields
(``mei_cfg_copy``): control and accumulation (``CTRL``, ``WINDOW``,
``DEMOD_SHIFT``, ``DEMOD_M``, ``PIX_RANGE``, 301 bits), synthesis
(``WAVE_X``, ``LINE_KB``, ``LINE_KV``, 192), solver (``WEIGHT_*``,
``ITER_LIMIT``, ``DAMP_START``, ``STOP_THRESH``, 117), start vector
(``P_INIT``, 192) and ranges (``P_MIN``, ``P_MAX``, 384). Each group of each
copy has its own clock gate, which opens when that copy's write strobe hits
the group or while the three copies of the group disagree. When open, the group
loads the written value if its own strobe writes it and the write is not
refused, and the majority otherwise. An upset in one copy therefore lasts one
cycle, or two if it comes after the gate's enable has settled, and one gate
never clocks two copies. The
three strobes come from three separate accept flops in ``mei_regport``. The
copies and the accept flops are identical in function and must be kept apart
by synthesis.

With one upset in the write path the configuration stays as it is:

* one accept flop set alone loads one copy, after which the copies disagree,
  every gate of the group opens and the copy takes the majority again in the
  next cycle,
* an upset in a gate's enable opens one copy's group for one cycle, which
  loads the majority it already holds, and a gate held shut through a write
  leaves its copy behind until the next edge, when the copies disagree and it
  is repaired,
* a synchronized request high for a single cycle is never accepted,
* an upset in the core copy of the address, flag or data outside the cycle of
  a write changes nothing until the next access, which loads them again, and
  in that cycle it reaches all three copies, since the three share it (read
  back by the host, as the interface document says),
* an upset in the acknowledge level while the request is still high repeats the
  last write with the same data, which leaves the configuration unchanged (a
  repeated ``TABLE_HI`` writes the next entry as well, since the table is not
  protected).

Writes are refused as the register table in the interface document gives. The
inverter group is ``WAVE_X`` to ``P_MAX`` (0x10 to 0x38, which includes the
table registers) while ``INV_BUSY`` and in the cycle that ``AUTO_RUN`` starts an
inversion (``auto_start``). The accumulator group is ``WINDOW`` to
``DEMOD_M`` (0x06 to 0x0F) while ``acc_busy`` or ``sof_take`` is high and
``clearing`` is low. Both busy flags are registers that
rise in the cycle after the start, and a write in the start cycle would
otherwise meet a start made with the old values. ``RUN`` is refused while
``INV_BUSY`` or ``DEMOD_BUSY``, and ``CLEAR_FLAGS`` and ``CLEAR_FRAMES`` in the
same write still act.
When one write both clears the flags and is refused, ``REFUSED`` ends up set.

``ITER_LIMIT`` reads back the five bits as written. The sequencer reads 0 as 1
and values above 20 as 20.

Status bits that the interface table leaves open are defined here:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``TILE_READY``
     - when the demodulation of wavelength 5 ends, unless ``AUTO_RUN``
       starts an inversion in that cycle
     - when an inversion starts, or by a core reset
   * - ``SINGULAR``
     - by a singular solve, also in the cycle of a ``CLEAR_FLAGS``
     - by ``CLEAR_FLAGS`` or a core reset
   * - ``PIX_DONE``
     - counts results loaded into the result register
     - when an inversion starts, by ``RUN`` or ``AUTO_RUN``

Sequencer
~~~~~~~~~

The sequencer starts an inversion on ``RUN``, or on the ``tile_done`` pulse while
``AUTO_RUN`` is set (``auto_start`` marks that cycle), and covers ``PIX_FIRST`` to ``PIX_LAST``. ``INV_BUSY`` is
high from the cycle after the start until the last result has been loaded into
the result register. Each request pulse is a register output, set in the cycle
after the done pulse that it follows:

.. list-table::
   :header-rows: 1

   * - Pulse (cycle)
     - Follows
   * - ``init`` (*t*)
     - the start of the inversion, or the previous pixel's result load at
       *t* - 1
   * - ``start`` and ``pass_start`` (*s*)
     - ``init`` at *s* - 1, or a regular ``solve_done`` at *s* - 1
   * - ``update`` (*u*)
     - ``pass_done`` at *u* - 1
   * - ``solve`` (*v*)
     - ``upd_done`` at *v* - 1 without convergence and below the limit, or a
       singular ``solve_done`` at *v* - 1 below the limit
   * - result load
     - ``upd_done`` with convergence or at the limit, or a singular
       ``solve_done`` that reaches the limit; the load waits while a result is
       still presented

The synthesizer takes ``params`` straight from the solver's ``p_cur``, which
changes only on ``init`` and ``solve``. The solver must present the clamped
initial vector in the cycle after ``init`` and the next vector in the cycle
after ``solve_done``.

``iterations`` counts passes and singular solves. The pixel's result carries the
flags of the interface document: converged when ``upd_converged`` ended the
pixel, at the limit when the limit ended it, and singular when any solve of the
pixel was singular.

Latency and iteration figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One counter is cleared by every ``start`` and counts while the inverter is busy.
``JROW_LATENCY`` takes it at ``first_row`` and ``ITER_CYCLES`` takes it at a
``start`` that is not the pixel's first. With *F* and *D* the cycles from
``start`` to ``first_row`` and to ``pass_done`` (the builder timing applied to
the synthesizer's row cycles), *U* and *S* the solver's cycles from ``update``
to ``upd_done`` and from ``solve`` to ``solve_done``, and *k* the singular solves
between the two starts::

    JROW_LATENCY = F
    ITER_CYCLES  = D + 1 + U + 1 + S + 1 + k * (S + 1)

The sequencer adds three cycles to a regular iteration and one to each
repeated solve. ``model.rainier_mei.iteration_cycles`` gives the same figure
from the unit models.

Result port
~~~~~~~~~~~

``mei_result`` rounds the accepted vector and packs chi-square as the numerics
section gives, from ``p_acc`` and ``chi_acc`` in the cycle of the load, with the
pixel's flags, iterations and index from the sequencer. A load is taken when the
register is empty or its result is being taken in the same cycle
(``res_ready`` enters only this condition and the next state of ``res_valid``),
so every result is presented once and the next one can follow in the next
cycle. The data registers sit behind the unit's clock gate, enabled by the load.

Verification
~~~~~~~~~~~~

* ``tests/unit/control`` runs two benches. The register bench covers reset
  values, read-back of every register, refusals, commands, table entries and the
  pointer wrap, the two-cycle acceptance, a core reset and a front-end reset
  swept across the phases of an access with an access in the first cycle after
  each release, a front-end reset while the core clock is stopped, and the
  result register under random ``res_ready``. For each random write it also
  counts the edges of the fifteen configuration gates: the written field
  group's gate opens once in each copy, refused or not, and the other twelve
  stay shut through the write, the read-back and the idle cycles between. The
  sequencer bench runs the loop against fixed-latency stand-ins of the other
  units and checks the handshake order, the flags, the iteration limit,
  ``AUTO_RUN``, ``TILE_READY`` and both figures against the formula above.
* ``tests/own`` forces one write-path flop for one cycle at a time (each accept
  flop, the synchronized request, the request history, the held address and the
  range group of one copy) and checks that the voted configuration never
  changes. The group's flops are forced, so the repair depends on the group's
  gates opening while the copies disagree.
