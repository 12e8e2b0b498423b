Number formats
--------------

Results are bit-exact against the model (``model/``), so every rounding is
defined here or in the unit sections.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(x, n)`` divides the integer *x* by 2^n and rounds to the nearest
integer, ties to even. ``sat(x, w)`` clamps *x* to the signed *w*-bit range.
Every fixed-point product in the synthesizer and the builder is rounded with
``rne`` and then saturated to its destination width. The FP32 arithmetic of the
solver rounds to nearest even and flushes subnormal inputs and results to zero
of the same sign.

Parameters
~~~~~~~~~~

A parameter vector holds eight 24-bit signed integers in the order B,
inclination, azimuth, line-of-sight velocity, Doppler width, line strength,
S0 and S1. The unit of each LSB is given in the synthesizer section. Parameter
*k* has a finite-difference step of 2^FD_SHIFT[k] LSBs (``mei_pkg``). Jacobian
column *k* is the change of the model over one such step, so it is the
derivative with respect to ``p[k] / 2^FD_SHIFT[k]``.

Rows
~~~~

A row carries the residual *r* (observed minus model) and the eight Jacobian
entries *J[k]*, all 24-bit signed, and the Stokes index *s* that selects the
weight *w[s]* (16-bit unsigned, Q0.16).

Sums
~~~~

The builder first forms the weighted row ``u[k] = sat(rne(w[s] * J[k], 16), 24)``
and ``u[8] = sat(rne(w[s] * r, 16), 24)``. Over the 24 rows of a pass it
accumulates, each sum saturating at the signed 48-bit range after every
addition:

* matrix entries ``A[i][j] += rne(u[i] * J[j], 5)`` for 0 <= i <= j <= 7,
* gradient entries ``g[i] += rne(u[i] * r, 5)``,
* chi-square ``chi += rne(u[8] * r, 5)``.

The weighted value is at most (2^16 - 1) * 2^7 = 2^23 - 2^7 in magnitude,
because the weight is below 1, so a rounded product is
at most (2^23 - 2^7) * 2^23 / 2^5 = 2^41 - 2^25. The 24 products of a pass
therefore stay at or below 24 * (2^41 - 2^25), three quarters of 2^46, for
any row values, and saturation never acts within a pass. Sum number *n* is, in order, A[0][0] to A[0][7],
A[1][1] to A[1][7] and so on to A[7][7] (36 sums), then g[0] to g[7].

Solver input and output
~~~~~~~~~~~~~~~~~~~~~~~

The solver converts each sum, taken as a signed integer, to FP32 with
round-to-nearest-even. It solves ``(A + D) d = g`` where *D* is the damping on
the diagonal, so *d[k]* is the correction in steps of 2^FD_SHIFT[k] LSBs. The
next trial is ``p[k] = clamp(p_acc[k] + sat(rne_int(d[k] * 2^FD_SHIFT[k]), 24),
P_MIN[k], P_MAX[k])``, where ``rne_int`` rounds an FP32 value to the nearest
integer, ties to even, and the sum is formed without overflow before the clamp.

Results
~~~~~~~

``res_params`` holds parameter *k* in bits 16k+15 to 16k as
``sat(rne(p_acc[k], 8), 16)``. ``res_info`` is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - chi-square, 6-bit exponent and 10-bit mantissa (below)
   * - 15
     - the pixel ended at the iteration limit without convergence
   * - 14
     - a singular solve occurred for this pixel
   * - 13
     - the pixel converged
   * - 12:8
     - iterations used, 1 to 20
   * - 7:0
     - pixel index

The chi-square field is 0 for chi-square 0. Otherwise, with *e* the index of
the highest set bit of the 48-bit chi-square, the exponent field is e + 1 and
the mantissa field holds the ten bits below the highest set bit (bits e-1 to
e-10, with zeros shifted in below bit 0), truncated.
