Design review
=============

The plan was read against the requirements alone, in four independent
readings: ordinary operation, limits and errors and mode changes, budgets, and
a general one. Each reading worked concrete cases through the plan and
reported only faults that it could show. The plan was fixed for each finding
before design work started. The table keeps the result. "Bench" names a run of
the top-level testbench (``tb/``), "unit" a unit bench under ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At two lanes 45 sums split 23/22 and leave about 185 of 800 cycles for
       the solve, while an 8x8 Cholesky with substitution has a dependency
       chain of 240 to 300 cycles on one multiplier.
     - high
     - Chi-square has its own accumulator (44 sums, 528 lane cycles). LDLT
       with one reciprocal per pivot, the gradient as a ninth column, two
       pipelined FP32 multiply-add units, and a cycle schedule in
       ``units/solver.rst``.
     - Bench ``workload`` prints ``FIGURE iteration_cycles`` and compares it
       with the model; unit ``solver`` checks the solve's cycle count. The
       sign-off gate simulation of the routed netlist of run r05 gives 1,322
       cycles (``runs/013_signoff.rst``).
   * - DR-2
     - A first frame with dx = +1 left column 0 holding the previous
       wavelength's sums, and after reset the banks hold X.
     - high
     - The demodulator clears every entry it reads, the accumulator clears all
       banks after a core reset, and every frame adds.
     - Bench ``shifts`` (first frame dx = +2, shifts that change between
       frames) and ``reset_core`` (traffic right after a core reset), both
       against the model; unit ``accum``.
   * - DR-3
     - Frames of a 16 x 16 window come every 533 ns, a register write takes
       about 240 ns, and the host cannot see ``pix_sof``, so a shift lands in
       the wrong frame.
     - high
     - Pending shift with a valid flag taken at ``pix_sof``, ``SHIFT_WAIT`` to
       hold ``pix_ready`` at ``pix_sof`` until a shift is pending, and the
       ``FRAMES`` counter.
     - Bench ``shifts``: per-frame shifts written early and late against
       ``pix_sof``.
   * - DR-4
     - Three full-scale 24x24 products overflow a 48-bit sum, and a wrapped
       diagonal gives a negative pivot or a NaN; a near-singular matrix gives
       a pivot at or below zero.
     - high
     - Every product is rounded by 5 bits, every sum saturates, and a pivot
       at or below zero ends the solve as a rejected step with a status flag.
     - Bench ``lm_cases`` (full-scale Jacobians, zero Q, U and V), ``stall``
       (a singular solve with zero damping) and ``ranges`` (sums over their
       whole range); units ``nmb`` and ``solver`` (saturated sums, singular
       matrix).
   * - DR-5
     - A core reset cleared the acknowledge while the front end already held
       it; a front-end reset let the core run an access never issued; a table
       write redone after a core reset overwrote entry 0.
     - high
     - The handshake registers change only with the handshake, the core
       starts no access in reset, the front end waits three cycles after its
       release, and the table pointer is written again after a front-end
       reset.
     - Bench ``reset_core`` and ``reset_reg``: each reset alone at every
       phase of one access, with an access in the first cycle after each
       release; ``reset_inv`` (core resets during a pass); unit ``control``.
       The sign-off gate simulation runs these on the routed netlist.
   * - DR-6
     - A row buffer of four rows idles the lanes for about 300 cycles an
       iteration.
     - high
     - The builder's row buffer holds 8 rows, sized from the synthesizer's
       schedule in ``units/synth.rst``.
     - Bench ``workload``: ``ITER_CYCLES`` equal to the model's figure, which
       counts no lane idle; unit ``nmb`` checks the row timing; the same
       1,322 cycles from the routed netlist of run r05.
   * - DR-7
     - The kit has no full-adder cell; four 32x16 multiply-accumulates alone
       exceed the demodulator's estimate, and the triplicated register map is
       larger than the control estimate.
     - medium
     - Two multiply-accumulates in the demodulator, estimates rebuilt, and
       ``LANES`` chosen from the first synthesis.
     - First synthesis cell count per unit in ``runs/``.
   * - DR-8
     - At line strength 20 the determinant near line centre needs 18 integer
       bits, so in the wing it keeps 1.6% precision.
     - medium
     - A normalizing shift travels with the determinant, its reciprocal is
       taken of the normalized value, and the shift is applied in the Stokes
       stage, in the model too.
     - Bench ``lm_cases`` at line strengths 1 and 20; the model's error
       against a double-precision reference in ``units/synth.rst``.
   * - DR-9
     - A table load takes about 300 us, so a running inversion meets a mixed
       table, and an entry read between its halves mixes old and new fields.
     - medium
     - Table and inverter-register writes are refused while the inverter is
       busy, demodulation registers while a tile is in progress, and a table
       entry is written as one 64-bit word.
     - Bench ``regport`` (refusals and the sticky flag) and ``workload``
       (table and line-constant writes during an inversion, results
       unchanged).
   * - DR-10
     - One upset in the shared write path repeats the last write or loads
       the held data word into all three copies.
     - medium
     - Each copy has its own write enable, and a request is taken only after
       two cycles of high synchronized request level.
     - Own check ``tests/own`` forcing one write-path flop for one cycle on
       the RTL, and ``tests/own/upset_netlist`` on the routed netlist of run
       r05 (``make upset_netlist``), which also counts three voted copies of
       each of the 1,186 configuration bits in both netlists.
   * - DR-11
     - With ``res_ready`` registered, a packer holding ready high takes one
       result twice.
     - medium
     - ``res_ready`` enters the result registers' next-state logic;
       ``pix_ready`` is registered with a two-entry skid buffer.
     - Bench ``backpressure``: random ``res_ready``, each result counted once.
   * - DR-12
     - The east band between the east stacks would hold synthesizer, solver
       and result register at 78 to 96% local density beside 162 result pins.
     - medium
     - Only the result register stays at the east edge; the solver sits north
       of the lanes between the north stacks.
     - First placement's density and congestion in ``runs/``; run r03
       routes with no router violation after 1,899 tracks of global-route
       overflow against the reduced capacities, at 56% utilization
       (``runs/007_route_r03.rst``).
   * - DR-13
     - One upset in a table word near line centre biases every later fit
       until the table is loaded again.
     - low
     - None: the upset policy protects configuration registers, and the table
       is SRAM data loaded for each run, like the Stokes banks.
     - ``interface.rst``, section Upsets.

Review of the changed plan
--------------------------

The plan changed once the synthesizer, solver and builder were designed: the
Jacobian is formed by forward differences in six evaluation lanes, the first
row reaches the lanes later than the 60 cycles of the requirement, and the
solver's damping and acceptance rules were fixed in detail. The changed plan
(``plan.rst``, ``interface.rst`` and ``units/``) was reviewed in the same way,
against the requirements alone, with concrete cases worked through the cycle
budgets, number ranges, update rules, reset rules and pixel-stream rules.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - The figure was taken where the builder takes the row, 5 cycles before
       the lanes start on it, and even the shortest chain through the step
       program (about 62 cycles) exceeds the 60-cycle limit.
     - high
     - ``first_row`` now marks the lanes starting on the first row (82
       cycles). The changes LA to LC below brought it to 60 cycles, which
       meets the limit (``runs/010_latency_table_words.rst`` to
       ``runs/012_latency_fold.rst``).
     - Bench ``workload`` (``FIGURE jrow_latency_cycles`` against the model);
       unit ``nmb``.
   * - CR-2
     - With damping (1 + lambda) a_ii, a zero Jacobian column (B = 0, or
       inclination 0 where the azimuth column rounds to zero) keeps a zero
       pivot at any damping, so the pixel returns its start vector.
     - high
     - The damped diagonal is fma(lambda, max(a_ii, 1.0), a_ii), so a zero
       column gets lambda as its pivot.
     - Unit ``solver`` (a zero column stays regular); bench ``lm_cases``
       (zero-field and unpolarized pixels).
   * - CR-3
     - At LANES = 3 the synthesizer's wavelength program sets the pass: 81
       cycles at first, 67 after the latency changes, so the iteration takes
       639 cycles against 616.
     - medium
     - None in the design: the block uses LANES = 1 (1,322 against 1,350),
       and ``plan.rst`` gives the budget at every lane count; LANES = 3 is
       listed as a miss of that configuration.
     - Bench ``workload`` at LANES = 1; unit ``nmb`` at 1 to 3.
   * - CR-4
     - The first synthesis is about 5 times the specified 32,000 cells.
     - high
     - The area was cut in the synthesizer, solver, builder and
       demodulator (``runs/``), but the count stayed above the first
       sign-off bound of 96,000. The planned size is now 140,000 cells and
       the sign-off bound 1.5 times it, 210,000, which the 146,807 logic
       cells meet.
     - First synthesis and each synthesis since in ``runs/``.
   * - CR-5
     - A zero step repeats the accepted chi-square, which was rejected for
       not being strictly lower, so a pixel at its minimum ran to the limit.
     - medium
     - Only a step that raises chi-square is rejected; an equal one is
       accepted and converges.
     - Unit ``solver``; bench ``lm_cases`` (converged flags).
   * - CR-6
     - ``DAMP_START`` of zero keeps the damping at zero, so a rejected trial
       repeats to the limit; a value below -1 makes every pivot negative.
     - medium
     - None in the design: ``interface.rst`` states that ``DAMP_START`` must
       be a positive normal FP32 value and what the others do.
     - Unit ``solver`` (damping of 0, negative, subnormal).
   * - CR-7
     - The plan did not say where the old chi-square is kept for the
       convergence test, which reads it after the new one is stored.
     - medium
     - No fault in the design: the solver latches the old value in the
       cycle of the decision. ``units/solver.rst`` says so.
     - Unit ``solver`` (convergence exactly at the threshold).
   * - CR-8
     - ``RUN`` during a demodulation let the synthesizer read a bank being
       written, and with ``AUTO_RUN`` clear the next tile overwrote a tile
       not yet inverted.
     - medium
     - ``RUN`` is refused while ``DEMOD_BUSY``, and demodulation waits while
       the Stokes banks hold a tile not yet inverted.
     - Bench ``stall`` (``RUN`` refused during a demodulation, the stream
       held at an uninverted tile until ``RUN``).
   * - CR-9
     - A parameter at ``P_MAX`` = 0x7FFFFF wraps in its stepped lane, and the
       clamp stops the azimuth 1 degree short of an equivalent optimum
       across 180 degrees.
     - medium
     - ``interface.rst`` gives the legal range of each bound (``P_MAX[k]`` at
       most 0x7FFFFF - 2^FD_SHIFT[k]); the azimuth clamp is kept and stated.
     - Bench ``lm_cases`` (a start far outside the ranges).
   * - CR-10
     - The synthesizer's steps and the package's disagreed, so the solver
       scaled three corrections wrongly.
     - medium
     - One table, ``FD_SHIFT`` in ``rtl/mei_pkg.sv``; the solver model takes
       the synthesizer model's.
     - Bench ``lm_cases`` and ``workload`` against the model.
   * - CR-11
     - Writes to the window and demodulation registers were refused during
       the bank clear after a core reset.
     - low
     - The clear no longer refuses them.
     - Bench ``reset_core`` (register access right after the release).
   * - CR-12
     - The pixel-port rules named internal cycles that the ports do not show.
     - low
     - ``interface.rst`` states them in port terms and says which order is
       free.
     - ``interface.rst``, Pixel stream.
   * - CR-13
     - At LANES = 3 a solver chain could store a sum twice.
     - low
     - Not reproduced: the solver and builder unit benches agree with their
       models at LANES = 3, which the block does not use.
     - Units ``solver`` and ``nmb`` at LANES = 3.
   * - CR-14
     - Two halvings and the table fraction in the synthesizer truncate.
     - low
     - Open: the model truncates the same way, so results are bit-exact, but
       the rounding departs from round-to-nearest-even there.
     - Unit ``synth``.

The review also listed requirements that the plan did not cover then: port
budgets, uncertainty and derates (now in ``constraints/``), the clock
structure, the IR-drop budget, the per-stage slack table and the hand-off
views. The last four belong to the first full pass to GDS and are not done
yet.

Second review of the plan
-------------------------

A second reading of the plan against the requirements, with nothing run,
gave four cases. Each was turned into a directed test or check and run on the
design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SR-1
     - After a core reset in mid-frame, with ``pix_valid`` held high,
       ``pix_ready`` rose at the end of the bank clear. The stream then
       started a tile against the reset configuration, and the demodulation
       registers were refused for as long as the stream ran.
     - high
     - ``CTRL.STREAM_EN``, cleared by a core reset, holds the stream until the
       host sets it; words up to the next ``pix_sof`` are dropped.
     - Bench ``reset_core`` (reset in a frame with ``pix_valid`` high,
       configuration written while the stream waits, ``FRAMES`` and results
       against the model); unit ``accum``.
   * - SR-2
     - The core reset asserted asynchronously, so the address and enables
       of a macro in use could change inside its setup and hold window, and
       ``pix_ready`` and ``res_valid`` fell between clock edges.
     - high
     - The core reset is sampled by a five-flop chain: accesses, ports, macro
       enables and the other flops stop in that order, on clock edges only.
     - ``tests/own/reset_assert`` (macro pins at 9 phases of 369 resets);
       benches ``reset_inv`` and ``reset_core`` (ports change on edges only);
       units ``control`` and ``accum``.
   * - SR-3
     - The plan did not say whether the result holds the last accepted
       vector or the untested trial formed by the last solve.
     - medium
     - Already handled: the pixel ends after the update, without the final
       solve, and the result is the last accepted vector with its own
       chi-square (``plan.rst``, Iteration loop).
     - ``model/make_cases.py`` checks every result of every case against
       this; the bench's cases hold 22 pixels that end at the limit on a
       rejected trial and 28 that stop early, compared bit-exact.
   * - SR-4
     - The handshake rules as read waited for each other, and a front-end
       reset could change the fields of a write that the core was taking.
     - medium
     - Already handled: the front end drops its request when it sees the
       acknowledge, and the held address, flag and data have no reset and
       load only on a new request after the three-cycle wait.
     - Bench ``reset_reg`` (160 front-end resets 2.5 ns apart across a write,
       each read back exactly); bench ``regport``.

Review of the changed reset and stream plan
-------------------------------------------

The two fixes above changed the plan, which was then reviewed against the
requirements alone in the same way, with a small simulation of the reset
chain and the register port.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RR-1
     - After a core reset the accumulator counts the frames of a wavelength
       from the next ``pix_sof``, so a controller that goes on in mid-tile
       mixes two wavelengths in every later tile.
     - high
     - The specification makes the host restart the controller at the first
       frame of a tile before it sets ``STREAM_EN``. The accumulator does not
       find tile boundaries on its own.
     - ``interface.rst``, Requests that meet; bench ``reset_core`` restarts
       the stream at a tile start.
   * - RR-2
     - A reset that only one edge samples left the later steps of the chain
       low for one cycle each, so ports and accesses resumed before the
       reset reached the flops, and an acknowledged table write was lost.
     - medium
     - Each step holds until the last flop of the chain releases.
     - Unit ``control`` (2-cycle resets); ``tests/own/reset_assert``.
   * - RR-3
     - A ``TABLE_HI`` request that waited out a core reset was carried out
       against the reset pointer and wrote entry 0.
     - medium
     - ``TABLE_HI`` is refused after a core reset until ``TABLE_PTR`` has
       been written.
     - Unit ``control`` (a table write across a reset).
   * - RR-4
     - The edge table said accesses stop at edge 2, while the logic accepts
       one at edge 2 and none from edge 3.
     - low
     - The documents give edge 3 for both the accept and the ports.
     - Unit ``control`` (no accept from edge 3).
   * - RR-5
     - An access carried out just before a core reset is acknowledged and
       then undone by the reset, except for a table entry.
     - low
     - Stated in ``interface.rst``; ``STREAM_EN`` reading 0 shows the host
       that a reset took place.
     - ``interface.rst``, Requests that meet.
   * - RR-6
     - A clear ``STREAM_EN`` lowered ``pix_ready`` but let the accumulator
       take the buffered head word.
     - low
     - The accumulator holds the head word while ``STREAM_EN`` is clear.
     - Unit ``accum`` (random pauses of ``STREAM_EN``).
   * - RR-7
     - At power-up ``pix_ready`` and ``res_valid`` are unknown until three
       edges have sampled the reset.
     - low
     - None in the design: the clock must run during reset, and the
       interface tells the neighbours to ignore both until then.
     - ``tests/own/x_reset`` (both known from the third edge).

Reviews of the changes for the first-row latency
------------------------------------------------

Three changes of the synthesizer were made to bring the first Jacobian row
closer to 60 cycles. Each was reviewed before its RTL against the
requirements and the plan alone, with the cases worked on paper and, where
the numbers needed it, a short script. LA rows review the shared table words,
LB rows the multiply-add of two cycles, LC rows the normalizing shift folded
into the products.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LA-1
     - With the B-stepped lane on lane 0's table segments, both sigma
       components of a wavelength near line centre lie on one straight
       segment at small B, so the B column of I, Q and U is rounding noise
       and a fit started near B = 0 cannot leave it on a transverse field.
     - medium
     - The B-stepped lane keeps its own two sigma reads (five reads a
       wavelength); its values equal the former ones exactly.
     - Unit ``synth`` passes at B = 0 and 10 G that require a non-zero
       B column in I, Q and U.
   * - LA-2
     - At one and two lanes the builder sets the pass, so the shorter
       wavelength program shortens the iteration only at three lanes.
     - medium
     - Stated with the figures for each lane count (``plan.rst``, Cycle
       budget); the change is made for the first-row latency.
     - Model figures in ``units/synth.rst``.
   * - LA-3
     - The change estimated 3,000 cells for four interpolators; the review
       counted about 7,500.
     - medium
     - Taken from synthesis of the unit: 8,366 cells more.
     - ``units/synth.rst``, Size.
   * - LA-4
     - The latency path table did not add up to its own first-row figure.
     - low
     - The table gives start and end cycles from the scheduled model.
     - ``units/synth.rst``, Schedule and latency.
   * - LA-5
     - A Doppler-width step at a small width far in the wing moves the
       wavelength more than eight entries, so the fraction saturates, and
       entry 511 has zero differences.
     - low
     - The range limit is stated; a unit pass drives the saturation in both
       directions.
     - Unit ``synth`` (saturating pass, bit-exact).
   * - LB-1
     - With the 26-bit saturation dropped, a 27-bit sum wraps: A = B = 8192
       with shift 0 gives -8,388,608 instead of +8,388,607.
     - high
     - The rounded product is flagged when it leaves 26 bits and the result
       forced to full scale with the right sign.
     - Lane bench ``tests/unit/synth/tb_lane.sv`` (the three cases, products
       at the range edges, shifts 0 to 63); it fails with 10,310 errors
       without the flag.
   * - LB-2
     - The shared addend would end at the new adder with its fan-out to six
       lanes; the lane-alone timing could not show that.
     - medium
     - Each lane registers its own addend copy in stage 2; the stage is
       judged in the block at placement.
     - Run record ``runs/011_latency_two_cycle.rst``.
   * - LB-3
     - The steps from the normalizing shift to the determinant are bound by
       issue, not by the multiply-add, so the stated reason for the remaining
       miss was wrong.
     - medium
     - The path table shows the issue waits, and the lever is named; it led
       to the third change.
     - ``units/synth.rst``, Schedule and latency.
   * - LB-4
     - The stage of the table sums was not named once stage 4 was gone.
     - low
     - Named in the pipeline table; the front-end write cycle follows from it.
     - ``units/synth.rst``, Pipeline stages.
   * - LB-5
     - No cell or iteration figures were given.
     - low
     - Taken from synthesis of the unit and from the model for each lane
       count; the hold step is kept four steps ahead of the first row step by
       the scheduler.
     - ``units/synth.rst``; unit ``synth``.
   * - LC-1
     - The change put the first differing results at line strength above
       10; in fact k = 5 needs M of 1,024 or more, which the example damping
       never reaches, so no pass ran the only altered path.
     - medium
     - Condition corrected; a unit pass with damping 0.01 and line strength
       31.9 reaches k = 5, and the lane bench drives the 2k shift at k = 0
       to 5.
     - Unit ``synth`` and the lane bench.
   * - LC-2
     - The effects named only the wavelength program, not program A, the row
       cycles and the iteration figures.
     - low
     - All taken again from the model's scheduler.
     - ``units/synth.rst``; ``plan.rst``, Cycle budget.

Review of two lanes
-------------------

Release 1.1 sets the top level's ``LANES`` to 2, the planned configuration.
The changed plan (``plan.rst`` with the unit sections as of commit 302dab8)
was read against the requirements alone, with nothing run, and concrete cases
were worked through it: the split of the 44 sums, row timing with the
five-row buffer, the first row, the iteration budget, the drain into the
solver, chi-square, stalls, a core reset within a pass and the size. The
model and the runs then settled each finding. The cases that held include
the sum split (22 and 22, 528 lane cycles a pass), the drain and conversion
in 23 cycles, chi-square final at ``pass_done``, and the iteration of
60 + 528 + 3 + 23 + 155 + 3 = 772 cycles against 800.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The builder section put ``first_row`` in the cycle that takes the
       first row (cycle 57) and the first product four cycles later, while
       the latency section puts it where the lanes start the row (cycle 60),
       so the two readings give 57 or 61 cycles and an iteration of 772 or
       775.
     - high
     - None in the design: the model and the RTL pulse ``first_row`` when
       the lanes start the first row, three cycles after it is taken, and
       the builder section now says so (commit a5dcf53).
     - Bench, every pass on RTL and both netlists against the model's
       figure (60 cycles, iteration 772); unit ``nmb`` at 1 to 3 lanes.
   * - LR-2
     - The configuration unit came out 1,098 cells smaller at two lanes; a
       merge of its three copies would pass simulation and equivalence.
     - medium
     - None needed: the synthesized netlist still holds 3,558 copy flops,
       three for each of the 1,186 bits. The lane-cost sentence of the size
       section was corrected.
     - ``make upset_netlist`` on both netlists of the release run (copies
       and voters).
   * - LR-3
     - The plan gave no utilization in the frozen outline at two lanes.
     - medium
     - The release run's placement figures are given in the README and the
       run record.
     - Floorplan check (``make check``) and the release run.
   * - LR-4
     - The gate-level evidence was from one lane only.
     - medium
     - The release run repeats the bench on both netlists at two lanes.
     - Sign-off's gate simulation of the release run; unit ``solver`` and
       ``nmb`` at 1, 2 and 3 lanes.
   * - LR-5
     - The builder section said rows never wait at two lanes; at two lanes
       the fourth row of wavelength 3 is offered in cycle 287 and taken in
       cycle 303, and 8 of 24 rows wait.
     - low
     - Text corrected from ``model.nmb.timing``; the lanes never idle, so
       the budget holds.
     - Bench, pass timing against the model in every pass.
   * - LR-6
     - The size table said 45 sums split 23 and 22.
     - low
     - Corrected to 22 sums a lane, with chi-square apart.
     - ``units/nmb.rst``, MAC lanes.
   * - LR-7
     - Older text disagreed with the units: a 12-cycle drain budget, sums
       cleared at ``pass_start``, and a three-lane limit of 617.
     - low
     - Texts brought into line (23 cycles, the first row added to zero,
       616).
     - ``plan.rst`` and ``units/``.
   * - LR-8
     - At three lanes lane 2 holds 14 sums against a chain of 15, so a
       fifteenth read would misalign the accepted chain.
     - low
     - None in the design: the solver enters a lane's value only while its
       conversion count is below that lane's sum count.
     - Unit ``solver`` at three lanes.

Review of the clock gates
-------------------------

Release 1.2 gates the configuration copies, the synthesizer's lane registers
and the builder's row-buffer positions. The changed plan (``plan.rst`` with
the unit sections and ``interface.rst`` as of commit eb71389) was read
against the requirements alone, with nothing run, and concrete cases were
worked through it: scan shift and capture, a core reset held, released and
in the middle of a write, an upset in a copy, a gate's enable, an accept flop
and the held address and data, writes to each group, refused and
back-to-back writes, the lane rows and buffer positions, and the enables'
timing. The cases that held include shift with every gate forced open by
``scan_en``, capture with a shut gate holding its flops, the five groups
adding up to 1,186 bits, a refused write loading the vote, the group
boundaries at 0x0F/0x10, 0x17/0x18, 0x1C/0x1D, 0x28/0x29 and 0x38/0x39, and
the cycle figures, which no enable touches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The synthesizer section put the whole unit behind its gate, so a
       ``TABLE_HI`` write with the inverter idle would never reach the table
       SRAM.
     - high
     - None in the design: the table write port (``tbl_men``, ``tbl_wen``,
       ``tbl_addr``, ``tbl_din``) was and is on the ungated clock. The text
       was wrong and now names it, and the plan lists every ungated group.
     - Unit ``synth`` (table loads through ``tbl_we``); bench, every run
       loads the table through the register port.
   * - CG-2
     - Nothing checked the repair term: a copy whose gate never reopened
       after an upset would keep the wrong bit while the vote stayed right.
     - medium
     - The own upset benches force the group flops and check that every copy
       equals the vote again after each force, with a second force in
       another copy; the register bench counts every gate's edges on each
       write.
     - ``tests/own`` upset bench and the netlist upset check; unit
       ``control``.
   * - CG-3
     - The address, flag and data of an access are held once for the three
       copies: an upset in them in the cycle between their load and the write
       reaches all three copies.
     - medium
     - Not changed in 1.2; it was so in 1.0 and 1.1 and the gates do not
       widen it. The interface and unit texts, which said otherwise, now
       state the one-cycle window, which the host covers by reading the
       register back. Triplicating the held fields would need three write
       decoders over 1,186 bits.
     - ``interface.rst``, Upsets; ``units/control.rst``.
   * - CG-4
     - The plan gave no size for the gates and compares, and 1.1 already sat
       near the outline's utilization.
     - medium
     - Synthesis of the gated RTL gives 155,929 cells, fewer than 1.1's
       161,583, since the gated lane registers and buffer positions lose
       their hold multiplexers. The run record gives cells and utilization.
     - ``runs/019_clock_gating.rst``; sign-off cell count.
   * - CG-5
     - An upset that comes after a gate's enable has settled is repaired one
       edge later, so it lasts two cycles, not one.
     - low
     - Texts corrected: one cycle, or two.
     - ``interface.rst``, Upsets; ``units/control.rst``.
   * - CG-6
     - The plan gave no power baseline, target or measurement, and its clock
       figures predated the gates.
     - low
     - Power table by unit and group before and after, and the clock figures
       of the release run.
     - ``runs/power_r11.rst``, ``runs/019_clock_gating.rst``,
       ``integration.rst``.
   * - CG-7
     - The accumulator's gate is enabled only while words are in flight, so
       the bank clear after a core reset would get no clock.
     - low
     - None in the design: the clear counter and its write port are on the
       ungated clock. The plan now lists them with the ungated registers.
     - Bench ``reset_core``: ``STATUS`` shows the clear, and ``pix_ready``
       rises when it ends.

Review of the base layers for tape-out
--------------------------------------

Release 1.3 adds spare-cell groups, a metal-only change stage, the capture
mode, an abstract open over the keep-out and a check of the grid's current
density. The changed plan (``plan.rst``, ``units/floorplan.rst``,
``units/control.rst`` and ``interface.rst`` as of commit eea7fdd) was read
against the requirements alone, with figures computed from the plan's
outline and the kit's cell files and nothing else run. The cases that held
include the tie count (31 inputs a group on four ties of 8, 8, 8 and 7
loads), a spare flop held in reset with a known output, the chains leaving
the spare flops out, capture with one clock a cycle (every crossing is
launched at least one tester period before its capture), the reset bypass
with the core synchronizer's later flops still scan-loaded, the clock
gates' latches settling within the 50 ns after ``scan_en`` falls, the SRAM
enables held low again by ``scan_en`` before the first shift edge, and
capture hold within each clock being the functional check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The 100 um rule reaches into the register bands of the stack
       channels, which the plan did not provide for: the nearest place
       outside the west-north band lies about 198 um away, and the band's
       pin rows hold the read registers.
     - medium
     - Groups stand in the last full row of each channel's register band,
       and the three rows at the macro pins stay free. The rule is held for
       every row site, bands included.
     - ``make spares`` (every one of the 2,976,863 row sites, worst 99.62 um
       on the first layout with spares).
   * - SP-2
     - A square-covering estimate of 225 to 268 groups puts the spare share
       at 2.9 to 3.3% of about 146,000 logic cells.
     - low
     - None needed: a staggered lattice of 86 by 384 um uses the group's
       own 55.68 um length and covers 33,000 um2 a group, so 209 groups
       (3,762 cells) suffice. The README gives the share against both cell
       counts.
     - ``make spares`` (share within 1 to 3%); README targets.
   * - SP-3
     - A spare flop's clock is tied low, so its data, scan and reset pins
       have no timing check, and a check of unconstrained endpoints would
       stop the flow.
     - medium
     - The flow's constraint check leaves out exactly the spare flops'
       tied clock pins and still fails on any other gap. Sign-off's
       ``constrained`` check passed on the first layout with spares (19 of
       19 items).
     - Stage logs; sign-off ``constrained``.
   * - SP-4
     - A fix that needs a register cannot join the spare flop's clock to a
       full clock leaf (8 sinks, the kit's fanout limit), and a flop
       without reset needs ``RESET_B`` high while every tie is a tie-low.
     - medium
     - ``RESET_B`` is driven high by a spare inverter or nand2 of the group
       whose inputs stay tied low. The clock comes from a leaf net with a
       free sink; the integration notes give the procedure. The groups are
       not changed.
     - Integration notes, Metal-only changes. No trial with a spare flop
       was run.
   * - SP-5
     - The metal-only stage takes a patch of connections only, so a fix that
       changes the function has no reference for equivalence and fails
       against the frozen RTL.
     - high
     - Not in 1.3: the stage's trial changes no function. A functional fix
       also needs its RTL change as a patch in ``eco/`` that make applies to
       a copy, and a variant whose design and synthesized netlist come from
       it. Listed open in the README.
     - The trial's ``frozen``, ``slack`` and ``routing`` checks.
   * - SP-6
     - The outline stays a full rectangle, so a chip placer takes a monitor
       in the open corner for an overlap with the block.
     - medium
     - The LEF gives the block's footprint on the OVERLAP layer without the
       corner.
     - ``check_views.py`` fails on a LEF without that footprint.
   * - SP-7
     - The current-density check and ``make spares`` are checks of the
       project's own next to sign-off.
     - low
     - None: sign-off writes the grid's currents without judging them, and
       does not look at spare cells, so both are the project's to check.
     - ``make current_density``, ``make spares``.

Review of the start races
-------------------------

The RTL change of commit 03ad0f8 adds the accepted ``RUN`` and the
``AUTO_RUN`` start to the demodulator's hold, refuses the accumulator group
in the cycle that a ``pix_sof`` word is taken and the inverter group in the
cycle that ``AUTO_RUN`` starts an inversion. The changed plan
(``plan.rst``, ``interface.rst``, ``units/control.rst`` and
``units/accum_demod.rst`` as of commit c0ef52b) was read against the
requirements alone, with nothing run, and concrete cases were worked cycle
by cycle. The cases that held include ``RUN`` one cycle before, in and after
a demodulation start and around the end of an inversion with a demodulation
waiting, inverter-group writes and ``RUN`` in the three cycles round an
``AUTO_RUN`` start, accumulator-group writes round a tile's first
``pix_sof`` take, with ``STREAM_EN`` clear and at an early ``pix_sof``, a
core reset meeting any of these, the absence of a cyclic wait between the
inverter and the demodulator, and the cycle figures (first row 60,
iteration 772 and 1,322, one word a cycle), which no new hold touches. Each
finding was then read against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - With ``AUTO_RUN`` set, ``tile_done`` sets ``TILE_READY`` and the
       automatic start clears it in the same cycle, and the plan gave no
       priority. If the set won, the next tile would wait for a ``RUN``
       that an ``AUTO_RUN`` host never sends.
     - high
     - None in the design: the start's clear comes first in
       ``mei_seq``. The status table in ``units/control.rst`` now says so.
     - Bench ``backpressure`` (two tiles under ``AUTO_RUN``); race bench,
       sweep 5, which fails on a copy with the set first
       (``tests/cases/races_tile_ready.patch``).
   * - RR-2
     - Between tiles streamed back to back, the next tile's first
       ``pix_sof`` word could be taken in the cycle of ``tile_done``, so
       that ``ACC_BUSY`` stayed low into the new tile and its window could
       be written mid-tile.
     - medium
     - None in the design: the accumulator holds its input through the
       cycle of ``wave_taken``, so that word is taken one cycle after
       ``tile_done`` at the earliest, and ``sof_take`` refuses that cycle.
       The unit document and the interface now state it.
     - Race bench, sweep 4 (``WINDOW`` from ``tile_done`` -10 to the next
       tile's first take +10, every write refused), which fails on a copy
       that takes words in the ``wave_taken`` cycle
       (``tests/cases/races_hold_release.patch``), and at one offset on the
       RTL without the start-race mend.
   * - RR-3
     - The same take in the ``wave_taken`` cycle would meet the
       demodulator's use of the accumulator banks, and the pixel's sum would
       be formed from stale read data.
     - medium
     - None in the design: the demodulator's last clear write comes at
       *q* + 2,049 and the first take after a wavelength at *q* + 2,058.
       ``units/accum_demod.rst`` now gives both.
     - The bench's runs with words waiting at every wavelength hold,
       bit-exact against the model; race bench, sweep 4.
   * - RR-4
     - A ``CTRL`` write that changes ``AUTO_RUN`` at or after the end of a
       tile's demodulation had no stated outcome.
     - low
     - Interface row: the value held before the access decides for that
       tile, and a tile left with ``TILE_READY`` set waits for ``RUN``.
     - Race bench, sweep 5 (``AUTO_RUN`` set from ``tile_done`` -8 to +8).
   * - RR-5
     - The accumulator group's refusal was worded differently in the
       register table, the requests table and the control unit, and the
       register table's column left out the start cycles.
     - low
     - The register table's text now says that its column covers the start
       cycles given under Requests that meet, and ``units/control.rst``
       names the signals (``acc_busy`` or ``sof_take``, not during
       ``clearing``).
     - Unit ``control`` (refusals with ``sof_take``, ``auto_start`` and
       ``clearing`` driven at random).
   * - RR-6
     - ``plan.rst`` described ``inv_busy`` with the ``AUTO_RUN`` bit, which
       read literally would block every demodulation, and defined it twice.
     - low
     - Defined once, in ``units/accum_demod.rst``, with ``auto_start`` and
       ``TILE_READY``; the plan's sentence on the synthesizer and the
       demodulator rewritten.
     - Race bench, sweeps 1 and 5.
   * - RR-7
     - ``CLEAR_FRAMES`` in a ``pix_sof`` take and the cut frame's words in
       the sums were stated only in the unit document.
     - low
     - An interface row for ``CLEAR_FRAMES``, which the unit document no
       longer repeats; the Pixel stream section points to the cut-frame rule
       in ``units/accum_demod.rst``, where it is stated once.
     - Not tested: no bench cuts a frame by an early ``pix_sof`` or meets a
       ``pix_sof`` take with ``CLEAR_FRAMES``. Listed open.
   * - RR-8
     - A singular solve in the cycle of ``CLEAR_FLAGS`` had no stated
       outcome.
     - low
     - None in the design: the set comes first in ``mei_seq``, so no
       singular solve goes unreported. The status table in
       ``units/control.rst`` says so.
     - Not tested: no bench forces a singular solve into the cycle of a
       ``CLEAR_FLAGS``. Listed open.
   * - RR-9
     - ``pix_ready`` is registered, so "low while ``STREAM_EN`` is clear"
       is one cycle short, and after a core reset ``pix_ready`` rises only
       once ``STREAM_EN`` is set.
     - low
     - Texts corrected: ``pix_ready`` falls within two cycles of the access,
       and rises after the bank clear once ``STREAM_EN`` is set.
     - Bench: ``pix_ready`` rises within 300 cycles of the write that sets
       ``STREAM_EN`` after a reset. That it stays low before that write, and
       the two-cycle fall, were read from the RTL and are not tested.
