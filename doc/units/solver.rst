Solver
------

The solver (``mei_solver``) keeps the accepted system of the current pixel in
FP32, decides on each trial, and solves the damped normal equations with an
LDLT factorization. It has two pipelined multiply-add units, one reciprocal
unit, ``LANES`` converters from the 48-bit sums to FP32, and one converter
from the corrections to parameter steps. All storage is in flops. The datapath
and the working system are behind one clock gate, which is enabled from
``init``, ``update`` or ``solve`` until the matching operation ends. The
accepted system has a clock gate of its own, enabled only in the cycles in
which an accepted update shifts it, so its flops need no hold multiplexers.

The model is ``model/solver.py`` with the arithmetic in ``model/fp32.py``. It
gives every result bit for bit, the durations ``UPDATE_CYCLES(LANES)`` and
``SOLVE_CYCLES``, and the issue list of a solve cycle by cycle
(``schedule_listing()``).

FP32 arithmetic
~~~~~~~~~~~~~~~

Every operation reads an input with exponent field 0 as zero of its sign. The
solver has no infinities or NaNs: exponent field 255 is read as an ordinary
exponent, which only ``DAMP_START`` can supply. Each result is rounded to 24
significant bits, ties to even, as if the exponent range were unbounded. A
rounded result above the largest finite value becomes 0x7F7FFFFF with its
sign, and a rounded result below the smallest normal value becomes zero with
its sign.

* ``fma(a, b, c)`` is a * b + c with one rounding. A product that is zero gives
  c unchanged (exponent field 255 included), or zero with the sign AND of both
  terms when c is zero too. An exact zero sum of nonzero terms is +0. The
  solve uses it as ``mul(a, b) = fma(a, b, +0)`` and with a negated product,
  written ``fma(-a, b, c)``.
* ``recip(x)`` is 1 / x rounded correctly. The unit divides by restoring
  division, four quotient bits a cycle, and rounds with the remainder as the
  sticky bit. A zero input gives 0x7F7FFFFF with its sign, and a negative input
  a negative result. Both only occur in a solve that is already singular.
* ``from_int(s)`` converts a signed 48-bit sum, rounded to nearest even.
* ``max1(x)`` is x when x has its sign bit clear and is above 1.0
  (``x[30:0] > 0x3F800000``), and 1.0 otherwise. Zero, subnormal and negative
  inputs therefore give 1.0.
* ``rne_int(x * 2^s)`` adds *s* to the exponent and rounds to an integer, ties
  to even. A value of 2^23 or more in magnitude saturates, so a huge exponent
  needs no wider datapath.

Update
~~~~~~

The update decides on the trial with ``chi`` and ``chi_acc`` in the cycle of
the ``update`` pulse (cycle 0). The trial is accepted when there is no
accepted vector or ``chi <= chi_acc`` (unsigned). On acceptance ``p_acc`` and
``chi_acc`` take ``p_cur`` and ``chi`` at the end of cycle 0, and the
converted sums replace the accepted system.

Sums leave the builder over ``CHAIN = ceil(44 / LANES)`` cycles. Cycle *c*
(1 to ``CHAIN``) reads ``sum_head`` for shift count *c* - 1, and ``sum_shift``
is high in cycles 1 to ``CHAIN`` - 1. Each lane has a two-stage converter, so
the values of cycle *c* enter the accepted system at the end of cycle *c* + 1.
The accepted system is one shift chain per lane, and sum *n* ends in chain
``n % LANES`` at position ``n / LANES``.

In cycle 1 unit 0 multiplies the damping by 0x3DCCCCCD after an acceptance or
by 10.0 (0x41200000) after a rejection. The first acceptance of a pixel leaves
it unchanged. ``chi_old`` is a copy of the accepted chi-square latched in cycle
0, before an acceptance replaces it. For convergence the product
``STOP_THRESH * chi_old`` is formed
two bits a cycle in cycles 1 to 8 and compared with ``(chi_old - chi) *
2^16``. ``upd_done`` is high in cycle ``CHAIN`` + 1 with ``upd_accepted`` and
``upd_converged``, which hold until the next update.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``CHAIN``
     - ``UPDATE_CYCLES`` (``update`` to ``upd_done``)
   * - 1
     - 44
     - 45
   * - 2
     - 22
     - 23
   * - 3
     - 15
     - 16

Drain and conversion take 23 cycles at two lanes, because each lane
delivers one sum a cycle. The cycle budget of the plan counts them so.

Solve arithmetic
~~~~~~~~~~~~~~~~

The working system *w* is the 36 matrix entries and 8 gradient entries in sum
order, written w[i][j] for i <= j <= 7 and w[i][8] for g[i], and loaded from
the accepted system in the cycle of the ``solve`` pulse. The solve is, in
exact order of the operations on each entry:

#. Damping: w[i][i] = fma(lambda, max1(w[i][i]), w[i][i]) for i = 0 to 7. A
   diagonal entry of 1.0 or less gets lambda added, so a column that vanishes
   (no Q, U and V signal, or a parameter whose derivative is zero at the trial
   vector) still has a positive pivot when lambda is positive.
#. For pivot k = 0 to 7:

   * r = recip(w[k][k]). The solve is singular if w[k][k] has its sign bit set
     or a zero exponent field.
   * For k < 7: s = mul(w[k][k+1], w[k][k+1]) and
     w[k+1][k+1] = fma(-s, r, w[k+1][k+1]).
   * u[j] = w[k][j] and w[k][j] = mul(u[j], r) for j = k+1 to 8. Row k then
     holds L[j][k] and, in column 8, the forward-substituted gradient divided
     by the pivot.
   * w[i][j] = fma(-w[k][i], u[j], w[i][j]) for i = k+1 to 7 and j = i to 8,
     except (k+1, k+1), which the second step has done.

#. Back substitution: for m = 7 down to 1 and k = m-1 down to 0,
   w[k][8] = fma(-w[k][m], w[m][8], w[k][8]). The correction is d[k] = w[k][8].

A regular solve sets ``p_cur[k] = clamp(p_acc[k] + sat(rne_int(d[k] *
2^FD_SHIFT[k]), 24), P_MIN[k], P_MAX[k])``, with the sum in 26 bits and the
clamp taken as ``max(x, P_MIN)`` followed by ``min(x, P_MAX)``. The same
clamp turns ``P_INIT`` into the first trial at ``init``. A singular solve sets
``p_cur`` to ``p_acc`` and multiplies the damping by 10.0. The solve runs to
the end either way, so its duration does not depend on the data.

On 200 random systems built from Gaussian Jacobians and scaled to sums of 2^10
to 2^40, the largest correction error against a float64 solve of the same
damped system is below 5e-7 of the largest correction
(``tests/unit/solver/test_fp32.py`` prints the figure).

Solve schedule
~~~~~~~~~~~~~~

A multiply-add result can be used four cycles after its issue, through a
bypass from the rounding stage, and a reciprocal eight cycles after its start.
Issue is by a scoreboard with one pending bit per entry of *w*, so the
schedule follows from the rules below and is the same for every solve.

* Slot 0 takes the pivot stream in order: for each k the square, the pivot
  update and the scaling of row k. A pivot operation waits for the reciprocal
  of its own pivot.
* Slot 1 takes the elimination stream in order: the eight dampings, the
  damping times 10 for a singular end, the row updates of every pivot, and the
  back substitution. When the pivot stream does not issue, slot 0 takes the
  next elimination operation too, unless it reads the entry that slot 1 writes.
* The unscaled row u is kept in one of two row buffers, selected by the parity
  of k, as each scaling issues. A row update waits until the scaling of its
  column has issued.
* A pivot-stream operation waits until the elimination stream has issued the
  last update of its source entries. Back substitution waits until the pivot
  stream has finished.
* The reciprocal of pivot k starts once the pivot update of k-1 (the damping
  of entry 0 for k = 0) has issued and its result is ready. A conversion
  starts once the last update of its correction has issued and is ready.

Operand b never reads the working system. It is the reciprocal, an entry of
the row buffer, a constant, max1 of operand c (damping), operand a itself
(square), or d[m] (back substitution). The conversion register holds d[m]
from the conversion of d[m] until the next conversion, and in the cycle of
the conversion d[m] is bypassed to it. This is correct only because every
back substitution of column m issues no earlier than the conversion of d[m]
and before the conversion of d[m-1]. The schedule above has this property,
and ``run_scheduled()`` in the model asserts it.

With the solve pulse in cycle 0, the events are:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle after the pulse
   * - first dampings issue
     - 1
   * - reciprocal of pivot 0 to 7 starts
     - 5, 17, 32, 53, 70, 83, 96, 109
   * - scaling of the last gradient entry
     - 117
   * - back substitution
     - 121 to 148
   * - conversion of d[7] to d[0] starts
     - 121, 125, 129, 134, 138, 143, 147, 152
   * - ``solve_done`` (``SOLVE_CYCLES``)
     - 155

The 192 multiply-add operations take 155 cycles against a budget of 200,
because the chain of reciprocal, pivot update and back substitution sets the
length. The conversion takes three cycles: the operand, the rounded and
saturated step, and the clamped sum into ``p_cur``. ``solve_done`` and
``solve_singular`` are high in the cycle after the last parameter is written.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Storage
     - Bits
   * - accepted system, one chain per lane (own clock gate)
     - 44 x 32
   * - working system *w*
     - 44 x 32
   * - unscaled pivot rows, two of eight entries
     - 16 x 32
   * - damping and damping times 10
     - 2 x 32
   * - ``p_cur``, ``p_acc``, ``chi_acc``
     - 2 x 8 x 24 + 48

Verification
~~~~~~~~~~~~

The unit bench (``tests/unit/solver``) holds the arithmetic to the model with
directed and random operands. Exact ties of the rounding are rare with
full-width sums, so the bench run ``lm_cases`` ends with one fit whose
damping has a one-bit mantissa (``DAMP_START`` = 0x3A800000, 2^-10). After
one acceptance and two rejections the damping is 5 * 2^-9, and a damped
diagonal entry is its sum times 517/512. On the unpolarized pixel, entry 0 of
the fourth solve (37,649) then ends on an exact tie in the second multiply-add
unit. Its rounding moves the accepted step by one to three LSB in four
parameters, and the fit ends with different results if ties are not rounded
to even.

The convergence product takes ``STOP_THRESH`` two bits a cycle. The example
threshold 0x1000 has only bit 12 set, so the same run also fits three pixels
at 0x002A, whose set bits are all odd, and at least one of them converges
before the iteration limit.
