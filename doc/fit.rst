Meiktila-CLF two-spot fit
=========================

Every cluster of 3 to 25 pixels, at most 6 rows high and 25 columns wide, is
fitted in a fitter partition with a model of two spots. Spot k has an amplitude
N_k (its total charge in ADU) and a position (x_k, y_k), and predicts

    N_k * g(px - x_k) * g(py - y_k)

in the pixel at window position (px, py), where g is the charge-sharing profile
of one pixel. The fitter runs exactly four Gauss-Newton iterations from a fixed
start point and then decides whether the cluster holds one electron or two.

This note defines the fit bit-exactly in integer arithmetic. The reference
model implements it in Python integers and is the arbiter where this text and
the model disagree. Everything below is the same for every value of
``COLUMNS``: all sums are exact integer sums and are rounded once, after the
last term, so the order in which columns add their terms never shows in the
result.

Notation
--------

* ``a >> k`` is an arithmetic shift right, that is floor(a / 2^k), also for
  negative a.
* ``rnd(a, k) = (a + 2^(k-1)) >> k`` rounds half up.
* ``sat(a, B)`` limits a to the B-bit two's complement range
  -2^(B-1) .. 2^(B-1) - 1.
* ``clamp(a, lo, hi)`` limits a to lo .. hi.
* ``bitlen(a)`` of a positive integer is the position of its leading one plus
  one (bitlen(1) = 1, bitlen(256) = 9).
* Division ``/`` of integers is exact floor division of non-negative values.

Tables
------

The two lookup tables are indexed by the sub-pixel offset d = 32 * p - q from
a spot at q to a pixel centre at p, both in units of 1/32 pixel. The word index
is d + 256, so the tables cover -8 to +7 31/32 pixels. An index outside 0 to 511
reads as 0 in both tables.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - table
     - bits
     - format
     - meaning
   * - profile
     - 15:0
     - unsigned, 2^-16
     - P[d] = g(d), the fraction of a spot's charge that falls in a pixel at
       offset d along one axis
   * - slope
     - 15:0
     - signed, 2^-14 per pixel
     - S[d] = dg/dd, the derivative of the profile in 1/pixel
   * - both
     - 31:16
     - 
     - ignored by the fit, written 0 in the default tables

The default tables are made by the table generator of the reference model from
a Gaussian spread of sigma = 0.35 pixel integrated over the pixel,
g(d) = Phi((d + 0.5) / sigma) - Phi((d - 0.5) / sigma), and its analytic
derivative, rounded to nearest and saturated to the field. Any table content is
legal. The bounds below hold for every content, and no content can make the
fit divide by zero or overflow.

Inputs
------

The fit reads the cluster's header and pixel list as they arrive on the link:
the frame number (6 bits), the pixel count n (3 to 25), the window origin
(x_min, y_min), the window width w (1 to 25) and height h (1 to 6), and n
pixels (dx, dy, v) with 0 <= dx < w, 0 <= dy < h and 1 <= v <= 4095. Positions
inside the fit are relative to the window origin and count in 1/32 pixel, so
the centre of the pixel at (dx, dy) is at (32 dx, 32 dy).

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - quantity
     - width
     - unit
     - range
   * - amplitude N_k
     - 18 unsigned
     - ADU
     - 0 .. 262,143
   * - position x_k, y_k
     - 11 signed
     - 1/32 pixel
     - -16 .. 32 (w - 1) + 15, and the same with h
   * - profile word P
     - 16 unsigned
     - 2^-16
     - 0 .. 65,535
   * - slope word S
     - 16 signed
     - 2^-14 / pixel
     - -32,768 .. 32,767
   * - Jacobian J_N
     - 15 unsigned
     - 2^-15
     - 0 .. 32,766
   * - Jacobian J_x, J_y
     - 17 signed
     - 2^-15
     - -65,535 .. 65,535
   * - predicted value m
     - 20 unsigned
     - ADU
     - 0 .. 524,284
   * - residual r
     - 18 signed
     - ADU
     - saturated
   * - matrix sum A
     - 38 signed
     - 2^-30
     - exact
   * - right-hand sum B
     - 39 signed
     - 2^-15 ADU
     - exact
   * - matrix M, column W
     - 18 signed
     - 2^-15
     - saturated
   * - right-hand side b, z, w, update u
     - 18 signed
     - ADU (ADU x pixel for position terms)
     - saturated
   * - pivot D
     - 18 signed
     - 2^-15
     - 256 .. 131,071
   * - reciprocal y
     - 17 unsigned
     - 2^-(16 + n)
     - 65,535 .. 131,069
   * - factor L
     - 18 signed
     - 2^-12
     - saturated
   * - position step
     - 7 signed
     - 1/32 pixel
     - -32 .. 32

Start point
-----------

The start point is the charge-weighted centroid, split along the longer side of
the window into two spots of equal charge::

    V  = sum(v)
    cx = (32 * sum(dx * v) + V / 2) / V
    cy = (32 * sum(dy * v) + V / 2) / V
    s  = max(8, 16 * (max(w, h) - 2))
    if w >= h:  spot 1 at (cx - s, cy), spot 2 at (cx + s, cy)
    else:       spot 1 at (cx, cy - s), spot 2 at (cx, cy + s)
    N1 = V >> 1
    N2 = V - N1

Each position is then clamped to its range in the formats table. The split s
puts the spots at the centres of two electrons whose own clusters are two
pixels wide, the usual size at sigma = 0.35, and never closer than half a pixel.
V is at least 3 and at most 102,375, so both divisions are exact 27-bit by
17-bit divisions with a quotient of at most 10 bits.

Iteration
---------

One iteration has three steps: a pass over the pixels that sums the normal
equations, the solve, and the update. The parameter vector is ordered
p = (N1, x1, y1, N2, x2, y2), indices 0 to 5.

Pixel pass
~~~~~~~~~~

For every pixel (dx, dy, v) and for each spot k::

    Px = P[32 dx - x_k]    Sx = S[32 dx - x_k]
    Py = P[32 dy - y_k]    Sy = S[32 dy - y_k]
    J_N(k) = (Px * Py) >> 17
    J_x(k) = (-(Sx * Py)) >> 15
    J_y(k) = (-(Px * Sy)) >> 15

then::

    m = rnd(N1 * J_N(1) + N2 * J_N(2), 15)
    r = sat(v - m, 18)
    A[a][b] += J[a] * J[b]      for the 21 pairs a <= b
    B[a]    += J[a] * r         for a = 0 .. 5

where J = (J_N(1), J_x(1), J_y(1), J_N(2), J_x(2), J_y(2)). The position
columns are the derivatives divided by the spot's amplitude, so every column is
a dimensionless number below 2 and the matrix stays well scaled whatever the
charge. The solve then returns u = (dN1, N1 dx1, N1 dy1, dN2, N2 dx2, N2 dy2),
and the update divides the position terms by the amplitude.

A pixel takes 35 multiplications: 6 for the Jacobian, 2 for the model and 27
for the sums. The largest is an 18 x 15 unsigned product (N * J_N); every other
one fits a signed 18 x 18 multiplier. Note that the x lookups depend only on dx
and the y lookups only on dy, so one iteration needs at most 2 (w + h) <= 52
reads of each table, which is less than the multiply-accumulate time at up to
16 columns.

Solve
~~~~~

The sums are rounded to 18 bits and damped on the diagonal::

    M[a][b] = sat(rnd(A[a][b], 15) + (a == b ? 512 : 0), 18)
    b[a]    = sat(rnd(B[a], 15), 18)

The damping is 1/64 in matrix units. A 3-pixel cluster has a normal matrix of
rank 3 at most, and a one-electron cluster drives the spots together, which
makes two columns equal. The damping gives every such direction a pivot of
about 512, and a fit that has nothing to say about a parameter leaves it almost
unchanged.

M is factorized as L D L^T, column by column, with W the undivided column::

    for j = 0 .. 5:
        for i = j .. 5:
            W[i][j] = sat(M[i][j] - rnd(sum(W[i][k] * L[j][k] for k < j), 12), 18)
        D[j] = max(W[j][j], 256)
        (y[j], n[j]) = recip(D[j])
        for i = j+1 .. 5:
            L[i][j] = sat(rnd(W[i][j] * y[j], n[j] + 4), 18)

    for i = 0 .. 5:
        z[i] = sat(b[i] - rnd(sum(L[i][k] * z[k] for k < i), 12), 18)
    for i = 0 .. 5:
        w[i] = sat(rnd(z[i] * y[i], n[i] + 1), 18)
    for i = 5 .. 0:
        u[i] = sat(w[i] - rnd(sum(L[k][i] * u[k] for k > i), 12), 18)

Each inner sum is exact and is rounded once. The pivot floor of 256 (1/128)
catches a pivot that rounding has pushed below the damping. With D >= 256 and
M below 2^17, the magnitude of L stays below sqrt(2^17 / 256) = 22.6, well inside its 18-bit
format (range 32).

Reciprocal
~~~~~~~~~~

``recip(D)`` for 1 <= D < 2^18 returns y and n with 1 / D close to
y * 2^-(16 + n). It normalizes, takes a seed from a 128-entry constant table
and runs one Newton-Raphson step::

    n        = bitlen(D)
    mant     = (D << 17) >> n                 # 17 bits, leading one at bit 16
    y0       = 2^25 / (257 + 2 * ((mant >> 9) & 127))
    t        = mant * y0
    c        = (2^34 - t) >> 17
    y        = min((y0 * c) >> 16, 131071)

The seed is the reciprocal of the centre of the mantissa interval, so its
relative error is below 2^-8 and one step brings it to below 2^-14. Over every
D in 1 to 2^18 - 1 (checked exhaustively by the reference model's self-test),
c lies in 65,282 to 65,791, y0 * c in 34 bits and y at most 131,069, so the
clamp never acts. The relative error of y * 2^-(16 + n) is below 3.5 x 10^-5.

The seed table is a constant ROM of 128 words of 17 bits. The step takes two
dependent products of 17 x 17 bits unsigned.

Update
~~~~~~

For each spot k, with N_k the amplitude before the update::

    (yk, nk) = recip(max(N_k, 64))
    step_x   = clamp(rnd(u[x_k] * yk, nk + 11), -32, 32)
    step_y   = clamp(rnd(u[y_k] * yk, nk + 11), -32, 32)
    N_k      = clamp(N_k + u[N_k], 0, 262143)
    x_k      = clamp(x_k + step_x, -16, 32 (w - 1) + 15)
    y_k      = clamp(y_k + step_y, -16, 32 (h - 1) + 15)

All six new values are computed from the same u and the old amplitudes. The
amplitude floor of 64 ADU and the step limit of one pixel keep a spot whose
amplitude has collapsed from jumping across the window. The two amplitude
reciprocals depend only on the parameters of the previous iteration, so they
can be computed while the pixel pass runs.

Result
------

After the fourth iteration, with T = N1 + N2 and
dist2 = (x1 - x2)^2 + (y1 - y2)^2::

    if T == 0:
        one electron at ((x1 + x2) >> 1, (y1 + y2) >> 1), charge 0
    else if 8 * min(N1, N2) < T  or  dist2 < 1024:
        one electron, charge T, at
        x = (N1 (x1 + 16) + N2 (x2 + 16) + T / 2) / T - 16
        y = (N1 (y1 + 16) + N2 (y2 + 16) + T / 2) / T - 16
    else:
        two electrons, spot 1 then spot 2

So a cluster holds one electron when the weaker spot carries less than one
eighth of the charge, or when the spots are closer than one pixel. The
weighted mean is an exact division of at most 29 bits by 19 bits with a
quotient of at most 10 bits, once per fit.

Every electron gives an event in the electron format of the interface note:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - kind, frame
     - ``00``, frame number bits 5:0 from the header
   * - source
     - ``fit1`` for one electron, ``fit2`` for two
   * - second
     - 0 for spot 1 and for ``fit1``, 1 for spot 2
   * - x, y
     - clamp(32 x_min + x, 0, 8191) and clamp(32 y_min + y, 0, 8191)
   * - charge
     - min(charge, 262143)
   * - count
     - n

A ``fit2`` cluster sends the event of spot 1 first.

Worst cases
-----------

The bounds hold for any table content and any pixel list of up to 25 pixels of
12 bits.

* J_N <= floor(65,535^2 / 2^17) = 32,766, and
  the magnitudes of J_x and J_y are at most floor(32,768 * 65,535 / 2^15) = 65,535, so J fits 17 bits
  signed.
* The model sum N1 J_N(1) + N2 J_N(2) < 2 * 2^18 * 2^15 = 2^34, so m < 2^19 +
  1 and v - m needs 20 bits before saturation to 18.
* The magnitude of J[a] J[b] is at most 65,535^2 < 2^32 and 25 of them stay below 2^36.7, so A fits
  38 bits signed. The magnitude of J[a] r is at most 65,535 * 2^17 < 2^33 and 25 of them stay below
  2^37.7, so B fits 39 bits signed.
* In the solve every product is of two 18-bit signed values (< 2^34), at most
  five are summed (< 2^36.4), and every result is saturated to 18 bits before
  it is used again. z * y and u * y are 18 x 17 bits.
* D >= 256 and the amplitude divisor >= 64, so recip never sees 0, and its
  shifts n + 4, n + 1 and n + 11 lie in 13 to 21, 10 to 18 and 18 to 29.

With the default tables, 400 synthetic clusters of one or two electrons of
3,000 to 4,000 ADU (``python3 model/fit.py --bounds --samples 400 --seed 3``)
gave a largest diagonal of 60,501 (1.85, against the saturation of M at 4.0)
and a largest magnitude of b of 2,708. The saturations therefore act only on abnormal
tables or residuals, and there they slow the fit down but keep it defined.

Timing budget
-------------

One iteration is a pixel pass of about 35 n / ``COLUMNS`` cycles and a serial
part. In the serial part the critical path of the factorization is, for each
column, the pivot's last product, the reciprocal (normalization and seed, then
two dependent products, about 3 cycles) and the first L of the column, about 5
cycles a column or 30 for six. The other products of a column (at most 9 for W,
5 for L, 2 for the reciprocal) take at most 4 cycles on four multipliers, so
they hide under that path, and the forward substitution runs column by column
alongside. The back substitution is six dependent steps of about 1.5 cycles.
With the fan-in of the 27 sums and the refill of the pixel pipeline, the serial
part is about 55 cycles, within the 60 that the plan allows. A fit of 25 pixels
is therefore about 3,500 / ``COLUMNS`` + 220 cycles, below the plan's limit of
3,840 / ``COLUMNS`` + 240. The fitter note gives the schedule actually built.

Accuracy
--------

The reference model's sanity report (``python3 model/fit.py``, 200 synthetic
clusters of each kind, seed 7, charges 400 to 2,000 ADU, noise 4 ADU,
threshold 64, default tables) compares the fixed-point fit with the same
algorithm in double precision. Errors are the mean distance from each true
electron to the nearest reported one.

.. list-table::
   :header-rows: 1

   * - clusters
     - fixed-point error (pixel)
     - double error (pixel)
     - right count, fixed-point
     - right count, double
   * - one electron
     - 0.042
     - 0.035
     - 1.00
     - 1.00
   * - two, 1.0 pixel apart
     - 0.343
     - 0.345
     - 0.10
     - 0.10
   * - two, 1.5 pixel apart
     - 0.211
     - 0.207
     - 0.65
     - 0.65
   * - two, 2.0 pixel apart
     - 0.162
     - 0.161
     - 0.88
     - 0.87
   * - two, 3.0 pixel apart
     - 0.299
     - 0.301
     - 0.92
     - 0.91

The fixed-point path follows the double-precision one closely, so the
quantization costs little. Two electrons closer than about 1.5 pixel are mostly
reported as one, as the decision rule intends.

Reference model and vectors
---------------------------

The model lives in ``model/``. ``fit.py`` holds the fit and its sanity report,
``tables.py`` the default tables, and ``gen_cases.py`` writes the fit vectors
and the testbench cases, whose file formats are given in the test case note::

    make -f model/model.mk cases          # tables, fit vectors and bench cases
    make -f model/model.mk model-check    # self-test of the model
    make -f model/model.mk model-sanity   # sanity report

The fit vectors hold a few hundred clusters as link flits with their expected
result flits, and the parameters, sums and solver values of every iteration,
so the fitter can be compared stage by stage.

``clf_model.py`` models the whole pipeline, from the pixels of a frame to its
events and end marker, with no drop or loss. It gives the expected events of
the bench cases. The model takes a new label only when no pixel of the whole
run touches a labelled pixel of the row above, where the design looks at the
run's first pair (interface note, *Clusters*). The two differ only in the
labels used. Where the interface note leaves a choice open, the model takes
the following one:

* The cluster count of a short frame's marker counts only the reported
  clusters. Clusters discarded at the cut are not counted.
* The ``long`` flag is set on the marker of every frame that received more than
  32,768 pairs. The design sets it only for a pair that comes at most 126
  cycles after the 32,768th, so the bench cases send the extra pairs right
  after the 32,768th pair.
* Clusters close in the order of their first pixel within a row, which only
  sets the order of the expected file.

Under the model's label rule the labels never ran out in our search: every label in use
belongs to a cluster with a pixel in the current or the previous row, or was
absorbed in one of those two rows, so the clusters must be two columns apart,
and the heaviest pattern found holds 191 of the 256 labels (see the test case
note).

Changes
-------

* The model section now names the pipeline model, its open choices and the
  self-test target ``model-check``. The fit itself is unchanged.
