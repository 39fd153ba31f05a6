Penalty weight against the CMA update
=====================================

The penalty step is ``p = sat(rnd(8 P, ERROR_SHIFT + mu + BETA), 16)`` of an exact ``P``, formed from
``r_d = rnd(rho_d, 15)`` of the averages before the vector's own update. The averages keep 15 fraction
bits. Per update the CMA moves a tap by about ``E[y d conj(x)] / 2^(ERROR_SHIFT + 1 + mu)``, and a tap
takes the penalty in one vector of ``2N``. The specification therefore expects the penalty to weigh
``(8 / N) 2^-BETA E[P] / E[y d conj(x)]`` against the CMA update at every signal level. Before this
measurement it also stated that ``BETA`` = 0 is at the CMA update's order and that ``BETA`` = 11 leaves
a negligible penalty, below 1/300 of the CMA update. We measured that weight in the reference model.

The measurement does not bear out the claim for ``BETA`` = 0. There the penalty is 6.9 to 23.9 times
the CMA update, and the CMA update's order is reached at ``BETA`` 3 and 4. The weight is nearly the
same at every level from 6 to 123, as the specification expects. At ``BETA`` 11 it is below 1/300
while the CMA adapts, but up to 1/95 at the hand-set taps.

Method
------

The measurement script runs the model at ``N_TAPS = 4``, with ``MU_CO = MU_CR = 4`` and ``LEAK`` 4::

    python3 model/measure_penalty.py

It takes about 70 s with its default of two processes. Each run has 3000 vectors, and the means are
taken over the last 1500. For an output level ``A`` per component, ``R`` is ``2 A^2`` and
``ERROR_SHIFT`` is ``round(3 log2 A - 5.75)``.

For each vector we take the CMA update of its penalty tap, ``rnd(G[t], mu)``, and its penalty step
``p``, both as complex magnitudes in accumulator steps. Steps that round to 0 count. The ratio is mean
``|p|`` over ``2N`` times mean ``|rnd(G[t], mu)|``, which is the penalty per tap and vector against the
CMA update. At the hand-set taps the script also gives the specification's form before either step is
rounded, with ``E|y d conj(x)|`` taken from the tree sum as ``2^(ERROR_SHIFT + 1) E|G|``.

Two kinds of operating point were run:

- Adapting, on the workload's kind of stimulus: dual-polarization QPSK at T/2 with midpoint samples,
  rotated by 25 degrees with a phase of 40 degrees, noise at 1/16 of the amplitude, from the reset
  spike with ``ADAPT`` and ``PENALTY`` set. The source amplitude is ``A`` up to 17 and the filter
  supplies the rest. Each ``BETA`` is a run of its own. This covers levels 6 to 24 only, because above
  24 the CMA does not reach the level (see below).
- Taps set by hand, at every level. Each vector holds one QPSK symbol per polarization on all 16
  samples, rotated as above or not at all, with noise at 1/16 of the amplitude. Each filter's four taps
  are written equal, summing to ``g`` times the inverse of the rotation, with the gain ``g`` chosen to
  give the level. ``ADAPT`` is clear, so the taps stay where they were written while both updates are
  computed. The taps do not move, so ``P`` does not depend on ``BETA``, and ``p`` at every ``BETA`` is
  taken from the same ``P`` by the model's own step function. The rotated points use a source
  amplitude of up to 17 and reach 64. The unrotated points use up to 24 and reach 64, and the top point
  has a source of 31 and every ``h_xx`` tap at 127, which gives 123.

Results
-------

At ``BETA`` 0:

.. list-table::
   :header-rows: 1

   * - A
     - Adapting: mean ``|CMA|``
     - mean ``|p|``
     - ratio
     - By hand, 25 degrees: mean ``|CMA|``
     - mean ``|p|``
     - ratio
     - By hand, 0 degrees: mean ``|CMA|``
     - mean ``|p|``
     - ratio
   * - 6
     - 2.79
     - 172.8
     - 7.74
     - 2.27
     - 402.9
     - 22.2
     - 2.22
     - 317.4
     - 17.8
   * - 8
     - 4.59
     - 293.6
     - 8.00
     - 3.80
     - 632.3
     - 20.8
     - 3.49
     - 500.0
     - 17.9
   * - 12
     - 6.19
     - 386.0
     - 7.79
     - 4.68
     - 807.0
     - 21.6
     - 4.25
     - 635.9
     - 18.7
   * - 16
     - 11.68
     - 646.6
     - 6.92
     - 7.03
     - 1277.6
     - 22.7
     - 6.58
     - 1004.4
     - 19.1
   * - 24
     - 8.48
     - 521.7
     - 7.69
     - 6.11
     - 1148.9
     - 23.5
     - 8.14
     - 1268.3
     - 19.5
   * - 32
     - not converged
     -
     -
     - 7.27
     - 1386.3
     - 23.9
     - 10.17
     - 1551.8
     - 19.1
   * - 64
     - not converged
     -
     -
     - 7.07
     - 1353.2
     - 23.9
     - 9.64
     - 1480.3
     - 19.2
   * - 127
     - not converged
     -
     -
     - not reached
     -
     -
     - 9.17 (at 123)
     - 1572.5
     - 21.4

Before ``p`` and the CMA update are rounded, the specification's form gives the same figures within 5%
at the hand-set taps (18.6 against 17.8 at 6 without rotation, 21.4 at 123).

The ratio at every ``BETA``, adapting and by hand without rotation:

.. list-table::
   :header-rows: 1

   * - BETA
     - Adapting, A = 6
     - 8
     - 12
     - 16
     - 24
     - By hand, A = 6
     - 8
     - 12
     - 16
     - 24
     - 32
     - 64
     - 123
   * - 0
     - 7.74
     - 8.00
     - 7.79
     - 6.92
     - 7.69
     - 17.8
     - 17.9
     - 18.7
     - 19.1
     - 19.5
     - 19.1
     - 19.2
     - 21.4
   * - 1
     - 4.14
     - 4.77
     - 5.02
     - 4.98
     - 4.72
     - 8.92
     - 8.95
     - 9.36
     - 9.54
     - 9.73
     - 9.54
     - 9.60
     - 10.7
   * - 2
     - 2.11
     - 2.50
     - 2.76
     - 2.97
     - 2.55
     - 4.46
     - 4.48
     - 4.68
     - 4.77
     - 4.87
     - 4.77
     - 4.80
     - 5.36
   * - 3
     - 1.06
     - 1.26
     - 1.41
     - 1.58
     - 1.30
     - 2.23
     - 2.24
     - 2.34
     - 2.39
     - 2.43
     - 2.38
     - 2.40
     - 2.68
   * - 4
     - 0.524
     - 0.634
     - 0.707
     - 0.797
     - 0.654
     - 1.12
     - 1.12
     - 1.17
     - 1.19
     - 1.22
     - 1.19
     - 1.20
     - 1.34
   * - 5
     - 0.264
     - 0.318
     - 0.351
     - 0.400
     - 0.328
     - 0.558
     - 0.559
     - 0.585
     - 0.596
     - 0.608
     - 0.596
     - 0.600
     - 0.669
   * - 6
     - 0.132
     - 0.159
     - 0.176
     - 0.201
     - 0.164
     - 0.279
     - 0.280
     - 0.293
     - 0.298
     - 0.304
     - 0.298
     - 0.300
     - 0.335
   * - 7
     - 0.066
     - 0.081
     - 0.089
     - 0.101
     - 0.082
     - 0.137
     - 0.139
     - 0.145
     - 0.149
     - 0.152
     - 0.149
     - 0.150
     - 0.167
   * - 8
     - 0.029
     - 0.040
     - 0.045
     - 0.050
     - 0.041
     - 0.067
     - 0.068
     - 0.071
     - 0.073
     - 0.075
     - 0.074
     - 0.074
     - 0.083
   * - 9
     - 0.0061
     - 0.0156
     - 0.0207
     - 0.0249
     - 0.0200
     - 0.034
     - 0.034
     - 0.035
     - 0.036
     - 0.037
     - 0.036
     - 0.037
     - 0.041
   * - 10
     - 0.0001
     - 0.0024
     - 0.0047
     - 0.0107
     - 0.0073
     - 0.0147
     - 0.0169
     - 0.0177
     - 0.0178
     - 0.0183
     - 0.0178
     - 0.0181
     - 0.0203
   * - 11
     - 0
     - 0
     - 0.0002
     - 0.0017
     - 0.0009
     - 0.0016
     - 0.0060
     - 0.0078
     - 0.0091
     - 0.0093
     - 0.0090
     - 0.0090
     - 0.0102

The rotated hand-set points fall the same way, from 20.8 to 23.9 at ``BETA`` 0 to 0.0008 to 0.0105 at
``BETA`` 11. The ratio halves with each step of ``BETA`` until ``p`` comes within a few steps of 0,
and then it falls faster. At a level of 6 this begins at ``BETA`` 8.

The operating points behind the figures:

.. list-table::
   :header-rows: 1

   * - Point
     - Output level reached
     - Modulus error
     - Errors at 0
     - Mean ``|r_0|``
   * - adapting, penalty clear, A = 6 to 24
     - 5.2 to 21.7
     - 21 to 30%
     - 1.3 to 3.7%
     - 8.8 to 150
   * - adapting, ``BETA`` 0, A = 6 to 24
     - 5.3 to 22.0
     - 28 to 31%
     - 1.2 to 2.7%
     - 9.2 to 159
   * - by hand, 25 degrees, A = 6 to 64
     - 5.6 to 60.1
     - 12 to 13%
     - 7 to 61%
     - 11 to 1287
   * - by hand, 0 degrees, A = 6 to 64
     - 5.6 to 59.8
     - 11 to 13%
     - 7 to 68%
     - 11 to 1283
   * - by hand, 0 degrees, A = 123
     - 113.4
     - 11%
     - 21%
     - 4612

Findings
--------

The weight follows the level as the specification expects. At the hand-set taps, from 6 to 123, the
ratio at any ``BETA`` up to 8 changes by less than a factor of 1.25 for either rotation. The adapting
ratio from 6 to 24 changes by less than a factor of 1.6 at any ``BETA`` up to 7.

Its size at ``BETA`` 0 contradicts the specification. The factor 8 was to put ``BETA`` 0 at the CMA
update's order, but the penalty is 6.9 to 8.0 times the CMA update while adapting and 17.8 to 23.9
times at the hand-set taps. The order of the CMA update (0.52 to 3.0) is reached at ``BETA`` 3 and 4.
While adapting at ``BETA`` 0 the penalty also disturbs the taps: at a level of 16 the CMA update doubles
(11.7 against 5.6 with the penalty clear), the modulus error rises from 21 to 31%, and 3.7% of the
errors saturate. From ``BETA`` 3 on, the operating point matches the run with the penalty clear.

The hand-set ratio is 2.2 to 3.5 times the adapting one. The CMA update grows with the modulus error,
while the penalty follows the noise of ``r_0``, which ``LEAK`` sets. Constant vectors carry no
interference from the midpoint samples, so the hand-set modulus error is 11 to 13% against 21 to 31%
while adapting, and ``|r_0|`` differs by less than 30%. The absolute weight therefore depends on the
traffic and on how far the CMA has converged.

At ``BETA`` 11 the penalty is at most 0.0017 of the CMA update while adapting, which is below the
1/300 stated before. At the hand-set taps it is 0.0042 to 0.0105 (up to about 1/95) at levels of 8 and
more, above that figure, and only at a level of 6 below it. Whether about 1% of the CMA update is
negligible was not tested.

Compared with the previous rule, the penalty now weighs 4.4 to 7.2 times more at ``BETA`` 0. That is
less than the factor 8, mostly because the penalty's own disturbance raises the CMA update. The figures
of the earlier rules come from the earlier version of this record, which gave mean ``|p|`` over mean
``|rnd(G, mu)|``, and are divided by ``2N`` = 8 here to match the ratio above. They were not run
again:

.. list-table::
   :header-rows: 1

   * - Rule, adapting at ``BETA`` 0
     - A = 6
     - 8
     - 12
     - 16
     - 24
   * - fixed shifts, ``r_d = sat(rnd(rho_d, 4), 8)``
     - 0.001
     - 0.019
     - 0.096
     - 0.21
     - 0.65
   * - ``rnd(P, ERROR_SHIFT + mu + BETA)``, integer average
     - 1.07
     - 1.27
     - 1.41
     - 1.58
     - 1.30
   * - ``rnd(8 P, ERROR_SHIFT + mu + BETA)``, 15 fraction bits
     - 7.74
     - 8.00
     - 7.79
     - 6.92
     - 7.69

What was not measured
---------------------

A level of 127 was not reached at all. Four taps of 127/128 on samples of at most 31 give 123, so the
top point is 123, where 31.5% of the input parts are clamped by the 6-bit range and 18% of the output
parts saturate.

Above 24 only the hand-set taps were measured. Adapting with the penalty clear, the CMA reached mean
output levels of 27.1, 36.1 and 33.3 for targets of 32, 64 and 127, with taps at their limit of 127 and
modulus errors of 32, 55 and 90%. At 32 to 123 the penalty's effect on the taps, and the CMA's response
to it, were therefore not measured. The hand-set stimulus is a flat channel whose only impairments are
noise and symbol 0 of each vector, whose window reaches into the previous vector.

Not run: ``N_TAPS`` of 2 and 3, steps other than 4, ``LEAK`` other than 4, other seeds, rotations and
noise levels. The RTL was not run against the new rule.
