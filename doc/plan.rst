Rainier-MEI block plan
======================

Rainier-MEI takes image tiles from the frame-memory controller, accumulates
and demodulates them into Stokes profiles at six wavelengths, and fits a
Milne-Eddington atmosphere to every pixel of the tile by Levenberg-Marquardt
iterations. It is one flat IHP SG13G2 block, ``rainier_mei``, with eight SRAM
macros, closed at 120 MHz at the slow corner (1.08 V, 125 C). This document is
the block's specification. The ports and registers are tabulated in
``interface.rst``, and the review findings are in ``design_review.rst``.

Data flow
---------

Pixels enter on the west edge and results leave on the east edge.

#. The tile accumulator (``mei_accum``) takes one 64-bit word of four pixels per
   cycle, applies the stabilizer shift and adds each pixel into its 32-bit
   accumulator in one of four two-port banks (``u_acc_bank0..3``).
#. When a wavelength is complete, the demodulator (``mei_demod``) reads the four
   modulation states of every pixel, clears them, applies the 4x4 demodulation
   matrix and writes Stokes I, Q, U and V into the Stokes banks
   (``u_stokes_bank0..2``).
#. When all six wavelengths of a tile are in the Stokes banks, the sequencer
   (``mei_seq``) inverts the configured pixel range. For each pixel and
   iteration the profile synthesizer (``mei_synth``) evaluates the
   Milne-Eddington model at the trial vector, reads the observed profile and
   emits 24 Jacobian rows, one for each wavelength and Stokes parameter. Six
   evaluation lanes run one step program at the trial vector and at the vectors
   stepped in B, inclination, velocity, Doppler width and line strength, and a
   Jacobian entry is the difference of a stepped lane and the base lane. The
   azimuth and S1 entries are formed analytically and the S0 entry is constant.
#. The normal-matrix builder (``mei_nmb``) weights each row and accumulates the
   normal matrix, the gradient and chi-square.
#. The solver (``mei_solver``) decides whether the trial is accepted, adjusts
   the damping, solves the damped normal equations and forms the next trial
   vector.
#. The result port (``mei_result``) presents each pixel's fitted parameters,
   chi-square and status.

The register front end (``mei_regport``) is the only logic on ``clk_reg``. The
configuration registers (``mei_cfg``) are triplicated and voted.

.. include:: units/numerics.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - everything but the clk_reg side of the register front end
   * - ``clk_reg``
     - 40 ns (25 MHz)
     - register front end, asynchronous to ``clk_core``

Both resets are active low and pass through a synchronizer
(``mei_reset_sync``) in their own domain. The register front-end reset is
asserted asynchronously and released through two flops. The core reset enters
and leaves through five flops, assertion included, so that the core changes
state only on clock edges. ``rst_core_n`` is therefore sampled, and must be
held low for at least two ``clk_core`` cycles with the clock running. Until
three ``clk_core`` edges have sampled it low after power-up, ``pix_ready`` and
``res_valid`` are undefined, and the neighbours ignore them.

The core reset takes effect in steps, counted in ``clk_core`` edges with the
first edge that samples ``rst_core_n`` low as edge 1:

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - 3
     - no register access is accepted at this edge or later, and ``pix_ready``
       and ``res_valid`` are low from this edge
   * - 4
     - every SRAM enable is held low from this edge
   * - 5
     - the asynchronous reset of every other core flop is asserted

Every step holds until the reset is released, however few edges sampled it
low. Up to edge 5 the core runs on, so an access accepted at edge 2 writes its
table entry at edge 4, and no SRAM address, data or enable changes while its
macro is enabled. The release comes through the same five flops, and the steps
end with it.

A core reset alone clears the datapath, the sequencer and the configuration
registers, holds ``pix_ready`` and ``res_valid`` low, and leaves the SRAM
contents as they were. After its release the accumulator writes zero into all
256 entries of the four accumulator banks, which takes 256 cycles with
``pix_ready`` low. ``pix_ready`` then stays low until the host sets
``STREAM_EN``, so that the stream waits until the block is configured, and the
accumulator drops every word up to the next ``pix_sof``. It counts the frames
of a wavelength from that ``pix_sof``, so the host restarts the frame-memory
controller at the first frame of a tile before it sets ``STREAM_EN``. A core
reset returns the configuration, the shift and the table pointer to their
reset values, including those written by accesses completed just before it.
``TABLE_HI`` is refused after a core reset until ``TABLE_PTR`` has been
written, so that a table write that waited out the reset cannot land on
entry 0. The core starts no
register access while in reset, so a request that arrives during the reset is
carried out and acknowledged after the release, against the reset
configuration.

A register front-end reset alone drops the request level without an
acknowledge. The core finishes the four-phase handshake on its own. After the
release the front end accepts no request until its acknowledge synchronizer
has shown the acknowledge low for three cycles. An access that the core
completed but did not acknowledge may have taken effect, so the host writes the
table pointer again after a front-end reset.

The handshake registers of one side are never cleared by the other side. The
core's acknowledge level and read data change only after the core has seen the
request level low. The front end's request level, address, write flag and data
hold until its acknowledge synchronizer shows the acknowledge low.

The block has three modes. In ``func`` both clocks run at their own rates. In
``shift``, ``scan_mode`` and ``scan_en`` are 1, both clock ports run at 20 MHz
from the tester, every clock gate is forced on through its test enable, both
reset synchronizers are bypassed so that the reset ports act directly, and the
SRAM enables are held low. In ``capture``, ``scan_mode`` is 1 and ``scan_en``
is 0: the flops take their functional inputs, the clock gates follow their
enables, the SRAMs run, and the reset synchronizers stay bypassed. The tester
pulses one clock port per capture cycle at the 20 MHz of shift and holds both
resets inactive.

Unit interfaces
---------------

Every unit runs on ``clk_core`` with the synchronized active-low reset
``rst_n`` and takes ``scan_en`` for its clock gate. Pulses are one cycle wide.
All handshakes use valid and ready, and a transfer happens in a cycle where
both are high. The record ``cfg_t`` and all widths are in ``rtl/mei_pkg.sv``.

SRAM wrappers
~~~~~~~~~~~~~

``mei_sram_1p512x64`` and ``mei_sram_2p256x32`` tie the delay pins to 1, the
BIST pins and bit masks to their inactive values, and hold every memory enable
low while ``idle`` is 1, which the top level drives from ``scan_en`` and from
the core reset's fourth step. Read data goes into a register inside the
wrapper, so data requested in cycle *t* is on the wrapper's read-data output
during cycle *t+2*. The macro holds its output between reads, so the register
loads every cycle.

.. list-table:: ``mei_sram_1p512x64``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``idle``
     - in
     - clock, no access (shift mode or a core reset on its way)
   * - ``men``, ``wen``, ``ren``
     - in
     - memory, write and read enable (active high)
   * - ``addr[8:0]``, ``din[63:0]``
     - in
     - address and write data
   * - ``dout[63:0]``
     - out
     - registered read data

``mei_sram_2p256x32`` has ``clk``, ``idle``, a read port ``rd_en``,
``rd_addr[7:0]``, ``rd_data[31:0]`` on macro port A and a write port ``wr_en``,
``wr_addr[7:0]``, ``wr_data[31:0]`` on macro port B. A read and a write of the
same address in the same cycle are not allowed, and the accumulator never
issues them.

Accumulator and demodulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mei_accum`` owns the pixel port, the stabilizer shift, the frames-taken
counter and the four accumulator banks, and gives the demodulator access to the
banks. ``mei_demod`` owns the three Stokes banks and lets the synthesizer read
them through ``st_rd_en``, ``st_rd_wave[2:0]`` and ``st_rd_pix[7:0]``; the
64-bit word appears on ``st_rd_data`` two cycles after the request. The
synthesizer reads only while the inverter is busy. A demodulation starts only
while the inverter is idle and not starting, and an inversion starts only once
the last Stokes word of a demodulation is written, so the two never meet. Both units are specified in
``units/accum_demod.rst``.

Toward the rest of the block the pair has these signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``shift_we``, ``shift_wdata[15:0]``
     - in
     - write of the pending shift (dy in [15:8], dx in [7:0])
   * - ``shift_rdata[31:0]``
     - out
     - pending dy, pending dx, current dy, current dx, from bit 31 down
   * - ``shift_pending``
     - out
     - a shift waits for the next ``pix_sof``
   * - ``clear_frames``, ``frames_taken[31:0]``
     - in, out
     - clear pulse and count of frames taken
   * - ``acc_busy``, ``demod_busy``, ``clearing``
     - out
     - status bits of the same names
   * - ``sof_take``
     - out
     - a ``pix_sof`` word is taken in this cycle; ``mei_cfg`` refuses the
       accumulator group in it, since ``acc_busy`` rises only in the next
   * - ``inv_busy``
     - in
     - demodulation waits while it is high; defined in
       ``units/accum_demod.rst`` (Demodulator)
   * - ``tile_done``
     - out
     - pulse when the demodulation of wavelength 5 has finished

Profile synthesizer
~~~~~~~~~~~~~~~~~~~

``mei_synth`` starts a pass on ``start`` with the trial vector ``params`` and
the pixel index ``pixel``, both stable until the pass ends, and delivers 24
rows. It owns ``u_vf_table`` and takes the table writes from ``mei_cfg``
(``tbl_we``, ``tbl_waddr[8:0]``, ``tbl_wdata[63:0]``); they only occur while the
inverter is idle. Its rows go to the normal-matrix builder:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``row_valid``, ``row_ready``
     - out, in
     - row handshake
   * - ``row_stokes[1:0]``
     - out
     - 0 to 3 for I, Q, U, V, selects the weight
   * - ``row_last``
     - out
     - the 24th row of the pass
   * - ``row_res[23:0]``
     - out
     - residual, observed minus model
   * - ``row_jac[7:0][23:0]``
     - out
     - Jacobian entries in parameter order
   * - ``busy``
     - out
     - high from ``start`` until the last row is taken

The synthesizer is specified in ``units/synth.rst``.

Normal-matrix builder
~~~~~~~~~~~~~~~~~~~~~

``mei_nmb`` has the parameter ``LANES`` (1 to 3). It takes rows, pulses
``first_row`` in the cycle in which its lanes start the first row of a pass,
and pulses ``pass_done`` once the last row's products are in all sums. The
first row after ``pass_start`` is added to zero, so a pass never sees the sums
of the one before. The sums stay until the solver reads them out. Sum *n* (see the
numerics section for the order) sits in lane ``n % LANES`` at chain position
``n / LANES``. ``sum_head[LANES-1:0][47:0]`` shows the chain heads; each
``sum_shift`` pulse advances every chain by one position, so after *k* pulses
lane *l* shows sum ``k*LANES + l``. ``chi[47:0]`` holds chi-square. It is
specified in ``units/nmb.rst``.

Solver
~~~~~~

``mei_solver`` (parameter ``LANES``) keeps the damping, the accepted vector, the
accepted chi-square and the accepted matrix of the current pixel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``init``
     - in
     - pulse at a pixel's start: trial vector = clamped ``p_init``, damping =
       ``damp_start``, no accepted vector
   * - ``update``, ``upd_done``
     - in, out
     - after ``pass_done``: read the sums with ``sum_shift``, accept or reject
       the trial, adjust the damping; ``upd_done`` pulses with
       ``upd_accepted`` and ``upd_converged`` valid
   * - ``solve``, ``solve_done``
     - in, out
     - solve the damped accepted system and form the next trial;
       ``solve_done`` pulses with ``solve_singular`` valid
   * - ``p_cur[7:0][23:0]``
     - out
     - trial vector for the next pass
   * - ``p_acc[7:0][23:0]``, ``chi_acc[47:0]``
     - out
     - accepted vector and its chi-square

It is specified in ``units/solver.rst``, with its cycle schedule.

Sequencer, configuration and result port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mei_seq`` runs the iteration loop below and measures the two status figures.
``mei_cfg`` decodes accesses, holds the triplicated configuration, builds read
data and refuses writes. ``mei_regport`` carries accesses across the clock
domains. ``mei_result`` holds the result register. They are specified in
``units/control.rst``.

Iteration loop
--------------

An inversion starts on the command ``RUN``, or with ``AUTO_RUN`` set when the
demodulation of wavelength 5 finishes, and covers pixels ``PIX_FIRST`` to
``PIX_LAST`` (only ``PIX_FIRST`` when ``PIX_LAST`` is smaller). For each pixel
the sequencer does:

#. ``init`` to the solver, ``iterations`` = 0.
#. A pass: ``start`` to the synthesizer with ``p_cur``, ``pass_start`` to the
   builder, and wait for ``pass_done``. ``iterations`` += 1.
#. ``update``. If the update reports convergence, or ``iterations`` has reached
   the limit, the pixel ends.
#. ``solve``. A singular solve counts as an iteration; if that reaches the limit
   the pixel ends, otherwise ``solve`` is issued again. A regular solve leads to
   the next pass (step 2).
#. At the end, the sequencer waits until the result register is free and loads
   the accepted vector, chi-square and status.

The solver's update decision is:

* the trial is accepted when there is no accepted vector yet or its chi-square
  is not above the accepted one. A step that leaves chi-square unchanged is
  therefore accepted, and it converges. An accepted trial replaces the accepted
  vector, chi-square and matrix. The damping is divided by 10 (multiplied by the
  FP32 constant 0x3DCCCCCD) except at the pixel's first pass.
* a rejected trial leaves the accepted state and multiplies the damping by 10.
* the update reports convergence when the trial was accepted, an accepted
  vector existed before, and ``(chi_old - chi_new) * 2^16 < STOP_THRESH *
  chi_old`` in exact integer arithmetic.

A singular solve (a pivot at or below zero after flush-to-zero) multiplies the
damping by 10, leaves ``p_cur`` equal to the accepted vector and sets the
pixel's singular flag and the sticky ``SINGULAR`` status bit. The damping of a
diagonal entry is lambda times the larger of the entry and 1.0, so a zero
column stays regular, and a singular solve needs a damping of zero or a pivot
lost to cancellation.

The iteration limit is ``ITER_LIMIT``, read as 1 when it is 0 and as 20 above
20.

Latency and iteration figures
-----------------------------

``JROW_LATENCY`` is the number of cycles from the cycle in which the sequencer
pulses ``start`` to the cycle of ``first_row``, in which the lanes of the
builder start on the first row of the pass, for the last pass that has
started. ``ITER_CYCLES`` is the number of cycles between two consecutive
``start`` pulses of one pixel, for the latest such pair. The model gives both
exactly for every pass, and the bench compares them.

The bench compares both figures with the model in every pass of every run
that inverts, not only at the end. While an inversion runs it reads
``JROW_LATENCY`` and ``ITER_CYCLES`` through the register port in turn, places
each read in the pass whose figure the register held at the time, and fails
on any difference and on any pass that no read reached. The cases give the
model's figures per pass (``tests/cases/*_passes.hex``). It uses only the
ports, so the same check runs on the netlists. Passes compared in each run of
the RTL bench (sign-off bench group of commit a51acc3):

.. list-table::
   :header-rows: 1

   * - Run
     - First-row latency, passes
     - Iteration cycles, passes
   * - ``workload``
     - 75
     - 71
   * - ``regport``
     - 8
     - 6
   * - ``reset_core``
     - 24
     - 19
   * - ``reset_reg``
     - 16
     - 13
   * - ``backpressure``
     - 60
     - 48
   * - ``shifts``
     - 24
     - 20
   * - ``lm_cases``
     - 128
     - 113
   * - ``ranges``
     - 88
     - 51
   * - ``stall``
     - 24
     - 13
   * - ``reset_inv``
     - 60
     - 40
   * - All runs
     - 507
     - 394

The sign-off's gate-level simulation of run r08 (``runs/014_signoff.rst``)
ran the same bench on the synthesized and on the routed netlist, each test
from four start states (all ones and three random seeds), 40 runs a netlist.
Every run compared the same passes as the RTL bench, 2,028 first-row figures
and 1,576 iteration figures a netlist, with no difference; the workload runs
printed a first row of 60 cycles and an iteration of 1,322 cycles.

Cycle budget
~~~~~~~~~~~~

The budget of one regular iteration, as the model gives it (``model.synth``,
``model.nmb``, ``model.solver`` and the sequencer's three handshake cycles):

.. list-table::
   :header-rows: 1

   * - Segment
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - ``start`` to the first row at the lanes
     - 60
     - 60
     - 60
   * - Lanes, 24 rows
     - 1,056
     - 528
     - 402
   * - Builder pipeline to ``pass_done``
     - 3
     - 3
     - 3
   * - Update: drain, conversion, decision
     - 45
     - 23
     - 16
   * - Solve
     - 155
     - 155
     - 155
   * - Sequencer handshakes
     - 3
     - 3
     - 3
   * - Iteration
     - 1,322
     - 772
     - 639
   * - Requirement, 1,100/LANES + 250
     - 1,350
     - 800
     - 616

The first row reaches the lanes 60 cycles after a new vector, which meets the
requirement with no cycle to spare. The first full pass reached it after 82
cycles. Three changes of the synthesizer took it there, each reviewed before
its RTL (``design_review.rst``) and judged at placement
(``runs/010_latency_table_words.rst`` to ``runs/012_latency_fold.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - First row
     - Iteration, LANES = 1
     - LANES = 3
   * - First full pass
     - 82
     - 1,344
     - 724
   * - One set of table reads for the lanes that step velocity and Doppler
       width
     - 76
     - 1,338
     - 684
   * - Multiply-add of two cycles from operand to operand
     - 63
     - 1,325
     - 657
   * - Normalizing shift folded into the products
     - 60
     - 1,322
     - 639

The path to the first row is now bound by issue: one step a cycle goes into
each lane, and the eleven steps from the normalizing shift to the
determinant issue back to back (``units/synth.rst``, Schedule and latency).
Any step added to that path misses the requirement.

At three lanes the synthesizer's 67 cycles a wavelength, not the lanes, set
the pass, so LANES = 3 misses its budget (639 against 616). The block is
built with LANES = 2, the planned configuration, whose iteration of 772
cycles meets 800. Release 1.0 was built with LANES = 1 (1,322 against 1,350).
The three-lane configuration is listed as a miss of that configuration.

Size
~~~~

The first synthesis of the complete RTL gave about 177,000 cells, more than
five times the specification's 32,000. The synthesizer, solver, builder and
demodulator were then made smaller without changing what they compute
(``runs/001_size.rst``), and ``LANES`` took its smallest accepted value for
release 1.0. The changes for the first-row latency then added about 12,000
cells to the synthesizer. Release 1.1 returns to the planned two lanes. The
synthesis at LANES = 2 (``runs/synth_cells.csv``, written by ``make synth``)
gives these counts, with those of releases 1.1 and 1.0 beside them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.1
     - Release 1.0 (LANES = 1)
     - Main contents
   * - ``mei_synth``
     - 55,827
     - 64,792
     - 64,590
     - six lanes, each a 24x24 multiplier with rounding and a register file,
       four table interpolators
   * - ``mei_solver``
     - 44,435
     - 44,457
     - 42,983
     - two FP32 multiply-add units, a reciprocal, two FP32 systems in flops,
       one conversion and chain per lane
   * - ``mei_nmb``
     - 18,243
     - 19,365
     - 15,593
     - five-row buffer, pre-scale multiplier, two lanes with 22 sums of
       48 bits each, chi-square
   * - ``mei_cfg``
     - 23,225
     - 18,702
     - 19,800
     - three copies of 1,186 configuration bits with voters, and from 1.2
       their gates and group compares
   * - ``mei_demod``
     - 7,541
     - 7,607
     - 7,445
     - two 32x16 multiply-accumulates
   * - ``mei_accum``
     - 3,826
     - 3,843
     - 3,796
     - four read-modify-write paths with bypass
   * - others
     - 2,832
     - 2,825
     - 2,811
     - sequencer, front end, result register, wrappers' tie cells
   * - Total
     - 155,929
     - 161,591
     - 157,018
     -

Release 1.2 gates the registers that hold (Clocking and test). The
configuration unit grows by 4,523 cells for its 15 gates and the test of
each group's three copies, while the synthesizer's 3,840 gated lane register
bits and the builder's 1,095 buffer bits lose their hold multiplexers, so the
block comes out 5,662 cells smaller than release 1.1.

The second lane costs 4,573 cells, 2.9% of the block. The builder grows by
3,772 cells and the solver's conversion and chains by 1,474, and the rest of
the block comes out 673 cells smaller. The configuration unit came
out 1,098 cells smaller, although its RTL differs only in the lane count that
its identification register shows. That is synthesis's own choice and not a
change of function.

The specification estimated about 32,000 cells and the first review of this
plan 44,000. Both counted a synthesizer of one evaluation with a shared
multiplier and a solver that keeps its systems in a small memory. The
function as specified needs more: the Jacobian of eight parameters by
forward differences keeps six multipliers busy for 81 of every 88 cycles, so
they cannot be shared, and the two FP32 systems of the solve sit in flops
because the eight macros of the plan are all in use. One lane instead of two
saved only about 3,400 cells (4,573 in the synthesis of release 1.1). The
planned size was therefore corrected to 140,000 cells from the synthesis of
the whole function at ``LANES`` = 1. The sign-off command counts the
synthesized cells without buffers and ties against 1.5 times the planned
size, 210,000.
The 32,000 stays in the documents as the first estimate, and
``runs/001_size.rst`` records where the cells go.

Clocking and test
-----------------

``clk_core`` clocks every unit and the SRAMs, ``clk_reg`` only the front end
of ``mei_regport``. Each unit's datapath registers sit behind one
``mei_clock_gate`` enabled while the unit works: the accumulator, the
demodulator, the synthesizer, the builder (one gate for the unit and one for
each lane's sum chain), the solver (one for the unit and one for the accepted
system) and the result register. In ``shift`` every gate is forced on by
``scan_en``.

Release 1.2 gates the registers that hold through most of the workload,
chosen from the power of run r11 by register group
(``runs/019_clock_gating.rst``). Each is a ``mei_clock_gate`` placed with
its registers, at most two levels under the root:

* The configuration copies. Each copy is kept in five groups of fields
  (control and accumulation, synthesis, solver, start vector, ranges), each
  behind a gate of its own, 15 gates in all, on the root clock. A group's gate
  opens when that copy's write strobe hits the group, or while the three
  copies of the group disagree, and the copy then loads the vote, so an upset
  still lasts one cycle and no gate clocks two copies.
* Each register of a synthesizer lane, behind a row gate under the
  synthesizer's gate that opens only in the cycles that write it (160 gates).
* Each position of the builder's row buffer, behind a gate under the
  builder's gate that opens when a row arrives there or the rows move up
  (5 gates).

A lane register or a buffer position is clocked only when it loads, so it
has no hold multiplexer, and a gate held open would load a wrong value. A
configuration copy loads the vote whenever it is not written, so a gate that
opens without need loads the value it holds. The sequencer, the
register front end, the table pointer, the synthesizer's table write port,
the accumulator's bank clear and the SRAM read registers stay on the
ungated clock. A gate's enable has less time than its registers' data,
since the gate sits earlier in the tree, and the run record gives the worst
enable path of each mode.

Every flop becomes a scan flop after the floorplan, and the flops are
stitched by location into eight chains after global placement. Chain 0 holds
the ``clk_reg`` flops and chains 1 to 7 the ``clk_core`` flops. No chain ends
on the first stage of a synchronizer. The clock trees are built after
placement from buffers and inverters, with leaf clusters of at most 8 sinks,
the kit's fanout limit, and a skew bound of 0.25 ns, with the SRAM clock
pins on the register tree, and the constraints are read again behind them.
On run r14 the ``clk_core`` tree reaches the registers 2.41 to 2.68 ns after
the port and the SRAM clock pins 2.32 to 2.48 ns after it at the slow corner,
with 0.060 ns of spread over the registers on port paths
(``make clock_report``), about 0.55 ns later than in release 1.1 since the
gates add a cell and a subtree. At the typical and fast corners the register
arrivals are 1.55 to 1.75 ns and 1.07 to 1.23 ns, and
``doc/integration.rst`` gives every group at all three corners. No useful
skew is used.

A capture cycle pulses ``clk_core`` or ``clk_reg``, never both, so a path
between the clocks is launched by an earlier edge (the last shift edge or an
earlier capture) and never launched and captured by one pulse. Capture
therefore times hold within each clock only, and paths between the clocks
keep the functional bound of one core period. The resets reach their flops
straight from the ports, and the tester holds them still while it clocks, as
in shift. Capture hold is repaired in the flow together with the functional
paths. At-speed capture would need clock control on the block, which it does
not have, so capture runs at the tester's rate only.

The synchronized core reset reaches its 4,650 reset pins through a tree
that the placement stage builds before any repair: one ``sg13g2_buf_4`` for
each cluster of at most eight pins, three levels of branch buffers above
them (``sg13g2_buf_8``, then ``sg13g2_buf_16``) and a ``sg13g2_buf_16`` root
at the synchronizer, so every pin sits five buffers deep. The repairs leave
the tree as it is.

The block is flat, so its own static timing covers every path, and flat
timing across a hierarchy does not apply to it.

.. include:: units/synth.rst
.. include:: units/nmb.rst
.. include:: units/solver.rst
.. include:: units/accum_demod.rst
.. include:: units/control.rst
.. include:: units/floorplan.rst
