The solver turns the exact sums of one subcarrier into its channel estimate H and its next equalizer W. It works on 18-bit two's complement mantissas with block exponents and truncates every internal step, so the rules below give every output bit. You can build a reference model from this section alone.

Operation at the ports
^^^^^^^^^^^^^^^^^^^^^^

The sequencer offers a job once the sums of subcarrier k are in the matrix store. The job carries k, the pass, the symbol count N of the group, and for each stream s the bits per axis ``b[s]`` (1 to 6) and the slicer shift ``q[s]`` (0 to 14). The solver reads words ``16k + 4`` to ``16k + 15``, computes, writes the four equalizer words ``16k`` to ``16k + 3`` unless the subcarrier is singular, and offers the two estimate beats, half 0 first. It pulses ``done_valid`` with ``done_subcarrier = k`` once the equalizer words are written (or skipped) and both estimate beats have been taken. Jobs finish in the order in which they were taken, so estimate beats and done pulses keep that order.

Notation
^^^^^^^^

All values are integers. A complex value ``v`` has parts ``v.I`` and ``v.Q``, and every operation below acts on both parts alike unless a formula gives them separately.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Term
     - Meaning
   * - ``shift(v, n)``
     - ``floor(v / 2^n)`` for n >= 0 (an arithmetic shift right), and ``v 2^-n`` for n < 0 (an exact shift left)
   * - ``sat18(v)``, ``sat14(v)``
     - v limited to the range of an 18-bit or 14-bit two's complement number
   * - ``rne(v, n)``
     - ``v / 2^n`` rounded to the nearest integer, a tie to the even one, for n > 0, and ``v 2^-n`` for n <= 0
   * - ``bitlen(v)``
     - For v >= 0, the number of bits needed to write v (``bitlen(0) = 0``, ``bitlen(1) = 1``)
   * - ``x y``
     - Exact complex product: I is ``x.I y.I - x.Q y.Q``, Q is ``x.I y.Q + x.Q y.I``
   * - ``conj(x) y``
     - Exact complex product: I is ``x.I y.I + x.Q y.Q``, Q is ``x.I y.Q - x.Q y.I``
   * - ``msub(c, p)``
     - ``sat18(c - floor(p / 2^17))``: a multiply-subtract whose exact product p is truncated to 17 fewer fraction bits before the subtraction
   * - ``scale_t(c)``
     - ``sat18(floor(c rho[t] / 2^(16 - n[t])))``: division by the pivot root of step t (see the factorization)

Mantissas are read as fractions with 17 fraction bits, so a normalized matrix has its largest entry between 0.5 and 1. The substitution results carry ``F`` fraction bits instead, ``F = 14`` in the first solve and ``F = 12`` in the second, which leaves three and five integer bits of headroom for the growth that an inverse brings.

Stream scaling
^^^^^^^^^^^^^^

The decision levels of a stream with b bits per axis have an rms of about ``2^b / sqrt(3)`` per axis, so a 4096-QAM stream's levels are about 37 times those of a 4-QAM stream. With one exponent for all streams, the 4-QAM stream's diagonal of ``H^H H`` would be about 1,365 times smaller than the other and keep only 6 or 7 bits. The solver therefore divides stream s by ``2^b[s]`` in G's rows and columns and in R's columns, which brings every stream's levels to an rms between 0.5 and 0.67 of a unit per axis. This is exact, because it is a power of two. It solves the scaled system and undoes the scaling in W (row s times ``2^b[s]``) and in the exponents of H (column s times ``2^-b[s]``). When the streams are sent at equal power, as in every standard that the analyzer measures, the scaled columns of H are then of similar size, so one normalization serves them all. The implementation shifts left by ``u[s] = 6 - b[s]`` rather than right by ``b[s]``, which moves the common factor into the exponents and loses no bit.

Loading and normalization
^^^^^^^^^^^^^^^^^^^^^^^^^

1. Read the cross sums ``R[a][s]`` (30 bits) and the Gram sums ``G[s][t]`` for s <= t (20 bits) from the matrix store. The Q part of each diagonal Gram sum is ignored and taken as 0.
2. Form ``Gx[s][t] = G[s][t] 2^(u[s] + u[t])`` and ``Rx[a][s] = R[a][s] 2^u[s]``, exactly.
3. Let ``gmax`` be the largest of the four ``Gx[s][s].I``. If N < 4 or ``gmax <= 0``, the subcarrier is singular at the first factorization (see below). Otherwise set ``shG = bitlen(gmax) - 17`` and ``g[s][t] = sat18(shift(Gx[s][t], shG))``. Because G is a Gram matrix, no off-diagonal entry exceeds the largest diagonal one, so the saturation acts only on sums that are not consistent.
4. Let ``rmax`` be the largest of the 32 values ``|Rx[a][s].I|`` and ``|Rx[a][s].Q|``. Set ``shR = bitlen(rmax) - 17`` and ``r[a][s] = shift(Rx[a][s], shR)``, which always fits 18 bits.

Factorization
^^^^^^^^^^^^^

Both factorizations take a Hermitian matrix given by its upper entries ``A[s][t]``, s <= t, with the Q part of the diagonal at 0, and factor it as ``A = U^H U`` with U upper triangular. The working copy ``a`` starts equal to ``A``. For t = 0, 1, 2, 3 in turn:

1. The pivot is ``d = a[t][t].I``. If ``d <= 0`` or ``d 2^8 <= A[t][t].I``, the factorization fails and the subcarrier is singular.
2. The pivot root is ``l[t] = floor(sqrt(d 2^17))``, computed with the non-restoring square root of the reference document (section IV.A) on a 34-bit radicand, 17 iterations. Because ``d >= 1``, ``l[t] >= 362``.
3. The reciprocal is normalized first: ``n[t] = 17 - bitlen(l[t])`` (0 to 8), so that ``m = l[t] 2^n[t]`` lies between 2^16 and 2^17 - 1. Then ``rho[t] = floor((2^33 - 1) / m)``, a 17-bit quotient between 2^16 and 2^17 - 1 from a non-restoring division. ``scale_t`` multiplies by ``rho[t]`` and shifts, which divides a mantissa by the pivot root ``l[t] / 2^17``.
4. Row t of U: ``U[t][u] = scale_t(a[t][u])`` for u = t+1 to 3. The diagonal ``U[t][t]`` is ``l[t]`` and is used only through ``rho[t]`` and ``n[t]``.
5. Update: ``a[s][u] = msub(a[s][u], conj(U[t][s]) U[t][u])`` for every t < s <= u <= 3. Each entry is updated once a step, so the order within a step does not matter. The diagonal's Q part stays 0.

The pivot limit of ``2^-8`` of the entry's own diagonal (K = 8) is set by two arguments. First, each update truncates by less than one LSB, so a pivot carries an error of a few LSBs. A diagonal mantissa is near 2^16, so a pivot of at least 2^8 LSBs keeps that error within about 1%. A 3-symbol QPSK group, whose G has rank 3, leaves a last pivot of a few LSBs of either sign and is caught. Second, ``pivot / diagonal`` equals one minus the squared multiple correlation of stream t with the earlier streams. At 2^-8 the estimate of that stream already has its noise raised by 24 dB, and the limit bounds ``1 / l[t]`` to 16 times ``1 / sqrt(A[t][t])``, which is what the integer headroom of the substitutions is sized for.

Substitution
^^^^^^^^^^^^

The solve finds X with ``X A = B`` for the factored A and a right side B of 4 rows by 4 columns with 17 fraction bits. Each row a is solved alone, first forward through ``U^H`` and then back through U:

.. code-block:: text

   for t = 0 to 3:
       c = shift(B[a][t], 17 - F)
       for k = 0 to t-1:        c = msub(c, y[k] U[k][t])
       y[t] = scale_t(c)
   for t = 3 down to 0:
       c = y[t]
       for k = t+1 to 3:        c = msub(c, x[k] conj(U[t][k]))
       x[t] = scale_t(c)
   X[a][t] = x[t]

Here ``x[k] conj(U[t][k])`` has I part ``x.I U.I + x.Q U.Q`` and Q part ``x.Q U.I - x.I U.Q``. Each ``msub`` saturates, so the order of k matters only when a value saturates, and it is fixed as written.

Channel estimate
^^^^^^^^^^^^^^^^

1. Factor ``g`` and solve with ``B = r`` and F = 14. The result is ``h[a][s]``.
2. Normalize each stream (column) alone: ``hmax[s]`` is the largest of ``|h[a][s].I|`` and ``|h[a][s].Q|`` over the four antennas, ``shH[s] = bitlen(hmax[s]) - 17`` and ``hn[a][s] = shift(h[a][s], shH[s])``, which always fits 18 bits. A column of zeros keeps ``shH[s] = -17`` and stays zero.
3. The exponent of stream s is ``e[s] = shR - shG + shH[s] - b[s] - 4``. It is limited to ``x[s] = min(max(e[s], -16), 15)``, and the mantissa is ``sat14(rne(hn[a][s], 4 + x[s] - e[s]))``. ``H[a][s]`` is then the mantissa times ``2^x[s]`` bins per decision level, to within the solver's error.

A column scaled by its own power of two is exact for the same reason as the stream scaling, and it gives every stream's estimate the full 14 bits whatever its power.

Equalizer
^^^^^^^^^

1. Form ``Nx[s][t]`` as the sum over a of ``conj(hn[a][s]) hn[a][t]`` for s <= t, exactly (39 bits are enough).
2. Let ``nmax`` be the largest ``Nx[s][s].I``. If it is 0, the second factorization fails. Otherwise ``shN = bitlen(nmax) - 17`` and ``nrm[s][t] = shift(Nx[s][t], shN)``, which fits 18 bits because Nx is a Gram matrix.
3. Factor ``nrm`` and solve with ``B = hn`` and F = 12. The result ``xw[a][s]`` is row a of ``W^H`` in scaled units.
4. For stream s let ``f[s] = 8 - shN - shR + shG - shH[s] + b[s] + q[s]``. The coefficient of row s and antenna a is

   .. code-block:: text

      c[s][a].I = sat14(rne( xw[a][s].I, -f[s]))
      c[s][a].Q = sat14(rne(-xw[a][s].Q, -f[s]))

   which is ``W[s][a] 2^(12 + q[s])`` in the coefficient format, W in decision levels per bin. Note that ``f[s]`` can be positive and large (above 40 for a very weak channel), in which case the left shift saturates any nonzero value.

Word s of the subcarrier (address ``16k + s``) holds ``c[s][a]`` in bits ``[28a+27:28a]``, I in the low 14 bits and Q in the high 14, and bits 127:112 are 0.

Estimate beats
^^^^^^^^^^^^^^

The two beats follow the estimate beat of the interface description: half h carries antennas 2h and 2h+1 with the mantissas and the four exponents ``x[s]`` of the channel estimate above, the subcarrier, the pass and the singular bit.

Singular subcarriers
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - N < 4, ``gmax <= 0``, or a failed pivot in the factorization of g
     - Every mantissa and exponent of the estimate beats is 0. The equalizer words are not written
   * - ``nmax = 0`` or a failed pivot in the factorization of ``nrm``
     - The estimate beats carry the channel estimate. The equalizer words are not written

In both cases the singular bit of both estimate beats is set and ``done_singular`` is 1, and the next pass equalizes the subcarrier with the equalizer that it already has.

Worked example
^^^^^^^^^^^^^^

Take four 4-QAM streams (b = 1, q = 4), 64 symbols, ``G = 128 I`` and ``R = 16 G`` (a channel of 16 bins per decision level on the diagonal). Then ``Gx[s][s] = 2^17``, ``shG = 1`` and ``g[s][s] = 2^16``. ``Rx[s][s] = 2^16``, ``shR = 0``. Each pivot is 2^16, ``l = 2^16.5`` truncated to 92,681, ``n = 0`` and ``rho = 92,682``. The solve gives ``h[s][s] = 16,383``, so ``shH = -3``, ``hn[s][s] = 131,064`` and ``e = -9``. The mantissa is ``rne(131,064, 4) = 8,192``, which saturates to 8,191, so the estimate is 8,191 times 2^-9 bins per level. The second solve and the rounding give an equalizer diagonal of 4,095 against the ideal ``2^12 2^4 / 16 = 4,096``, one LSB short because every step truncates. Use this case to check the exponent bookkeeping of a model before you compare bits.
