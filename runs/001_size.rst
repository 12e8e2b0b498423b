Size of the first synthesis
===========================

The first synthesis of the complete RTL (run p01) gave 177,493 cells against
the specification's estimate of 32,000, and the sign-off bound of 96,000
(1.5 times the locked ceiling of 64,000). Each unit was synthesized alone at
8.333 ns to find where the cells go:

.. list-table::
   :header-rows: 1

   * - Unit
     - First
     - After the cuts
     - Largest items
   * - ``mei_synth``
     - 61,056
     - 52,586
     - six 24x24 multipliers with rounding, six register files
   * - ``mei_solver``
     - 46,862
     - 41,246
     - two FP32 multiply-adds (5,115 each), storage read ports
   * - ``mei_nmb`` (LANES = 2)
     - 21,587
     - 18,113
     - eight-row buffer (about 7,000), 2,112 sum flops
   * - ``mei_demod``
     - 7,890
     - 7,384
     - two 32x16 multiply-accumulates
   * - ``mei_cfg``
     - 15,073
     - unchanged
     - three copies of 1,185 bits
   * - ``mei_accum``
     - 3,797
     - unchanged
     -

The cuts kept the computation and the cycle counts. In the synthesizer, lanes
1 to 5 read lane 0's copy of every register that their step does not change,
and operands come from one shared bus per port. In the solver, operand b no
longer reads the working system and the multiply-add drops its addend
pass-through. The builder's row buffer went from eight rows to five, which the
synthesizer's schedule never fills. The demodulator lost its product register.

The remaining count is set by the architecture. Forward differences keep six
multipliers busy for 81 of every 88 cycles, and the solver needs two
multiply-add units to finish 192 operations in 155 cycles and holds two FP32
systems in flops. ``LANES`` = 1 saves another 3,400 cells, and the
synthesis of the current RTL (``synth_cells.csv``) gives 144,706 cells, with
the iteration at 1,344 of 1,350 cycles. The size check stays open.
