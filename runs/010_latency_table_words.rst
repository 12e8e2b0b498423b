First-row latency, attempt 1: one set of table reads a wavelength
=================================================================

The first full pass reached the first Jacobian row 82 cycles after a new
vector, against the specification's 60. The model's schedule put 17 of those
cycles into twelve table reads in series on the table's one port, three for
each of the four lanes with table terms of their own. In this attempt the
lanes that step velocity and Doppler width interpolate lane 0's words with
their own signed fraction (saturated at eight entries), and the B-stepped
lane keeps its own two sigma reads, which the review of the change asked for
(``doc/design_review.rst``, LA-1). Five reads a wavelength remain. Each table
lane has its own interpolator, and all lanes are written together.

The change was modelled first (``model/synth.py``, commit 1c6201c), the step
table written from the model (``model/synth_steps.py``), and the unit bench
compared every row and its cycle bit-exactly (19 of 19 passes, both
simulators) before the top-level bench ran.

.. list-table:: Model figures
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - First row at the lanes (cycles)
     - 82
     - 76
   * - Wavelength program (steps)
     - 81
     - 74
   * - Iteration at LANES = 1, 2, 3
     - 1,344, 794, 724
     - 1,338, 788, 684
   * - Synthesized cells, synthesizer / block
     - 52,463 / 145,021
     - 60,407 / 152,352

The median Jacobian error against the double-precision reference rose for
the velocity column (0.55% to 1.22% at line strength 1) and the
Doppler-width column (1.54% to 1.98%), since those columns now follow the
slope of lane 0's table segment; the Stokes values are unchanged
(``doc/units/synth.rst``, Accuracy).

Judged at placement
-------------------

Both designs ran through the same flow to placement (``make place``, flow of
the working tree at the time of run a1, with hard blockages in the stack
channels), and ``flow/stage_slack.tcl`` read each placed DEF with wire
estimates at maximum RC (``STAGE_SLACK_SPEF=estimate``) at the slow corner.
Worst setup slack of the rows that moved, in ns:

.. list-table::
   :header-rows: 1

   * - Row
     - Before (c6, 2db6853)
     - After (a1, 1c6201c)
   * - synthesizer st02 (product)
     - +0.262
     - +0.246
   * - synthesizer st04 (addend, saturation)
     - +0.729
     - +0.281
   * - synthesizer fe04 (step times fraction)
     - +0.726 (187 endpoints)
     - +0.305 (441)
   * - synthesizer fe05 (interpolation)
     - +1.939 (295 endpoints)
     - +0.605 (1,053)
   * - builder weighted products
     - +0.943
     - +0.251
   * - worst of the block
     - +0.249, solver reciprocal
     - +0.242, solver reciprocal

Run a1 placed the design in a die of 3,091.68 x 2,218.86 um, 3.1% larger
than the frozen outline that c6 used, because the floorplan still sized the
core from the netlist. The flow now
holds the frozen outline; the released layout in it is judged in
``013_signoff.rst``.

The worst path stays in the solver's reciprocal divider
(``u_solver.u_recip.partial``), and the new interpolators meet with 0.3 ns to
spare. The placement met timing, so the change was kept. Global routing of
run a1 ended with 543 tracks of overflow, like the design before it
(``009_global_route.rst``).

It did not reach the target: 76 cycles against 60. The remaining path was
the Doppler-width reciprocal and the determinant reciprocal, the absorption
and determinant terms, each dependent multiply-add taking three cycles from
operand to operand.
