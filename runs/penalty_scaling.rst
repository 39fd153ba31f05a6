Penalty scaling on the workload
===============================

The penalty step is now ``p = sat(rnd(P, ERROR_SHIFT + mu + BETA), 16)`` of an exact ``P``, formed from
the averages ``rho_d`` as they were before the vector's own update. The CMA update of a tap is divided by
``2^(ERROR_SHIFT + 5 + mu)``, so both carry the same shifts and ``BETA`` should weigh the penalty against
the CMA update in the same way at every signal level. We measured that weight in the reference model.

The old rule shifted ``P`` by fixed amounts (``r_d = sat(rnd(rho_d, 4), 8)``, then 9 bits, then
``BETA``) that did not follow ``ERROR_SHIFT``. Once ``ERROR_SHIFT`` is set for the level, the CMA update
no longer grows with the level but the old penalty did. At BETA 0 the old penalty was 0.8% of the CMA
update at an output level of 6 and 5.2 times it at 24, so no single range of ``BETA`` served every level.

Method
------

The measurement script runs the model at ``N_TAPS = 4`` on the workload's kind of stimulus:
dual-polarization QPSK at T/2 with midpoint samples, rotated by 25 degrees with a phase of 40 degrees,
and noise at 1/16 of the amplitude. For an output level ``A`` per component, ``R`` is ``2 A^2`` and
``ERROR_SHIFT`` is ``round(3 log2 A - 5.75)``, which gives the cases' 2 at a level of 6 and 6 at 16. The
source amplitude is ``A`` up to 17, and the filter supplies the rest of the gain. The largest received
sample is 30, so no sample is clipped (the script stops otherwise). ``MU_CO`` and ``MU_CR`` are 4,
``LEAK`` is 4, and ``ADAPT`` and ``PENALTY`` are set. Each run has 3000 vectors and the means are taken
over the last 1500.

For each vector we take the CMA update of its penalty tap, ``rnd(G[t], mu)``, and its penalty step
``p``, both as complex magnitudes in accumulator steps. Across the reached levels the errors were
saturated in at most 0.1% of parts and zero in 1.3 to 3.7%.

::

    python3 model/measure_penalty.py

It takes about 90 s with its default of two processes.

Results
-------

Mean ``|p|`` over mean ``|rnd(G, mu)|`` of the penalty tap at BETA 0. The old rule's figures come from
the model before this change, run by the same script with ``p = rnd(P, BETA)``:

.. list-table::
   :header-rows: 1

   * - Rule
     - A = 6
     - 8
     - 12
     - 16
     - 24
   * - old
     - 0.008
     - 0.155
     - 0.770
     - 1.70
     - 5.19
   * - new
     - 8.59
     - 10.15
     - 11.30
     - 12.66
     - 10.42

The new rule's ratio at every ``BETA``:

.. list-table::
   :header-rows: 1

   * - BETA
     - A = 6
     - 8
     - 12
     - 16
     - 24
   * - 0
     - 8.59
     - 10.15
     - 11.30
     - 12.66
     - 10.42
   * - 1
     - 4.26
     - 5.07
     - 5.66
     - 6.39
     - 5.25
   * - 2
     - 2.12
     - 2.55
     - 2.82
     - 3.20
     - 2.62
   * - 3
     - 1.07
     - 1.27
     - 1.41
     - 1.60
     - 1.31
   * - 4
     - 0.53
     - 0.65
     - 0.71
     - 0.81
     - 0.66
   * - 5
     - 0.24
     - 0.32
     - 0.36
     - 0.40
     - 0.33
   * - 6
     - 0.051
     - 0.125
     - 0.167
     - 0.200
     - 0.160
   * - 7
     - 0.002
     - 0.019
     - 0.037
     - 0.085
     - 0.059
   * - 8
     - 0
     - 0
     - 0.002
     - 0.013
     - 0.007
   * - 9 to 11
     - 0
     - 0
     - 0
     - 0
     - 0

The same runs, with the penalty clear and at BETA 0:

.. list-table::
   :header-rows: 1

   * - A
     - Output level reached
     - Modulus error
     - Mean ``|rnd(G, mu)|``
     - Mean ``|p|`` at BETA 0
     - Mean ``|rho_0|``, clear / BETA 0
     - ``|mean c_0|``, clear / BETA 0
   * - 6
     - 5.2
     - 30%
     - 2.37
     - 20.5
     - 8.8 / 8.9
     - 0.9 / 0.8
   * - 8
     - 7.2
     - 26%
     - 3.27
     - 33.7
     - 16.8 / 16.8
     - 1.5 / 1.1
   * - 12
     - 11.0
     - 24%
     - 3.81
     - 43.9
     - 38.9 / 39.2
     - 4.0 / 2.5
   * - 16
     - 15.0
     - 21%
     - 5.55
     - 72.1
     - 72.4 / 73.0
     - 7.9 / 3.7
   * - 24
     - 21.7
     - 26%
     - 5.68
     - 60.0
     - 149.9 / 150.9
     - 15.6 / 10.0

At every level from 6 to 24 the ratio is 8.6 to 12.7 at BETA 0 and halves with each step of ``BETA`` up
to 5. It is of the CMA update's order (0.5 to 1.6) at BETA 3 and 4, and below 2% from BETA 8 on. Over
the levels it changes by less than a factor of 1.7 at any ``BETA`` up to 5. The claim of the
specification holds over this range. Below a step of about one, ``p`` rounds to 0 and the ratio falls
faster than a half per step.

At convergence the penalty has little to remove. The sources are independent and CMA separates them, so
the correlation over the window, ``|mean c_0|``, is about 1.5% of the mean ``|y|^2``. The leaky average
``rho_0`` is mostly its own noise (about 15% of ``|y|^2`` at LEAK 4), and its mean magnitude is the same
with and without the penalty. The penalty's steps follow that noise. At BETA 0 they are ten times the
CMA update, yet the output level and the modulus error are unchanged, and the window's correlation falls
by 11 to 53%.

What was not measured
---------------------

The claim was not shown above a level of 24. We ran 32, 64 and 127, and the CMA reached mean output
levels of 27.1, 36.1 and 33.3 per component, with the centre ``h_xx`` taps at their limit of 127 and
modulus errors of 32, 55 and 90%. Those loops do not converge to the level, and their ratios at BETA 0
(8.0, 2.6 and 0.23) are not a measure of the claim. From samples of at most 31 a level of 127 needs a
gain above 4, and a filter's four taps sum to at most 3.97, so only a stimulus that adds both inputs
coherently could get there. No stimulus that reaches the top of the range at convergence was found, and
the claim stays unverified from 32 to 127.

Not run: ``N_TAPS`` of 2 and 3, steps other than 4, ``LEAK`` other than 4, other seeds, rotations and
noise levels, and a start from mixed taps on this stimulus. The RTL was not run against the new rule. On
the constant vectors of case ``penalty_imbalance``, with unequal input powers, CMA on its own pulls the
cross taps up, and the penalty outweighs that pull only at BETA 0 at four taps (at BETA 1, ``|rho_0|``
ends at 1.7 times its first quarter against 2.1 with the penalty clear).
