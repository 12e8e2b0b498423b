Profile synthesizer design
--------------------------

The synthesizer evaluates the Milne-Eddington profile of one pixel at a trial
vector and at six stepped copies of it, and turns the differences into the 24
Jacobian rows of a pass. We run the seven evaluations as six SIMD lanes, one
per variant, with the azimuth and S1 columns formed analytically in lane 0. All
lanes execute the same step program: a prologue with the iteration terms, then
one body per wavelength. A shared front end reads the Voigt and Faraday-Voigt
table five times a wavelength and interpolates it for the lanes whose reduced
wavelengths differ, and a row emitter forms the rows from the lanes' Stokes
registers.

.. list-table:: Lanes
   :header-rows: 1

   * - Lane
     - Variant
     - Table reads
   * - 0
     - base vector, plus the S1 and azimuth columns
     - own pi, sigma blue and sigma red words
   * - 1
     - B stepped
     - own sigma words, lane 0's pi value
   * - 2
     - inclination stepped
     - lane 0's values
   * - 3
     - line-of-sight velocity stepped
     - lane 0's words, own fractions
   * - 4
     - Doppler width stepped
     - lane 0's words, own fractions
   * - 5
     - line strength stepped
     - lane 0's values

The step program, its schedule and the register allocation are defined in
``model/synth.py``. The RTL step table (``rtl/mei_synth_prog.sv``) is written
from them by ``python3 -m model.synth_steps > rtl/mei_synth_prog.sv``, one step
per line, and the generated file is committed. The unit bench compares every
row and its cycle with the model, so a table that was not written again after
a change of the program fails the bench.

Parameters and line registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Angles are binary angles, so that the stepped and doubled azimuth wrap
naturally. A stepped parameter is ``p + 2**FD_SHIFT[k]`` in 24-bit two's
complement, so the non-angle parameters must stay below their maximum by one
step.

.. list-table:: Parameter vector
   :header-rows: 1

   * - k
     - Parameter
     - LSB
     - Range
     - Step (FD_SHIFT)
   * - 0
     - B
     - 2^-8 G
     - 0 to 32,768 G
     - 16 G (12)
   * - 1
     - inclination
     - 2^-24 turn
     - any
     - 0.35 deg (14)
   * - 2
     - azimuth
     - 2^-24 turn
     - any
     - 0.35 deg (14)
   * - 3
     - line-of-sight velocity, positive to the red
     - 2^-16 km/s
     - +-128 km/s
     - 62.5 m/s (12)
   * - 4
     - Doppler width
     - 2^-12 mA
     - above 0
     - 0.5 mA (11)
   * - 5
     - line strength eta0
     - 2^-16
     - 0 to 32
     - 1/16 (12)
   * - 6
     - S0
     - 2^-20 of the continuum
     - +-8
     - 2^-8 (12)
   * - 7
     - S1
     - 2^-20 of the continuum
     - +-8
     - 2^-8 (12)

The steps keep about ten significant bits in the differences over the example
ranges below. The RTL takes ``FD_SHIFT`` from ``mei_pkg``, and the model keeps
the same values in ``model.synth.FD_SHIFT``, which the solver model imports.

.. list-table:: Line registers
   :header-rows: 1

   * - Register
     - Format
     - Meaning
   * - ``WAVE_X`` (6)
     - signed, 2^-12 mA
     - offset of the wavelength from line centre
   * - ``LINE_KB``
     - signed and positive, 2^-24 mA per gauss
     - shift of each sigma component per gauss
   * - ``LINE_KV``
     - signed, 2^-16 mA per km/s
     - Doppler shift per km/s

Table
~~~~~

The table holds H(a, v) and F(a, v) for the fixed damping *a* at
v = -16 + i/16 Doppler widths, i = 0 to 511, with

* H(a, v) = (a/pi) Int exp(-y^2) / ((v-y)^2 + a^2) dy, so H(0, 0) = 1,
* F(a, v) = (1/pi) Int (v-y) exp(-y^2) / ((v-y)^2 + a^2) dy,

which are the real and imaginary parts of the Faddeeva function w(v + ia).
``model.vftable.make_table(damping)`` evaluates w by Weideman's rational series
(64 terms) and writes each field rounded to Q1.14:

.. list-table:: Table word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - H(v_i)
   * - 31:16
     - H(v_i+1) - H(v_i) of the rounded fields, 0 at i = 511
   * - 47:32
     - F(v_i)
   * - 63:48
     - F(v_i+1) - F(v_i), 0 at i = 511

A reduced wavelength *v* in Q4.19 reads entry ``{~v[23], v[22:15]}`` with the
12-bit fraction ``f = v[14:3]`` and interpolates linearly, giving
``rne(H * 2**12 + dH * f, 5)`` in Q2.21 and the same for F. The format covers
exactly the table's range. A component sum that leaves it saturates at the
range end, so every component must stay within +-16 Doppler widths:
\|WAVE_X - v_los K_v\| + B K_B below 16 Doppler widths.

The velocity and Doppler-width lanes read no entries of their own. For each
component they take lane 0's entry *i* of that component and extend its
straight segment to their own wavelength *v* with the signed fraction

``f = sat((v >> 3) - ((i - 256) << 12), 16)``

which covers 8 entries either side, and the value
``sat(rne(H * 2**12 + dH * f, 5), 24)``. For lane 0 this is the fraction
``v[14:3]`` above. Their Jacobian columns are therefore the slope of lane 0's
segment, the derivative of the piecewise-linear table at the base vector. The
Doppler-width lane moves by (x / w_D)(0.5 mA / w_D) Doppler widths at offset *x*
and Doppler width w_D, so the fraction saturates where x exceeds
w_D (w_D + 0.5 mA). Within the example ranges (w_D from 25 mA) the move stays
below 5 entries, and the velocity lane moves less than one entry. Entry 511 has
zero differences, so a lane that extends from it stays flat there and loses
its column.

The B lane reads its own sigma entries. A field step of 16 G moves the sigma
components by less than one entry, so on lane 0's segments both would stay on
one straight line at low field, and the B column of I, Q and U would vanish
below about 17 G at 25 mA. Its pi wavelength is lane 0's, because vc does not
depend on B, so it takes lane 0's pi value.

Iteration terms
~~~~~~~~~~~~~~~

The prologue forms, per lane and for its own vector:

* the reciprocal of the Doppler width as a Q1.22 mantissa *y_d* with its
  leading-one position *e_d*,
* the Doppler shift ``dv = rne(v_los * LINE_KV, 20)`` and the Zeeman splitting
  ``db = rne(B * LINE_KB, 20)``, both in 2^-12 mA, and from them
  ``vz = rne(db * y_d, 3 + e_d)`` in Q4.19,
* ``xw = WAVE_X[w] - dv`` for the first wavelength (each body forms the next),
* cos(gamma), sin^2(gamma) = 1 - cos^2(gamma), cos(2 chi) and sin(2 chi) in
  Q1.22,
* K1 = (eta0/2) sin^2(gamma) and Kv = (eta0/2) cos(gamma) in Q5.18.

Sines come from a quarter-wave fold of the binary angle (a special op) and
u (C1 + C3 u^2 + C5 u^4 + C7 u^6), which is within 7e-7 of sin(pi u / 2). The
coefficients are 6588375, -2709071, 333172 and -18174 in Q1.22.

Reciprocals use a seed op, which takes the leading-one position *e* of a
positive operand and returns ``ROM[i] * 2**12`` (Q1.22), where *i* is the six
bits below the leading one and ROM[i] is 2^10 / (1 + (i + 0.5)/64) rounded. One
cubic Newton step follows: e1 = 1 - x y0 (rounded by *e*), e2 = e1 + e1^2,
y = y0 + y0 e2. A non-positive operand reads as 1.

Wavelength body
~~~~~~~~~~~~~~~

For wavelength *w* each lane computes the line-centre reduced wavelength
``vc = rne(xw * y_d, 3 + e_d)``. The front end reads lane 0's pi at vc, sigma
blue at sat(vc + vz) and sigma red at sat(vc - vz), then lane 1's sigma blue
and sigma red, interpolates them as above for lanes 0, 1, 3 and 4, and writes
into each of these lanes

* hs = H_b + H_r, hd = (2 H_p - hs) >> 1, hv = H_r - H_b,
* fd = (2 F_p - F_b - F_r) >> 1, fv = F_r - F_b,

with an arithmetic shift. The absorption terms follow from the product
structure of the normal Zeeman triplet:

* eta_I = 1 + hd K1 + hs eta0/2,
* eta_Q, eta_U = eta_L (cos 2 chi, sin 2 chi) with eta_L = hd K1, and
  eta_V = hv Kv,
* rho_Q, rho_U = rho_L (cos 2 chi, sin 2 chi) with rho_L = fd K1, and
  rho_V = fv Kv.

Because eta_U rho_Q = eta_Q rho_U, the determinant is
Delta = (eta_I^2 - eta_L^2 - eta_V^2) M + w^2 with M = eta_I^2 + rho_L^2 +
rho_V^2 and w = eta_V rho_L - eta_L rho_V. Both terms are positive, so no
cancellation between large terms occurs.

The determinant spans from about 1 in the wings to 10^6 at eta0 = 32, so it is
normalized before any square is formed. The unnormalized M (Q12.11), formed from
eta_I, rho_L and rho_V in Q6.17, gives k = floor(log2(M) / 2), so that
M' = M 4^-k lies in [1, 4) and every first-order term scaled by 2^-k
(eta_I' and so on) stays below 2 in magnitude. eta_L' and eta_V' are formed in
Q2.21 from the table terms with the data shift k. The other three terms are
not rescaled. Each product that uses one of them takes the unnormalized term
and applies the scaling in its own rounding shift:

* the squares of eta_I, rho_L and rho_V (a and M'): 15 + 2k,
* eta_L' or eta_V' times rho_L or rho_V (w and Pi): 19 + k,
* eta_I, rho_L or rho_V times a Q4.19 term (g_I, W, P and n_V): 17 + k.

For k up to 4 the rescaled term eta_I 2^(4-k) would be exact, so one rounding of
the exact product gives the same bits as rescaling first. The second-order
terms a = eta_I'^2, G, M', w, Pi = eta_L' rho_L' + eta_V' rho_V' and
Delta' = G M' + w^2 are Q4.19 and stay below 16. The reciprocal of Delta'
carries its own leading-one position *l*, and the Stokes stage applies the
shift k + l:

* I = S0 + rne(g_I y_s, k + l) with g_I = eta_I' M',
* Q = -rne(q y_s, k + l) with q = cos(2 chi) P + sin(2 chi) W,
* U = -rne(u y_s, k + l) with u = sin(2 chi) P - cos(2 chi) W,
* V = -rne(n_V y_s, k + l) with n_V = a eta_V' + rho_V' Pi,

where P = a eta_L' + rho_L' Pi, W = eta_I' w, and y_s is the reciprocal scaled
by S1 within the Newton step (y_s = S1 y0 + S1 y0 e2). Stokes values are Q3.20.

Rows
~~~~

The observed word of wavelength *w* is read at address 256 (w mod 2) + pixel
of bank w / 2 through ``st_rd_*``, and each 16-bit field is shifted left by 6,
so an observed value of 2^14 is the continuum. For Stokes *s* with lane values
X_0 to X_5:

.. list-table:: Row fields
   :header-rows: 1

   * - Field
     - Value
   * - ``row_res``
     - sat(obs_s * 2^6 - X_0)
   * - ``row_jac[0]``, ``[1]``, ``[3]``, ``[4]``, ``[5]``
     - sat(X_k - X_0) of the lane stepping that parameter
   * - ``row_jac[2]`` (azimuth)
     - -rne(dq y_s, k + l) for Q and -rne(du y_s, k + l) for U, 0 for I and V
   * - ``row_jac[6]`` (S0)
     - 2^FD_SHIFT[6] for I, 0 otherwise
   * - ``row_jac[7]`` (S1)
     - rne(n_s y, k + l + 22 - FD_SHIFT[7]) with the sign of the Stokes value

The azimuth column uses dq = CH q - SH u and du = CH u + SH q, where
CH = cos(2h) - 1 (-80851 at 2^-30) and SH = sin(2h) (6588232 at 2^-29) for
the step h. This is the change of cos(2 chi) P + sin(2 chi) W over one step.
S0 and S1 enter linearly, so their columns are the forward differences of the
model before rounding.

Lane arithmetic
~~~~~~~~~~~~~~~

Every multiply-add of the program is

``r = sat(C +- sat(rne(A * B, sh + d), 26), 24)``

with a step constant *sh* and a data shift *d* of 0, e_d, k, l, k + l or 2k,
capped at 47 in total. Besides it a lane has two special ops, the seed and the
quarter-wave fold, which pass through the same pipeline with C = 0. The
register map has 33 registers of 24 bits (39 in lane 0): 18 fixed ones, 15
temporaries and lane 0's six extra outputs. The allocator assigns the
temporaries from the schedule. Each operand port reads only the registers that
the program uses on it, and ``model.synth.program`` checks this.

A step takes two cycles from operand to operand. Stage 2 forms the 24x24
product. Stage 3 shifts it right with guard and sticky bits, adds C and the
rounding increment in 27 bits, saturates to 24 bits and writes the register.
The 26-bit saturation of the formula is not built. C lies within 24 bits, so a
rounded product outside 26 bits takes the sum past the 24-bit range on its own
side whatever C is, and the final saturation gives the same result. The RTL
must still keep such a product out of the 27-bit sum, or the sum wraps (for
example 8192 x 8192 with no shift gives 2^26). Bits 47 to 25 of the shifted
product are therefore compared beside the adder, and when they are not all
equal the result is forced to full scale with the sign of the product's sign
xor the subtract bit. The lane bench checks these cases against
``model.synth.op_mac``.

All lanes run the same steps in the same cycles, so a value that a lane's
stepped parameter does not change is equal to lane 0's in every cycle. A lane
keeps its own copy of a fixed register only where its parameter changes the
value and reads lane 0's register otherwise:

.. list-table:: Fixed registers held per lane
   :header-rows: 1

   * - Registers
     - Lanes with their own copy
   * - HD, HS, HV, FD, FV (table terms)
     - 0, 1, 3, 4
   * - XI, XQ, XU, XV
     - all
   * - vc
     - 0, 3, 4
   * - yd
     - 0, 4
   * - dv, xw
     - 0, 3
   * - vz
     - 0, 1, 4
   * - k1, kv
     - 0, 2, 5
   * - c2, s2
     - 0

The bypass in a lane that reads lane 0's register still delivers the lane's own
result, which is the same value. In the same way only lanes 0 and 2 fold an
angle (lane 2 steps the inclination), and the other lanes take lane 0's fold.

Constants, ``WAVE_X``, ``LINE_KB``, ``LINE_KV`` and the parameters reach the
lanes as three shared immediates, one per operand port, so the lane
multiplexers select only registers. A and B are registered with the step at
fetch. C is selected from the step's C field in the cycle after issue, and
every lane registers its own copy (``st02_addend``), so that no wire shared by
the six lanes ends at an adder. A lane that steps parameter *k* replaces the A
or B immediate by its own stepped value when the step reads parameter *k*. C
needs no such substitute, because the only parameter read on C is S0, which no
lane steps. The parameters are read from ``params``, which stays stable for
the whole pass.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

A step issues two cycles after it is fetched, so step 0 issues in cycle 2
after ``start``. An op reads A and B when it issues, reads C two cycles later
and writes at the end of that cycle. Stage 3 bypasses its result to the
operand registers, so a result is usable as A or B two cycles after issue and
as C by the op issued in the next cycle, and accumulation chains issue back to
back. A captured shift is usable two cycles after issue.

The front end reads the registers without the bypass. From its start *f* it
reads vc in cycles f to f + 4 and vz in cycles f + 1 to f + 4, so vc must be
issued three cycles and vz two cycles before *f*. The fifth read is presented
in cycle f + 4 and passes fe01 to fe05 in the next four cycles. The table sums
are formed from the fe05 registers in the cycle after that and written into
all table lanes together with the lane results, at the end of cycle f + 9.
The table terms are then usable as A or B from f + 10.

Program A (prologue and wavelength 0) has 83 steps and program B (one
wavelength) has 67 steps, repeated for wavelengths 1 to 5. The scheduler holds
the temporaries to the 15 registers of a lane. It needs at least 12 with this
timing, and the first row comes at cycle 61 with 12 temporaries, 60 with 14
and 57 with 15. The list scheduler does worse with 13 (62) and 16 (59), and 17
or more give 57 again, so we keep 15. Program B is 67 steps long with any of
these counts. Row *s* of a wavelength is marked ready by a step once its
registers are written, and ``row_valid`` rises two cycles later. With ``row_ready`` held high the rows are
valid in these cycles after ``start``:

.. list-table:: Row cycles
   :header-rows: 1

   * - Wavelength
     - I
     - Q
     - U
     - V
   * - 0
     - 57
     - 76
     - 81
     - 86
   * - *w* = 1 to 5
     - 64 + 67 *w*
     - 76 + 67 *w*
     - 81 + 67 *w*
     - 86 + 67 *w*

The first-row latency is therefore 57 cycles (``model.synth.FIRST_ROW_LATENCY``),
and the first row reaches the MAC lanes 60 cycles after ``start``. The
synthesizer offers a row every 16.75 cycles on average. At ``LANES`` = 1 and 2
the builder takes one every 44 or 22 cycles, so rows wait at the emitter, the
hold step stalls the sequencer, and the lanes never wait within a pass. At
``LANES`` = 3 (15 cycles a row) the lanes wait for the synthesizer.

.. list-table:: Iteration cycles from the model
   :header-rows: 1

   * - ``LANES``
     - First row at the lanes
     - Iteration
     - Limit 1,100/``LANES`` + 250
   * - 1
     - 60
     - 1,322
     - 1,350
   * - 2
     - 60
     - 772
     - 800
   * - 3
     - 60
     - 639
     - 616

The first row is set by the chain below, taken from the scheduled program A.
An issue wait is a cycle in which an op of the chain had its operands but its
issue slot went to another op.

.. list-table:: Path to the first row (cycles after ``start``)
   :header-rows: 1

   * - Segment
     - Cycles
     - Issue waits
   * - cos(gamma): fold, square and polynomial
     - 2 to 21
     - 7
   * - sin^2(gamma), K1, rho_L and M, with the shift k captured from M
     - 21 to 32
     - 1
   * - a, M' and Delta' (eta_L', eta_V', G and w issue in the waits)
     - 32 to 44
     - 6
   * - seed, Newton step, y_s
     - 44 to 53
     - 3
   * - Stokes I, row registers, emitter
     - 53 to 57
     - 0

Alongside it, the Doppler-width reciprocal and vc issue in cycles 2 to 11, the
front end starts at f = 14, and the table terms are written at the end of
cycle 23, one cycle before the chain reads them for rho_L. The inclination
fold waits three cycles for the slots of the Doppler-width seed, its first
Newton step and dv.

The first row reaches the lanes at cycle 60, which meets the locked 60-cycle
goal with no margin. The chain is bound by issue slots more than by the
multiply-add. From the capture of k to Delta', 11 steps must issue (eta_L',
eta_V', a, and two each for G, M', w and Delta'), so Delta' is usable 12
cycles after k, against a dependency depth of about 8 cycles. Any step added
to that segment or to the prologue's chain costs the goal, and a further
cycle would need a second issue slot.

Back-pressure
~~~~~~~~~~~~~

The rows of a wavelength wait in the lanes' output registers. The first output
op of the next wavelength holds the sequencer until the emitter has loaded all
four rows of the previous one, so the datapath never stalls and only the step
counter waits. The observed word of a wavelength is requested in that hold
step, so it goes straight into the emitter's register once the previous rows
have left. The word is in the emitter's register four cycles after the hold
step, and an output op writes two cycles after issue, so the pipeline alone no
longer keeps the hold far enough ahead of the first row. The scheduler
therefore places the hold no later than the first output op and at least four
steps before the first row step (steps 49 and 53 of program A, 40 and 44 of
program B), so the word costs no cycle. With ``row_ready`` high the hold never
acts. ``busy`` rises in
the cycle after ``start`` and falls after the last row is taken. A ``start``
while ``busy`` restarts the pass.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Timing
   * - ``tbl_men``, ``tbl_wen``, ``tbl_ren``, ``tbl_addr``, ``tbl_din``
     - registered; a ``tbl_we`` reaches the table one cycle later, and a front-end
       read presented in cycle *t* is taken from ``tbl_dout`` in cycle *t* + 2
   * - ``st_rd_en``, ``st_rd_wave``, ``st_rd_pix``
     - registered one-cycle request in the hold step of each wavelength;
       ``st_rd_data`` is taken two cycles later
   * - ``row_*``
     - registered; a row is loaded when the previous one is taken or none is valid

Pipeline stages
~~~~~~~~~~~~~~~

Register names carry their stage, so the per-stage slack can be read from the
routed database by name.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic in front of them
   * - fetch
     - ``pc``, ``st00_uop``, ``imm_a``, ``imm_b``
     - step table, parameter and constant selection
   * - st01
     - ``st01_*``
     - operand multiplexers, bypass from stage 3
   * - st02
     - ``st02_*``
     - 24x24 product, seed and fold, shift amount, shared addend ``imm_c``
   * - st03
     - ``st03_reg``, ``k_source``, ``shift_ed``, ``shift_ld``
     - rounding shift, range flag, addend, 27-bit adder, 24-bit saturation,
       table sums from fe05
   * - fe01
     - ``tbl_addr``, ``fe01_*``
     - component wavelengths, table address
   * - fe02
     - ``fe02_*``
     - signed fractions of lanes 3 and 4, 16-bit saturation
   * - fe03
     - ``fe03_*``
     - none (table read)
   * - fe04
     - ``fe04_*``
     - step times fraction, six 16x16 products
   * - fe05
     - ``fe05_*``
     - interpolation, 24-bit saturation for lanes 3 and 4
   * - rows
     - ``row_*``
     - differences, residual, saturation

The datapath runs behind the synthesizer's clock gate, open from ``start``
while the unit is busy. The table write port (``tbl_men``, ``tbl_wen``,
``tbl_addr``, ``tbl_din``) stays on the ungated clock, since the host writes
the table while the inverter is idle. Under the unit's gate, each 24-bit
register of a lane's register file has a row gate of its own, opened by a
table-term write from fe05 or by a stage-3 result addressed to that register,
so a register is clocked only in the cycles that write it (160 row gates over
the six lanes).

Accuracy
~~~~~~~~

We compared the model with ``model.synth.reference``, the same profile in
double precision with the Faddeeva function in place of the table, over 60
random vectors per line strength within the example ranges below, with the
Voigt damping 0.05. The arithmetic error is the model against the reference
fed with the same linearly interpolated table. ``model.synth.accuracy()`` runs
the comparison (seed 1).

.. list-table:: Largest Stokes error in units of the continuum
   :header-rows: 1

   * - eta0
     - Total I, Q, U, V
     - Arithmetic only
   * - 1
     - 2.4e-4, 8.5e-5, 7.4e-5, 1.4e-4
     - 7.2e-6, 3.6e-6, 2.8e-6, 3.3e-6
   * - 20
     - 8.6e-4, 2.5e-4, 4.3e-4, 4.5e-4
     - 7.9e-6, 4.0e-6, 5.4e-6, 5.5e-6

The table interpolation at 1/16 Doppler width dominates. The normalized
determinant keeps the arithmetic error near the Q3.20 LSB at both line
strengths. The Stokes values come from lane 0 alone, whose table values do not
depend on how the stepped lanes interpolate.

For the Jacobian we take, for each column and Stokes parameter, the median over
vectors and wavelengths of the error against the reference differences,
relative to the largest reference entry of that column and Stokes parameter.
The table gives the largest of the four Stokes parameters. The azimuth and S1
columns are formed analytically and S0 is exact.

.. list-table:: Median Jacobian error (%)
   :header-rows: 1

   * - eta0
     - B
     - inclination
     - azimuth
     - velocity
     - Doppler width
     - line strength
     - S1
   * - 1
     - 0.90
     - 0.42
     - 0.17
     - 1.22
     - 1.98
     - 0.09
     - 0.26
   * - 20
     - 0.88
     - 0.17
     - 0.12
     - 2.71
     - 2.74
     - 1.40
     - 0.17

The velocity and Doppler-width columns are the slope of lane 0's table segment.
With their own table entries, which measured the piecewise-linear differences
instead, the same comparison gave 0.55% and 1.54% at eta0 = 1 and 1.22% and
1.93% at eta0 = 20. The other columns are unchanged.

The folded normalizing shift leaves these figures as they were. For k up to 4
it gives the same bits as rescaling eta_I, rho_L and rho_V first, and k = 5
needs M of 1024 or more (2^21 in Q12.11). At damping 0.05 the largest M for
eta0 up to 32 stays below that, so k = 5 occurs only with a damping below about
0.025, eta0 near 32 and a wavelength at line centre. There each folded product
is rounded once where the rescaled form rounded twice. ``check_folded_shift``
in ``tests/unit/synth/gen.py`` compares both forms on every lane and
wavelength, and we ran it on 4,000 random vectors in each set (seed 101):

.. list-table:: Folded against rescaled normalizing shift
   :header-rows: 1

   * - Vectors
     - Lane wavelengths with k = 5
     - Largest Stokes difference (LSB)
   * - 4,000 random, example ranges
     - none
     - 0
   * - bench pass at damping 0.01, eta0 31.8, line centre
     - 6 (all lanes at one wavelength)
     - 1
   * - 4,000 random, eta0 32 to 64
     - 7,042 in 1,023 vectors
     - 1 up to eta0 = 56, 3 up to 60, 9 above

The largest differences come where Delta' is near 0.07, so that one LSB of
Delta' moves the Stokes values by several LSB. These vectors lie beyond the
parameter range.

Example registers
~~~~~~~~~~~~~~~~~

``model.synth.example_config()`` and ``example_params()`` give a Fe I 630.25 nm
setup with g_eff = 2.5 and damping 0.05, and ``EXAMPLE_RANGES`` gives the
parameter ranges that keep every component within the table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``WAVE_X``
     - -150, -90, -30, 30, 90, 150 mA (-614400 to 614400)
   * - ``LINE_KB``
     - 0.04636 mA/G (777806)
   * - ``LINE_KV``
     - 21.023 mA per km/s (1377754)
   * - example vector
     - 1000 G, 60 deg, 30 deg, 0.5 km/s, 30 mA, eta0 10, S0 0.2, S1 0.8
   * - ranges
     - B 0 to 3000 G, any angles, +-3 km/s, 25 to 60 mA, eta0 0.5 to 25,
       S0 0 to 0.5, S1 0.3 to 1.2

Size and timing estimate
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the unit alone at the slow corner (1.08 V, 125 C), with the
table outside and the lanes and step table kept as modules, gives 68,300 cells
of which 6,688 are registers. Against 8.333 ns the layout estimate is met with
0.17 ns to spare. The worst path is still a lane's 24x24 product from
``st01_b`` to ``st02_product``, and the table port's 16x16 products in fe04
come next. The run against 7.333 ns was not repeated for this front end.

.. list-table:: Cells by module
   :header-rows: 1

   * - Module
     - First synthesis
     - Own table reads
     - Shared table words
     - Two-cycle step
   * - lane 0
     - 9,147
     - 8,639
     - 8,715
     - 9,902
   * - lanes 1 to 5, each
     - 8,590 to 8,800
     - 6,994 to 7,573
     - 6,998 to 7,654
     - 8,106 to 8,760
   * - shared logic
     - 7,370
     - 6,901
     - 15,002
     - 14,974
   * - step table
     - 1,004
     - 911
     - 941
     - 890
   * - unit
     - 61,056
     - 53,130
     - 61,496
     - 68,300

The last three columns come from the same synthesis script. It counts 53,130
cells for the design with twelve table reads, where the earlier run of that
design gave 52,586. The changes, each measured against the version before it:

* Lanes read lane 0's copy of a fixed register that their parameter does not
  change (44 registers of 24 bits fewer), constants, configuration and
  parameters arrive on shared immediates, the parameter copy of the pass is
  gone and the observed word has one register instead of two: 61,056 to
  56,292.
* The product is formed in stage 2 as one 24x24 multiply instead of three
  24x8 partial products summed in stage 3: 56,292 to 54,102.
* Lanes 1, 3, 4 and 5 take lane 0's fold (about 130 cells a lane): 54,102 to
  53,245.
* Each immediate decodes only the sources of its own port: 53,245 to 52,586.
* Lanes 3 and 4 interpolate lane 0's table words with their own fractions, and
  lane 1 reads only its sigma words, so the table port does five reads a
  wavelength instead of twelve: 53,130 to 61,496. The shared logic grows from
  6,901 to 15,002 cells with the four 16x16 products, the fraction logic, the
  table sums of four lanes and 617 more registers. This buys 6 cycles of
  first-row latency and 6, 6 and 40 cycles of iteration at ``LANES`` = 1, 2
  and 3.
* The step takes two cycles from operand to operand: 61,496 to 68,300. With
  the 11 temporaries of before, the three-stage lane alone gives 63,780 cells
  with 174 registers fewer, because stage 3 and the shared C registers go and
  each lane gains its 24-bit addend copy. The other 2,284 cells (about 380 a
  lane) are a different build of the register multiplexers, with more o21ai,
  nand2 and inverter cells and fewer a22oi. We take this to come from the
  result, which now leaves the adder late and drives the bypass and every
  register word. The
  four more temporaries add 576 registers and their inputs on three read
  multiplexers, 4,520 cells. Together this buys 13 cycles of first-row
  latency and 13, 13 and 27 cycles of iteration at ``LANES`` = 1, 2 and 3.

The multiplier takes about 2,300 cells of a lane and the seed about 270, and
most of the rest is the registers and their multiplexers. The six multipliers
and their rounding alone take about 19,000 cells, and a wavelength needs about
310 multiplies in its 67 cycles, so the multipliers cannot be shared between
variants. The estimate of 14,000 to 18,000 cells for the unit cannot be met
with six evaluation lanes.

.. list-table:: Worst setup slack at synthesis by stage (ns, ideal clock, wires by fan-out)
   :header-rows: 1

   * - Endpoints
     - Four-stage lane
     - Two-cycle step
   * - ``st02_product`` (24x24 product)
     - -0.906
     - -0.917
   * - ``st01_a``, ``st01_b`` (bypass)
     - -0.188
     - -0.607
   * - register file from the lane result
     - -0.156
     - -0.503
   * - register file from fe05 (table sums)
     - -0.874
     - -0.662
   * - ``k_source``, ``shift_ed``, ``shift_ld``
     - 0.098
     - -0.442

These figures come before any repair and are pessimistic throughout. They rank
the stages and show that the new stage 3 and the bypass stay behind the
product. Their slack in the block is judged at placement.

The cell counts and slacks above predate the folded normalizing shift. It adds
the 2k value to the data-shift decode in front of each lane's shift-amount
adder (``k_source`` to ``st02_shift``) and no register, and it has not been
synthesized yet.

Verification
~~~~~~~~~~~~

``tests/unit/synth/run.sh`` writes 20 passes from the model (line strengths 1,
10 and 20, the range ends of the angles, field, velocity and Doppler width,
random vectors, and one at k = 5), loads the table of each pass through
``tbl_we`` when it differs from the loaded one, and checks every row
bit-exactly and the first-row cycle in the simulator and in Verilator. Passes
with ``row_ready`` held high also check every row's cycle, and others apply
random or sparse back-pressure, so the hold acts. Four passes cover special
cases, and the generator fails if their rows do not show them:

* zero field and 10 G with a transverse field, where the B column of I, Q and
  U must be non-zero,
* 11 mA Doppler width at 300 G, with sigma components near 15 Doppler widths,
  where the Doppler-width lane's fraction saturates in both directions and the
  rows must differ from those with an unsaturated fraction,
* eta0 = 31.8 at 50 G and 1.44 km/s on a table for damping 0.01, so that
  ``WAVE_X`` = +30 mA lies near line centre and k = 5 in lanes 0 and 5, where
  the rows must differ from those of the rescaled form.

The generator also compares the folded and rescaled forms on the bench vectors
and on 400 random vectors each within the example ranges and with eta0 from 32
to 64, and fails if a register differs where k is 4 or less.

A lane bench (``tests/unit/synth/tb_lane.sv``) drives lane 0 with a step
stream of 60,000 cycles from the same generator and compares every register
write with ``model.synth.op_mac``, the seed and the fold. The stream reads A
and B after the writes of steps issued two cycles before, C after those of the
step before, and data shifts after captures two cycles before, as the
scheduler does. It starts with multiply-adds on immediates at the edges that
the synthesizer's program cannot reach:

* 8192 x 8192 and -8192 x 8192 with no shift and C = 0, added and subtracted,
  and 8191 x 8193 with C = 8,388,607, whose sums would wrap in 27 bits,
* products of 2^25 - 1, 2^25 and 2^25 + 1 with both signs, 2^46 and
  -(2^46 - 2^23) (the largest negative product), each with C at both
  extremes, 0 and +-1, shifts 0, 1, 2, 23, 47 and 63, added and subtracted.

Captures of k = 0 to 5 follow, each with multiply-adds that use the data
shifts 2k and k, and the generator fails unless 2k has been applied with every
k. The rest of the stream mixes register operands, the bypass, seeds, folds,
captured shifts and idle cycles. Without the range flag the lane bench fails
with 10,468 errors, while the synthesizer bench still passes. With 2k decoded
as k it fails with 878 errors, and with the top bit of 2k dropped with 876.

The lane bench also counts the edges of every register's row clock. A register
must see one edge at the edge that writes it and none otherwise, and must keep
its value while its gate is shut. After the stream, front-end writes load the
five table registers, once alone and once at the same edge as a step that
writes one of them, and with ``scan_en`` high every row gate must open. A gate
held open, a gate that never opens for one register, and a gate without its
test enable each fail the bench.

The top-level run ``ranges`` starts one fit with S0 at 3 LSB above -8 and S1
at 0, so that Stokes I of the first pass lies just inside negative full scale
in every lane. If lane 0 saturates it, the I rows of every stepped column
change by 3 LSB, and the fit ends with a different result.

``model.synth.timed_check`` runs the model's own step table cycle by cycle on
the lane registers and must agree with the model. The RTL step table is
written from the model, so a change to the program means running
``python3 -m model.synth_steps`` again. The bench then checks the result.
