Normal-matrix builder
---------------------

The builder (``mei_nmb``) takes the 24 rows of a pass from the synthesizer,
weights them and accumulates the 44 sums and chi-square of the numerics
section. It has three parts: a row buffer of five rows, one front multiplier
that forms the weighted row, and ``LANES`` MAC lanes that hold the sums in
circular register chains. The model is ``model/nmb.py``, which gives the sums
bit for bit and the cycle of ``first_row``, of ``pass_done`` and of every row
transfer.

Row buffer
~~~~~~~~~~

The buffer holds five rows of 219 bits (eight Jacobian entries, the residual,
the Stokes index and ``row_last``). Rows move toward position 0 as the lanes
finish them, so the lanes always read position 0 and the front multiplier
reads position 0 or 1. A row stays in the buffer until the lanes have issued
its last product.

``row_ready`` is a register. It is high in a cycle when the buffer holds fewer
than five rows at the start of that cycle, counting a row that the lanes
release in the cycle before. A row is therefore taken in the first cycle in
which it is valid and the buffer has room. ``first_row`` is high in the
cycle in which the lanes start the first row after ``pass_start``, three
cycles after that row is taken.

At three lanes five rows are enough for the synthesizer's row schedule, and
the builder never holds ``row_ready`` low when a row is offered. At one and
two lanes the lanes are slower than the synthesizer, so rows wait in its
output registers at any buffer size. At two lanes 8 of the 24 rows of a pass
wait, the first of them the fourth row of wavelength 3, offered in cycle 287
and taken in cycle 303. The lanes never idle within a pass, because a full
buffer always holds the next row.

Front multiplier
~~~~~~~~~~~~~~~~

One 24x17 multiplier forms eleven products for each row, one a cycle, in
this order: *w* x J[0], *w* x *r*, *w* x J[1] to *w* x J[7], then u[8] x r[11:0]
and u[8] x r[23:12]. The first nine give ``u[k] = rne(w[s] * value, 16)``. The
weight is unsigned and below one, so these values always fit 24 bits and the
clamp of the numerics section never acts in hardware.

The last two products are the halves of u[8] x *r*, which is
``high * 2^12 + low``. Its quotient by 32 is ``high * 2^7`` plus the quotient
of *low*, and the rounding bits all lie in *low*, so the low half is kept as its
quotient and a round bit, and the high half adds both into chi-square in one
addition. Chi-square saturates at 2^47 - 1 and is never negative.

u[0] to u[7] of a row go into one of two banks, which alternate from row to
row, so the front can work on the next row while the lanes read the current
one. The multiplier has an operand stage and a product stage (two 24x9 partial
products), and their sum is rounded and written in the cycle after, so u[0]
can be read three cycles after the front starts a row. The order above means
that every later u[k] is written before a lane first needs it, at every lane
count.

MAC lanes
~~~~~~~~~

Lane *l* owns sums *n* with ``n % LANES == l``, in increasing *n*, and issues
one product a cycle for the current row: u[i] x J[j] for A[i][j], and u[i] x *r*
for g[i]. A row takes ``ceil(44 / LANES)`` cycles on every lane. A lane with
fewer sums waits in its last cycle of each row.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Sums in lane 0, 1, 2
     - Cycles a row
     - Lane cycles a pass
   * - 1
     - 44
     - 44
     - 1,056
   * - 2
     - 22, 22
     - 22
     - 528
   * - 3
     - 15, 15, 14
     - 15
     - 360

A product passes an operand stage and a multiplier stage (two 24x12 partial
products) and is then accumulated. The product is ``hi * 2^12 + lo``, so the
accumulate stage adds ``hi * 2^7``, the quotient of *lo* by 32 and the round
bit of *lo* to the sum at the head of the chain in one three-row addition,
saturates at the signed 48-bit range and writes the result to the tail as the
chain moves on by one. The chain is in
sum order again after every row. Because a product rounded by 5 bits is at
most 2^41 in magnitude, the 24 rows of one pass never saturate a sum. The
saturation acts only when rows are added without ``pass_start`` in between.

``pass_start`` does not clear the chains. It marks the next row as the first of
the pass, and the lanes add its products to zero instead of to the chain. Sums
therefore read as zero only from the first row on, and the solver reads them
only after ``pass_done``.

Sum read-out
~~~~~~~~~~~~

After ``pass_done``, ``sum_head[l]`` shows sum *l*. Every ``sum_shift`` pulse moves
every chain on by one, so after *k* pulses lane *l* shows sum ``k*LANES + l``,
and ``chi`` holds chi-square. The sums can be read once. A shift fills the
tail with the adder output, not with the head, which saves the tail
multiplexer, so the chain does not keep its sums after the read-out. This is
harmless because the next pass starts with ``pass_start``.

Cycle rules
~~~~~~~~~~~

The front starts a row when it is idle or issues its last product in that
cycle, when a buffered row has not yet been started by the front, and when
fewer than two rows that it has started are still in the buffer. A row that
the lanes release in that cycle counts as gone. The lanes start a row in
the cycle after they release the previous one, or later, once the front has
issued at least three of the row's products. ``pass_done`` is high three cycles
after the lanes issued the last product of the row with ``row_last``.

With rows ready in the buffer the lanes never wait between rows. From the cycle
of ``first_row`` to the cycle of ``pass_done`` a pass then takes the lane cycles of
the table above and three more. The front starts the first row in the cycle
in which it is taken, and the lanes start it in the third cycle after, once
the front has issued three of its products. ``pass_done`` follows the last
issue by three cycles. At two lanes that is 531 cycles. Rows that arrive later add their delay, and
``model.nmb.timing`` gives the exact cycles for any arrival pattern.

Clocking
~~~~~~~~

The buffer, the front and lane pipelines and chi-square run on the unit's gated
clock, enabled while a row is offered or held, while a product is in flight and
at ``pass_start``. Each lane's chain has a clock gate of its own, enabled for a
product at the accumulate stage or for ``sum_shift``, so the 2,112 chain
registers need no hold multiplexer. Each of the five buffer positions has a
gate under the unit's gate, enabled when a row is pushed into that position
or the rows move up on a pop.

Verification
~~~~~~~~~~~~

``tests/unit/nmb/run.sh`` builds the bench at one, two and three lanes. Every
build runs passes with random rows and weights, bursts that fill the buffer,
random gaps between rows, full-scale Jacobians with weights of 0xFFFF, and
three full-scale passes without ``pass_start`` between them, which saturate the
sums and chi-square. It compares all 44 sums, chi-square and the cycles of
``first_row`` and ``pass_done`` with the model.

The bench also follows the row buffer. Each position must see an edge of its
own gated clock only when a row arrives there or the rows move up, must keep
its row otherwise, and the positions must hold the taken rows in order. With
``scan_en`` high for four idle cycles every position must see an edge.
