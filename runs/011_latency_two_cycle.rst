First-row latency, attempt 2: a multiply-add of two cycles
==========================================================

After attempt 1 the first row came 76 cycles after a new vector. About 15
dependent multiply-adds lay on the path, three cycles each from operand to
operand: product, rounding shift, addend. On the routed block of run r03 the
stages had these spare times at the slow corner: st01 0.80 ns, st03 1.72 ns,
st04 0.72 ns, the product near zero.

Lane alone
----------

We first synthesized and placed lane 0 alone at the slow corner with the
block's settings (capacitance times 1.12, 0.25 ns uncertainty, 5% late
derate, only register-to-register paths). The product keeps its own cycle,
and the rounding shift with guard and sticky bits, the addend, a 27-bit sum,
the 24-bit saturation, the write and the bypass share the second cycle. The
separate 26-bit saturation goes: with C within 24 bits, a rounded product
outside 26 bits saturates the result on its own side, so the result is the
same. The lane was checked against the model's ``op_mac`` on a step stream
that covers shifts 0 to 63, both signs, saturation and ties (137,937 register
writes, no error; today's lane passes the same bench at its own timing).

.. list-table:: Lane 0 alone, worst slack per stage (ns), 8.333 ns
   :header-rows: 1

   * - Stage
     - Three-cycle lane
     - Two-cycle lane
   * - st01 operands and bypass
     - +1.437
     - +1.559
   * - st02 product
     - +1.155
     - +1.240
   * - st03 (rounding; in the new lane rounding, addend and write)
     - +1.254
     - +1.364
   * - st04 addend and write
     - +1.672
     - none
   * - cells after placement
     - 8,711
     - 8,231

The new second cycle arrived at 6.51 ns, limited by the shift amount, the
sticky reduction, the round-up carry and the 27-bit sum. The review of the
change found that a 27-bit sum without an out-of-range flag wraps
(``doc/design_review.rst``, LB-1): A = B = 8192 with shift 0 gives
-8,388,608 instead of +8,388,607. The flag was kept, and the lane bench
(``tests/unit/synth/tb_lane.sv``) now runs those cases; without the flag it
reports 10,310 errors. Each lane registers its own addend copy in stage 2
(LB-2), so no shared wire ends at the adder.

In the block
------------

The integrated lane (commit 0f63fa1, on top of attempt 1) took 15 temporaries
a lane: the scheduler found no schedule with 11, and 15 gave the shortest
first row. Model, step table, unit bench (19 of 19), lane bench and the
top-level bench (10 of 10, first row 63, iteration 1,325) agreed.

.. list-table:: Placement at the slow corner, maximum RC (ns)
   :header-rows: 1

   * - Row
     - Attempt 1 (a1)
     - Attempt 2 (a3)
   * - synthesizer st01 (operands and bypass)
     - +0.438
     - +0.333
   * - synthesizer st02 (product)
     - +0.246
     - +0.282
   * - synthesizer st03 (rounding, addend, write)
     - +1.381 (rounding only)
     - +0.300 (7,932 endpoints)
   * - synthesizer st04
     - +0.281
     - none
   * - worst of the block
     - +0.242, solver reciprocal
     - +0.254, solver reciprocal
   * - synthesized cells, synthesizer / block
     - 60,407 / 152,352
     - 64,964 / 157,280

Runs a1 and a3 placed the designs in dies 3.1% and 4.8% larger than the
frozen outline (3,091.68 x 2,218.86 and 3,118.56 x 2,237.76 um), because the
floorplan still sized the core from the netlist. The flow now
holds the frozen outline; the released layout in it is judged in
``013_signoff.rst``.

The merged stage meets at placement with 0.30 ns to spare, and the block's
worst path stays in the solver. The first row came at 63 cycles, the
wavelength program at 70 steps, the iteration at 1,325, 775 and 657 cycles
at one, two and three lanes.

It did not reach the target: 63 against 60. The review (LB-3) showed that
the steps between the normalizing shift k and the determinant were now bound
by issue, one step a cycle, not by the multiply-add: 14 steps had to issue
there, five of them rescaling first-order terms by 2^-k.
