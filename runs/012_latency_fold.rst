First-row latency, attempt 3: the normalizing shift folded into the products
============================================================================

After attempt 2 the first row came 63 cycles after a new vector. Between the
capture of the normalizing shift k and the determinant, 14 steps issued back
to back, three of them (``ein``, ``rln``, ``rvn``) only rescaling a
first-order term by 2^(4-k) before its square or cross product. Since that
rescale is an exact left shift for k of 4 or less, each product can take the
unnormalized term and move the shift into its own rounding: squares with
15 + 2k, cross terms with 19 + k, the Stokes numerators with 17 + k. The
lanes gain a data-shift code 2k; no register is added.

The model (commit 2ced376) was checked against the program before it: every
register is bit-identical on 4,000 random vectors within the example ranges,
where k never exceeds 4. With k = 5, reachable only with a damping below
about 0.025 and a line strength near 32 at line centre (``design_review.rst``,
LC-1), the new form rounds once instead of twice and differs by one LSB; a
unit-bench pass reaches it. Unit bench 20 of 20, lane bench and top-level
bench 10 of 10 passed, the latter with first row 60 and iteration 1,322.

.. list-table:: Model figures
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3
   * - First row at the lanes (cycles)
     - 63
     - 60
   * - Program A / wavelength program (steps)
     - 86 / 70
     - 83 / 67
   * - Iteration at LANES = 1, 2, 3
     - 1,325, 775, 657
     - 1,322, 772, 639
   * - Synthesized cells, synthesizer / block
     - 64,964 / 157,280
     - 64,590 / 157,018

.. list-table:: Placement at the slow corner, maximum RC (ns)
   :header-rows: 1

   * - Row
     - Attempt 2 (a3)
     - Attempt 3 (a4)
   * - synthesizer st01
     - +0.333
     - +0.501
   * - synthesizer st02 (product, shift amount with 2k)
     - +0.282
     - +0.257
   * - synthesizer st03
     - +0.300
     - +0.233
   * - worst of the block
     - +0.254, solver reciprocal
     - +0.213, solver reciprocal

Runs a3 and a4 placed the designs in dies 4.8% and 4.7% larger than the
frozen outline (3,118.56 x 2,237.76 and 3,120.48 x 2,233.98 um), because the
floorplan still sized the core from the netlist. The flow now
holds the frozen outline; the released layout in it is judged in
``013_signoff.rst``.

The extra decode of 2k in the shift amount costs st02 and st03 a few tens of
picoseconds and meets with 0.23 ns to spare. The first row reaches the lanes
60 cycles after a new vector, which meets the specification with no cycle to
spare: the path is bound by issue, and any step added to it misses.
``signoff/pending`` no longer lists the goal.
