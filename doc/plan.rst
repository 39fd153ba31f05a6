Satinwood-MIMO plan
===================

Satinwood-MIMO is the adaptive 2x2 polarization equalizer for one 8.8 GBd subcarrier of the metro
coherent DSP. It runs at 1.1 GHz (909 ps) and takes 16 T/2-spaced samples per polarization per cycle, so
each cycle gives 8 symbols per polarization. It is an ASAP7 hard macro with no memories, built as a top
level, ``satinwood_mimo``, around 16 copies of one hardened tile, ``mimo_tile``. From release 1.7 the same
layouts also serve a 1.2 GHz speed grade (833 ps) for 9.6 GBd subcarriers, with the same function cycle
for cycle (section "1.2 GHz grade").

Tile (r, k) gives symbol k (0 to 7) of output row r. Row 1 is output X and row 2 output Y. Each tile runs
a T/2-spaced FIR with ``N = N_TAPS`` complex taps per filter over both input polarizations, then the CMA
error and the partial gradients of its own taps. Row 1's taps are adapted by CMA. Row 2's taps are
derived from them at every update, so the response stays paraunitary and both outputs can't lock onto
one polarization. The top holds the input windows, the output registers, the gradient tree, a
cross-correlation penalty, the tap accumulators and their broadcast, and the configuration ring.

The ports, registers, ring protocol and resets are given in the interface specification. This document
gives the numerics, the pipeline, the floorplan, the clocks and the power plan.

Numerics
--------

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Two operations reduce every width in the design:

- ``rnd(x, s)`` rounds half up: ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``x`` for ``s = 0``.
- ``sat(x, w)`` saturates symmetrically to ``w`` bits: it clamps ``x`` to ``-(2^(w-1) - 1)`` ...
  ``2^(w-1) - 1``.

Floor truncation would push every tap steadily negative, and a wrapped error would reverse the update at
full-scale outputs. Symmetric saturation makes every negation and conjugation exact. Complex values are
written ``a = a.i + j a.q``, and ``conj(a) = a.i - j a.q``. A complex product is
``(a.i b.i - a.q b.q) + j (a.i b.q + a.q b.i)``, formed at full width.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits (I and Q each)
     - Meaning
   * - sample ``x``
     - 6, -32 to +31
     - integer input step
   * - tap in use ``h``
     - 8, -127 to +127
     - sign and 7 fraction bits, value ``h / 128``
   * - accumulator ``a``
     - 16, -32767 to +32767
     - tap in use is ``a`` / 256
   * - filter sum ``S``
     - ``15 + ceil(log2(2N))``
     - full width, in units of 1/128 input step
   * - symbol ``y``
     - 8, -127 to +127
     - integer output step, equal to an input step
   * - squared modulus ``|y|^2``
     - 15, unsigned
     - ``y.i^2 + y.q^2``
   * - modulus ``R``
     - 16, unsigned
     - the ``MODULUS`` register
   * - CMA difference ``d``
     - 18
     - ``R - |y|^2``
   * - error product ``E``
     - 24 (real)
     - ``y.i d`` and ``y.q d``
   * - error ``e``
     - 8, -127 to +127
     - ``sat(rnd(E, ERROR_SHIFT), 8)``
   * - partial gradient ``g``
     - 8, -127 to +127
     - ``sat(rnd(e conj(x), 5), 8)``
   * - gradient total ``G``
     - 12
     - sum of 16 partial gradients, exact
   * - correlation ``c``
     - 16, -32258 to +32258
     - see below
   * - average ``rho``
     - 32, 15 fraction bits
     - see below
   * - penalty sum ``P``
     - 33, exact
     - see below
   * - penalty step ``p``
     - 16, -32767 to +32767
     - see below

Filter
~~~~~~

Symbol ``k`` uses samples ``2k + 2 - N`` to ``2k + 1`` of each polarization, oldest first, as
``n = 0`` to ``N - 1``. A negative index is a sample of the previous valid vector, counted back from its
sample 15, so the top keeps the last ``N - 2`` samples of each polarization (none for ``N = 2``). Each
sample feeds at most two symbols.

Tile (1, k) filters with ``co = X`` and ``cr = Y``. Tile (2, k) gets the windows swapped, so
``co = Y`` and ``cr = X``. All 16 tiles are the same netlist.

::

    S = sum over n of tap_co[n] * win_co[n] + tap_cr[n] * win_cr[n]
    y = sat(rnd(S, 7), 8)

Row 1 uses ``tap_co = h_xx`` and ``tap_cr = h_xy``. Row 2 uses the derived taps::

    h_yy[n] = conj(h_xx[N-1-n])
    h_yx[n] = -conj(h_xy[N-1-n])

The taps in use are ``h = max(floor(a / 256), -127)`` of each accumulator, I and Q alike.

CMA error and partial gradients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    d        = R - (y.i^2 + y.q^2)
    E        = y * d                  (I and Q each, exact)
    e        = sat(rnd(E, ERROR_SHIFT), 8)
    g_co[n]  = sat(rnd(e * conj(win_co[n]), 5), 8)
    g_cr[n]  = sat(rnd(e * conj(win_cr[n]), 5), 8)

The error can't wrap. ``E`` is exact in 24 bits, and saturation keeps its sign at every shift. At
``y = -127 - j127`` and ``R = 0``, ``E`` is +4,096,766 in I and Q, and ``e`` is positive.

Gradient tree and the row-2 fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row 2's outputs are functions of the same taps, so their gradients are folded into the update of row 1's
taps. For ``m = 0`` to ``N - 1``::

    G_xx[m] = sum over k of g_co(1,k)[m] + conj(g_co(2,k)[N-1-m])
    G_xy[m] = sum over k of g_cr(1,k)[m] - conj(g_cr(2,k)[N-1-m])

Every tile's error and gradient logic contributes, so the update averages over 16 gradients. The sums
are exact: 16 values of at most 127 need 12 bits.

Cross-correlation penalty
~~~~~~~~~~~~~~~~~~~~~~~~~

On each valid vector the top correlates output X of symbol 4 with output Y of symbols 5, 4 and 3 (lags
``d = -1, 0, +1``). Here ``X_k[n]`` and ``Y_k[n]`` are the window samples of symbol ``k``, and
``yx = y(1,4)``, ``yy_d = y(2, 4-d)``::

    c_d    = yx * conj(yy_d)                                 (exact, 16 bits)
    r_d    = rnd(rho_d, 15)                                  (the average before this vector's update)
    rho_d  = rho_d + rnd(2^15 c_d - rho_d, LEAK)             (every valid vector)

Symbols never take -128, so ``|c_d|`` is at most 2 x 127 x 127 = 32,258 in I and Q. The average keeps 15
fraction bits, so its step vanishes only within half an LSB of ``c`` at every ``LEAK`` from 0 to 15. A
step never overshoots, so ``|rho_d|`` stays below 2^30 and needs no saturation, and ``r_d`` stays within
the range of ``c``. The average is a one-cycle loop, because a vector may arrive in every cycle. It holds
one subtraction, the shift by ``LEAK`` with its rounding constant added beforehand, and one addition.
``LEAK`` is taken with ``c_d`` at stage 8. The averages reset to 0 with the core, and no action changes
them.

The penalty is the stochastic gradient of the sum of ``|rho_d|^2`` over the row-1 taps. Row 2 depends
on the same taps, so both terms are kept::

    T_xx[m]_d = conj(X_4[m]) * yy_d + conj(yx) * Y_(4-d)[N-1-m]
    T_xy[m]_d = conj(Y_4[m]) * yy_d - conj(yx) * X_(4-d)[N-1-m]
    P[t]      = sum over d of r_d * T[t]_d                   (exact)

Keeping only the first term pushes one set of taps the wrong way whenever the input powers differ. The
penalty reads the averages from before the current vector's update, so that the vector's own product
``c_d``, which is correlated with its own terms ``T``, does not bias the gradient. The penalty is formed
for one tap per valid vector, in turn. A counter ``t`` starts at 0 after a core reset, selects tap ``t``
for the current vector, and steps to ``(t + 1) mod 2N`` after each valid vector, counted where the
windows enter the correlation at stage 3. No action changes it. Tap index ``t < N`` is ``h_xx[t]`` and
``t >= N`` is ``h_xy[t - N]``. Products, rounding and saturation act on I and Q separately.

``|T|`` is at most 16,256 in I and Q (four products of a 6-bit sample and an 8-bit symbol), and
``|r_d|`` at most 32,258, so each of the three products is below 2^30 in I and Q and ``P`` below 2^32:
it is exact in 33 bits and is never saturated before its shift.

Penalty scaling
~~~~~~~~~~~~~~~

The CMA gradient of a tile, ``y d conj(x)``, reaches the accumulators divided by
``2^(ERROR_SHIFT + 5 + mu)``, summed over the 16 tiles. Both it and the penalty's ``r_d T`` grow as the
cube of the output level times the input level, since ``d`` and ``rho`` are squares of the output and
``T`` is a product of an output and an input. ``ERROR_SHIFT`` is the field that matches the first to the
signal level, so the penalty takes the same shift and the same step::

    p = sat(rnd(8 P[t], ERROR_SHIFT + mu + BETA), 16)

with ``mu`` the step of tap ``t``: ``MU_CO`` for ``h_xx`` and ``MU_CR`` for ``h_xy``. ``8 P`` is exact in
36 bits. The shift is at most 23 + 11 + 11 = 45, and ``rnd`` of ``8 P`` is 0 for any shift of 36 or more.
``BETA`` stores at most 11.

Per update, the CMA step of a tap is about ``E[y d conj(x)] / 2^(ERROR_SHIFT + 1 + mu)``, and a tap takes
the penalty in one vector of ``2N``. Averaged over those vectors, the penalty weighs
``(8 / N) 2^-BETA E[P] / E[y d conj(x)]`` against the CMA update, whatever the signal level and the
step. The factor 8 is ``2N`` at ``N = 4``, and it gives ``BETA`` some room above the CMA update's
order, which the case ``penalty_imbalance`` needs to decorrelate outputs that start strongly coupled. In
the model at ``N = 4``, the weight at ``BETA`` = 0 came to 6.9 to 8.0 while the CMA adapted on
the workload's kind of traffic at output amplitudes of 6 to 24 per component, and to 17.8 to 23.9 at
taps set by hand for amplitudes of 6 to 123, the largest that four taps give from 6-bit samples. That is
about an order above the CMA update, whose order is reached at ``BETA`` 3 and 4 (0.52 to 3.0). The
weight halves with each step of ``BETA`` until ``p`` nears 0. At ``BETA`` = 11 it is at most 0.0017
while adapting and up to 0.0105 at the hand-set taps, a penalty of 1% or less of the CMA update. The
range of ``BETA`` thus reaches from that to one of the CMA update's order, and beyond it. The method and the figures are in the run record
"Penalty weight against the CMA update".

A shift of its own can't serve. Once ``ERROR_SHIFT`` is set for the signal level, the CMA update no
longer grows with the level, while ``P`` still grows as the cube of the output amplitude: by about 2^13
from an amplitude of 6 to one of 127 per component. Added to the range from a negligible penalty to one
of the CMA update's order, that is more than the 12 values of ``BETA`` span.

Update
~~~~~~

The update of each accumulator, for ``mu = MU_CO`` on ``h_xx`` and ``mu = MU_CR`` on ``h_xy``::

    a = sat(a + rnd(G, mu) - p, 16)
    p = sat(rnd(8 P[t], ERROR_SHIFT + mu + BETA), 16)   for the vector's penalty tap t, when PENALTY is set
    p = 0                                                for every other tap, or when PENALTY is clear

It happens in each cycle in which the gradient valid reaches the accumulators and ``ADAPT`` is set in
the core's configuration. The gradient valid is the sample valid AND ``ADAPT``, formed where the error is
computed and carried on an ungated valid chain. The accumulators AND it with ``ADAPT`` again, so updates
stop in the first cycle in which a set with ``ADAPT`` = 0 is in force, and gradients in flight are
discarded. From release 1.6 the accumulators also take ``ADAPT`` out of that AND while ``HELD`` is set
(ECO 2, the interface specification's section "Hold on saturation"). The tiles' gradient valid and the
core's copy of ``ADAPT`` are left as they are.

An action replaces that cycle's update. The accumulators reset to a spike, because all-zero taps are a
fixed point of CMA. For odd ``N``, ``a_xx[(N-1)/2].i = 0x7F00``. For even ``N``, ``a_xx[N/2-1].i`` and
``a_xx[N/2].i`` are 0x4000, so the response is centred between the two middle taps, and row 2, whose
taps are mirrored, has the same delay. Every other accumulator,
I and Q, is 0.

Step size
~~~~~~~~~

The update is a delayed LMS. A sample at the input port changes the taps in use 17 cycles later. For a
delayed LMS with delay ``D``, the loop is stable while ``mu_eff * lambda_max < 2 sin(pi / (2 (2D + 1)))``,
about ``1.5 / D`` (0.090 at ``D = 17``), with ``mu_eff`` the step in tap units per unit of
``e conj(x)`` and ``lambda_max`` the largest eigenvalue of the input's covariance. One accumulator step
is 1/32768 of a tap, so ``mu_eff`` is ``16 * 2^-(mu + 5 + ERROR_SHIFT) / 32768`` per unit of
``y (R - |y|^2) conj(x)``, over the 16 gradients of an update. The generated cases adapt stably at ``MU``
of 4 and 5 (QPSK of amplitude 6 to 24 per component, ``R`` near the mean
``|y|^2``, ``ERROR_SHIFT`` of 2 to 9). Smaller shifts were not run. The tree's full scale is ``2^11``, so
``mu`` of 11 turns the largest gradient into one accumulator step, and ``mu`` is limited to 11.

Pipeline and latency
--------------------

Stages are register stages counted from the input register that captures the port. A result is in use
in the cycle after its stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - I/O path
     - Loop path
     - Place
   * - 1
     - input register
     - same
     - west strip
   * - 2
     - column window register
     - same
     - spine
   * - 3
     - window register
     - same
     - tile
   * - 4
     - complex products
     - same
     - tile
   * - 5
     - full-width sum
     - same
     - tile
   * - 6
     - round, saturate, symbol register
     - same
     - tile
   * - 7
     - collection register
     - ``d = R - |y|^2``
     - spine, tile
   * - 8
     - output register
     - error product ``E``
     - east strip, tile
   * - 9
     - 
     - error ``e``
     - tile
   * - 10
     - 
     - partial gradients ``g``
     - tile
   * - 11
     - 
     - tree level 1: both rows of a column pair
     - spine
   * - 12
     - 
     - tree level 2: each half
     - spine
   * - 13
     - 
     - tree level 3: total, ``rnd(G, mu)``
     - spine centre
   * - 14
     - 
     - accumulators
     - spine centre
   * - 15
     - 
     - broadcast register, row 2 derived
     - spine centre
   * - 16
     - 
     - column tap register
     - spine
   * - 17
     - 
     - tile tap register
     - tile

The I/O latency is 8 cycles against the specification's 9. The loop is 17 cycles against its 20. The
penalty path runs beside stages 8 to 13: ``c_d`` and the terms ``T`` at 8, ``rho`` and ``r_d`` (the
average before the update) at 9, the products ``r_d T`` at 10, ``P`` at 11, ``P`` with its shift amount at
12 and ``p`` at 13. It joins at stage 14 with the gradient of the same vector. ``ERROR_SHIFT``, ``MU_CO``,
``MU_CR``, ``BETA`` and ``PENALTY`` are taken for the penalty two cycles before the update, as the
accumulators take ``mu``. The error of the same vector takes ``ERROR_SHIFT`` at stage 9. The tap index
``t`` and the penalty's valid travel with ``p`` and reach the accumulators with the gradient of the
same vector.

At the ports the loop shows as the first output changed by a sample through the taps. It appears 22 cycles
after the sample, which is the loop plus the 5 forward stages from the tap register to the output port
(stages 4 to 8). The testbench prints the port figure, and prints ``loop_cycles`` as that figure minus 5.

Tile ports
----------

All tile ports are on the tile's spine-facing edge. Widths are for general ``N``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, registered at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - the tile's scan chain
   * - ``win_vld``
     - in
     - 1
     - the windows are valid
   * - ``win_co``, ``win_cr``
     - in
     - ``12N`` each
     - window samples, ``n = 0`` in bits 11:0
   * - ``tap_vld``
     - in
     - 1
     - the taps changed
   * - ``tap_co``, ``tap_cr``
     - in
     - ``16N`` each
     - taps in use, tap ``n`` in bits ``16n +: 16``, I in the low byte
   * - ``cfg_adapt``, ``cfg_modulus``, ``cfg_error_shift``
     - in
     - 1, 16, 5
     - the core's ``ADAPT``, ``R`` and ``ERROR_SHIFT``, quasi-static
   * - ``sym_vld``, ``sym``
     - out
     - 1, 16
     - the symbol, from stage 6
   * - ``grd_vld``
     - out
     - 1
     - the gradient valid, from stage 10
   * - ``grd_co``, ``grd_cr``
     - out
     - ``16N`` each
     - partial gradients, ``n`` in bits ``16n +: 16``, I in the low byte

At ``N = 4`` that is 399 signal pins.

The tile's window register (stage 3) loads on ``win_vld``, and its tap register (stage 17) on ``tap_vld``.
Both load in every cycle of ``rst``. The window is delayed inside the tile to meet the error at stage 9.
The gradient valid is formed at stage 8 as the stage-7 valid AND ``cfg_adapt``.
The tile registers its configuration inputs at its edge, so they are in use one cycle after the top's copy
changes.

Top structure
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds
   * - input stage
     - input registers, window history, column window registers (stages 1 and 2)
   * - tiles
     - 16 ``mimo_tile`` instances, row 1 ``u_tile_1_k``, row 2 ``u_tile_2_k``
   * - output stage
     - collection and output registers (stages 7 and 8)
   * - gradient tree
     - stages 11 to 13 with the row-2 fold and the step shift
   * - correlation
     - window delay to stage 7, ``c``, ``rho``, ``T``, ``P`` and ``p``
   * - tap accumulators
     - stage 14, actions, snapshot words, the reset spike
   * - tap broadcast
     - stages 15 and 16, row 2 derivation
   * - ring node
     - ring word register, configuration registers, transfer registers, handshakes' ring side
   * - core configuration
     - the core's copy of the configuration and the handshakes' core side
   * - reset control
     - synchronizers and distribution of both resets, and each reset's copy in the other domain

Clock gates and synchronizers are wrapper modules, ``clock_gate`` and ``sync_2ff``. Clock gating
follows the data. The tile's pipeline stages are gated by their own valid, the stages after the error
by the gradient valid, and the top's registers by the sample valid, the gradient valid, the penalty's
valid, the ring's write enables and the transfers of the handshakes. A gate therefore passes the clock
only in cycles that bring its registers new data. Once the samples, the ring accesses and the resets
have stopped and the pipelines and handshakes have drained, every gate is closed.

Every clock gate takes ``scan_en`` as its test enable, and its enable includes its domain's reset,
because the flip-flops have only synchronous resets and a closed gate would hold a register through
reset. Every gate therefore passes the clock in every cycle of its domain's reset. The snapshot words
are the exception. Their gate opens only for an accepted snapshot, and they have no reset. ECO 1 of
release 1.4 puts the copy of the saturation flag behind the same gate, with no reset. Its sticky flag is
one register on the free-running clock, beside the stage-14 valid that marks the cycles it counts.

Resets
------

Each reset is synchronized by two plain flip-flops of its own clock and then distributed through
registered stages, because ASAP7 has no scan flip-flop with an asynchronous reset.

- ``rst_n``: two synchronizer stages, then ``core_reset`` for the top's logic, then one register a column
  that drives the tiles' ``rst``.
- ``ring_rst_n``: two synchronizer stages, then ``ring_reset``.
- ``core_reset`` is synchronized into the ring domain, and ``ring_reset`` into the core domain, by
  ``sync_2ff``. Both sides of every handshake are held at rest while either domain is in reset.

The core reset's minimum length of 64 cycles covers its synchronizer and distribution (4 cycles), the
stages from the accumulators to the tile tap registers (3 cycles), and 4 ring cycles of 10 ns, in
which the ring sees the reset and brings its handshakes to rest: 44 core cycles at 909 ps and 49 at the
1.2 GHz grade's 833 ps, so 51 and 56 cycles in all, both within 64. The ring reset's 8 ring cycles cover its
own 3 stages and the core's synchronizer of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 909 ps
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns

The uncertainty is 27 ps for setup and 8 ps for hold in every mode. The clocks are asynchronous, and
every crossing goes through ``sync_2ff`` or is qualified by one. The data that crosses (transfer register,
action register, snapshot words, from ECO 1 the copy of the saturation flag, and from ECO 2 the transfer
register's bit of ``HOLD_ON_SATURATION`` and the copy of ``HELD``) is held stable by its four-phase
handshake from before the request is seen until after the acknowledge is seen.

Scan
----

Every flip-flop is a scan flip-flop, swapped and stitched by the flow after placement. Each tile has one
chain. The top has 20 chains, all with their ports on the north edge. Chain ``r * 8 + k`` runs through a
segment of the top's ``clk`` registers near tile (``r + 1``, ``k``) and then through the tile's chain.
Chains 16 to 18 hold the rest of the top's ``clk`` registers, and chain 19 holds its ``ring_clk``
registers. The longest chain sets the shift time of every pattern, so no ``clk`` chain may be more than
10% longer than the mean of the ``clk`` chains. The stitcher sizes the segments from the flip-flop counts
that it finds, so they follow the netlist and the tile. No chain, and no segment ahead of a tile, ends on
a synchronizer's first stage. In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is held at 1.
Since release 1.5 the registers of ECO 1 are part of the RTL and are stitched like every other. The spare
flip-flops join no chain until a metal fix uses them (section "Spare cells"). Each of ECO 2's flip-flops
then joins the chain of the register whose clock it takes, right after that register.

Floorplan
---------

Tile
~~~~

The tile's outline follows from its synthesis at ``N_TAPS = 4``: 10,148 cells and 1,336 flip-flops in
1,409.1 um\ :sup:`2`. Swapping every flip-flop for its scan twin adds 97.4 um\ :sup:`2`. The cells fill
62% of the core at the start, and the outline's shape is chosen for the top's: 30 row pairs tall, so that
two rows of tiles and the spine leave the top about twice as wide as tall within its area goal. The core
is 712 sites by 236 rows (38.448 x 63.720 um), and the cells fill 61.5% of it. A margin of 0.432 um at
each side and 0.54 um at top and bottom puts the outline on the 0.144 um grid.

The outline was fixed at that synthesis. Since release 1.3 the tile's synthesis weighs the workload's
power against area and takes 1,447.1 um\ :sup:`2`, so the cells now fill 63.0% of the core at the
start, within the floorplan check's 1.5 points of 62%; a heavier weight started the tile at 66.3% and
was not taken (run ``synthesis_power``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - tile outline
     - 39.312 x 64.800 um, 2,547 um\ :sup:`2`
     - 273 and 450 steps of 0.144 um, within the goal of 2,556 um\ :sup:`2`
   * - core
     - 712 sites by 236 rows
     - an even number of rows, so a tile flipped MX keeps its rails
   * - starting utilization
     - 61.5% at the outline's synthesis, 63.0% since release 1.3
     - the specification's 62%, rounded to whole sites and row pairs; the check holds it to 1.5 points
   * - utilization after routing
     - 67.4% of the rows, 66.5% without the spares (run ``spares_1_5``)
     - port buffers, the clock tree, repair and 1.3% of spares

Widths step by 0.432 um and heights by 2.16 um, the least steps that lie on the 0.144 um grid shared by
the top's M3 and M5 tracks, on whole 0.054 um sites and on pairs of 0.27 um rows. Tile origins at the
top lie on multiples of 0.144 um, so every tile pin sits on a top track.

The requirements' estimate of 48.6 x 97.2 um assumed 25,000 cells a tile. The tile synthesizes to 40%
of that, so the outline, the column pitch and the top's width shrink with it.

All 399 signal pins of the tile lie on its south edge, the edge that faces the spine. Row 2 is flipped
MX, so its pins face the spine from above. The pins alternate between M3 and M5 in pairs, one pair every
0.144 um, and take 28.7 um of the 39.3 um edge, centred. From west to east they follow the data flow:
reset and configuration, the taps, the windows, the clock at the middle, then the symbol and the
gradients, with the scan ports at the two ends.

.. figure:: images/mimo_tile_routed.png
   :width: 30%

   The routed tile of release 1.7, signed off at both clocks in run ``release_1_7``, pins at the bottom.

Top
~~~

.. code-block:: text

     north strip 10.8 um: clk, rst_n, ring and scan ports and their registers
    +----+--------+----+--------+--  ...  --+--------+----+
    | W  | tile   | ch | tile   |           | tile   | E  |
    |    | (1,0)  |    | (1,1)  |   row 1   | (1,7)  |    |   64.8 um, R0, pins face down
    |    +--------+----+--------+--  ...  --+--------+    |
    |    |  spine 62.64 um: windows, tree, accumulators,  |
    |    |  correlation (column 5), broadcast, ring, CDC  |
    |    +--------+----+--------+--  ...  --+--------+    |
    |    | tile   |    | tile   |   row 2   | tile   |    |   64.8 um, MX, pins face up
    |    | (2,0)  |    | (2,1)  |           | (2,7)  |    |
    +----+--------+----+--------+--  ...  --+--------+----+
     south margin 2.16 um

The outline is 422.064 x 205.200 um, 86,607 um\ :sup:`2` against the goal of 86,900, and 2.06 times as
wide as tall. Column k holds tiles (1, k) and (2, k), so the window overlap between neighbouring symbols
stays between neighbouring columns. The channels between tiles and the west and east strips are 11.952
um, at most the specification's 12 um, and the column pitch is 51.264 um. The samples enter on the west
edge in sample order, the symbols leave on the east edge, and the clock, reset, ring and scan ports are on
the north edge. The top's own cells are placed in the spine and the strips only, behind placement
blockages over the tiles and their 1.08 um halos.

The width is set by eight columns of tiles and nine channels and strips, so the ratio can only come from
the height. With the first tile of 35.856 x 71.280 um, a ratio of 1.9 needs a spine of at most 51.84 um,
which overflowed at global route (the record of run ``top_outline_ratio``). The wider, shorter tile keeps
its area and its utilization, widens the top to 422 um, and leaves room for a spine of 62.64 um, the
tallest that keeps the top within its area goal.

Spine height
~~~~~~~~~~~~

All east-west traffic between the columns runs in the spine, because the tiles obstruct M1 to M6 and M7
runs north-south. Net of the top's own rails and straps, M2, M4 and M6 give about 62 tracks per um. We
planned at half of them, but the spine's height is proved by routing: global route with no overflow that
the detailed router can't absorb, then a clean detailed route.

The signals at each boundary between columns follow the data flow, and each crosses a cut once. The
input registers at the west edge feed the window registers of every column, so the samples that columns
east of a cut still need cross it. Each column's collection registers send its symbols east to the output
registers. The gradient tree adds each pair of columns in the column of the pair nearer the centre, adds
each half beside the centre, and forms the total at the centre, where the accumulators and the
broadcast register also sit. The broadcast register drives one bus per half into the tap register of
every column. The correlation sits whole in column 5, which holds the fewest registers of its own. It
takes the windows of columns 3 and 4 from the west and sends its penalty back to the centre. The symbols
that it needs pass through column 5 on their way east.

The table counts the cut between columns ``k`` and ``k + 1`` at ``N = 4``. A cut inside a pair carries
one column's partial gradients, 256 bits for both rows, and the cuts at 2|3 and 4|5 also carry the outer
pair's sums, 8 taps of two 10-bit parts. The centre cut carries one half's sums, 8 taps of two 13-bit
parts. The broadcast bus holds the four tap sets of the two rows, 256 bits.

.. list-table::
   :header-rows: 1

   * - Signals across the cut
     - 0|1
     - 1|2
     - 2|3
     - 3|4
     - 4|5
     - 5|6
     - 6|7
   * - samples for the columns to the east
     - 384
     - 336
     - 288
     - 240
     - 192
     - 144
     - 96
   * - symbols heading east
     - 32
     - 64
     - 96
     - 128
     - 160
     - 192
     - 224
   * - gradients and sums toward the centre
     - 256
     - 160
     - 416
     - 208
     - 416
     - 160
     - 256
   * - tap broadcast bus
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
   * - windows for the correlation, and its penalty
     - 0
     - 0
     - 0
     - 116
     - 212
     - 0
     - 0
   * - resets, valids, gate enables, configuration and scan
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
   * - total
     - 964
     - 852
     - 1,092
     - 984
     - 1,272
     - 788
     - 868

The count alone does not size the spine. Placed, a net across a cut takes 1.3 to 1.5 horizontal tracks
at the cut, because the wires of the cells beside it share the tracks, and the centre's own units lie on
both sides of the centre cut. The correlation sets the second bound. With its logic it holds about 2,100
um\ :sup:`2`, over a quarter of the top's cells, and spread over two columns its own products crossed a
cut by the hundred. It is therefore fenced whole into column 5, at 70% of the rows, and 2.16 um at each
tile edge is left to the tiles' pins. Its output registers, which drive the accumulators at the centre,
stay outside the fence.

The spine is 62.64 um (232 rows), the tallest that the area goal leaves: 86,900 um\ :sup:`2` over the
width of 422.064 um allows 205.9 um of height, and the tiles, the north strip and the south margin take
142.56 um of it. With the fences, the centre cut uses 56.6% of its tracks at placement, and the top
routed (record of run ``top_outline_ratio``). A spine of 51.84 um with the first tile did not.

Spine at placement
~~~~~~~~~~~~~~~~~~

Each column's own registers are fenced to the column over the full height of the spine, at half the
rows' room: its window, collection and tap registers, the pair sums in the pair's column nearer the
centre, and the half sums in columns 3 and 4. The correlation has its own fence in column 5. The placed
top was routed globally on M2 to M7 and read at the middle of each channel, over the height of the spine.
Nets across a cut are the signal nets with pins on both sides. Tracks are the global router's use and
capacity of the horizontal layers.

.. list-table::
   :header-rows: 1

   * - Cut
     - Counted
     - Nets across
     - Tracks used of 3,913
     - Share
   * - 0|1
     - 964
     - 981
     - 1,347
     - 34.4%
   * - 1|2
     - 852
     - 873
     - 1,581
     - 40.4%
   * - 2|3
     - 1,092
     - 1,110
     - 1,477
     - 37.7%
   * - 3|4
     - 984
     - 1,480
     - 2,465
     - 63.0%
   * - 4|5
     - 1,272
     - 1,736
     - 2,497
     - 63.8%
   * - 5|6
     - 788
     - 1,470
     - 2,523
     - 64.5%
   * - 6|7
     - 868
     - 887
     - 1,254
     - 32.0%

The cuts away from the centre carry within 4% of the count and use 32 to 40% of their tracks. The centre
cut carries 50% more than counted, the wires between the accumulators, the tree's total, the broadcast
register and the penalty's output registers, which lie on both sides of it. The correlation's fence is
63 um wide, wider than the column pitch, so cuts 4|5 and 5|6 pass through it and also count its own
wires. These three cuts use 63 to 65% of their tracks at placement, above the planning rule of half, and
the top still routed with no router violation (run ``top_penalty_final``).

.. figure:: images/satinwood_mimo_placed.png
   :width: 100%

   The top after detailed placement in release 1.7 (run ``grade_layout``, attempt a2). The fences hold each column's registers
   in a strip at the column's centre, and the correlation fills column 5 and reaches into its
   neighbours' halves of the spine. The channels and the strips beside the tiles stay empty.

Routed top
~~~~~~~~~~

The top routes its signals on M2 to M7 with no router violation, and over the tiles only on M7. M1
holds the cells' pins and rails, because wires there widened the metal over the cells' V0 cuts, which
the kit's deck forbids. Global routing ends with a few tracks over the adjusted capacity on as many
gcell edges, all of them with free tracks, and the detailed router clears them.
``clk`` runs from its pin at the north centre down the central channel on M5 to the root buffer at the
middle of the spine's north edge, and its tree spreads along the spine to the tiles' clock pins and the
top's registers.

.. figure:: images/satinwood_mimo_routed.png
   :width: 100%

   The routed top of release 1.7, signed off at both clocks in run ``release_1_7``, with the fill cells and supply
   nets hidden. The tiles' scan
   wires cross the north row of tiles on M7, and the ring's wires and the clock trunk come down the
   central channel.

Clock trees
-----------

The tile builds its own tree on M5 and M6 from its clock pin on its south edge. Routed, its insertion is
123 to 135 ps at the slow corner, with 11 ps of skew.

At the top, ``clk`` enters at the north centre and runs down the central channel on M5 to the root
buffer at the middle of the spine's north edge. The tree spreads along the spine to the 16 tile clock
pins and the top's registers. The tile's clock pins count with the insertion delay of the tile's timing
view, so the top's registers are balanced against the tiles' registers and not against their pins.
``ring_clk`` has its own tree from the north edge.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner
     - Fast corner
   * - top registers
     - 352 to 387 ps
     - 204 to 230 ps
   * - tile clock pins
     - 229 to 243 ps
     - 134 to 147 ps
   * - tile registers, through the tile
     - about 365 ps
     - about 215 ps

The figures come from the clock report of the routed top of run ``top_penalty_final``.

Power grid
----------

The tile's grid has M1 and M2 rails along the rows, M5 straps running north-south and M6 straps running
east-west, both 5.4 um apart. The M6 straps are the tile's supply pins. Signals route on M2 to M6.

The top has its own rails on M1 and M2 and straps on M5 and M6 in its regions. Over the tiles it has only
M7, which runs north-south, and its straps land on the tiles' M6 pins. Every M6 strap of a tile needs at
least four landings of its own net, so the M7 pitch of each net is at most a quarter of the strap's
length less one M7 width, 9.48 um for straps of 38.4 um, tighter than the 12 um that the requirements
allow. A pitch of 9.216 um lies on the M7 track pitch and the 0.144 um grid, and gives four landings on
every strap wherever a tile sits. The grid stage counts the landings and fails below four. M8 and M9
carry a mesh of 1.6 um straps at 10.08 um, fed at 68 bump pads of 16 um on M9 in 4 rows of 17, each
rail's bumps 50.4 um apart.

The static drop of 3% is shared out as 1.0% in the tile and 2.0% in the top, since the drops of the two
levels add. The tile's own drop is counted from the landings of M7 on its M6 pins, so the M6 between two
landings belongs to the tile's share. The top's share covers M7, the M8 and M9 mesh and the bumps.

Each column of tiles sits at its own offset against the M7 pitch, so the landings differ from column to
column. The tile's IR run is fed at those of the tile with the fewest landings of each net, and among
equals the one that leaves the longest stretch of strap beyond its nearest landing. A script writes them
from the top's grid and the tile's abstract.

Spare cells
-----------

Both levels carry groups of unused cells, so that a fault found on silicon can be mended by a new set
of metal masks alone. A fix then reconnects spares with new wires and vias and leaves every cell of the
layout in its place.

Group contents
~~~~~~~~~~~~~~

Every group holds the same 19 cells, 2.64 um\ :sup:`2` in all:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``SDFHx1``
     - 2
     - the flow's scan flip-flop, for a state bit or a sticky flag such as ECO 1's two registers
   * - ``ICGx1``
     - 1
     - a clock gate for such a register, as the ring node and the accumulators gate theirs
   * - ``AND4x1``, ``OR4x1``
     - 2 each
     - wide decodes and compares: 97 of ECO 1's 225 cells were four-input ANDs and ORs, and 50 more
       five-input ones, which two of these build
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic, and enables of a register
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or logic, such as the read multiplexer of a ring register
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, which the kit's library lacks, for a register's load or a read select
   * - ``XOR2x2``
     - 1
     - compares, parity and counters
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - polarity, and a buffer for drive or hold
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

A change to the ring decodes an address (four-input gates) and sets or reads a register (a flip-flop
behind a multiplexer). A change to the configuration adds a register bit or a select. A change to the
accumulators or the update compares their words (XOR, AND4 and OR4) and holds a flag in a gated
register. The group covers one such change, and larger ones draw on neighbouring groups.

Every spare is LVT. An LVT cell leaks about a tenth of its SLVT twin at TT (the kit's NAND2x1), and
the SLVT share of each level stays where the logic puts it. A metal-only fix cannot choose a cell's
threshold, and LVT is the speed of most of the logic around a spare.

Placement
~~~~~~~~~

Each floorplan derives a grid from its core and rows: pitches of whole sites and whole row pairs, the
coarsest grid that keeps every point within the level's reach of a grid point, the squarest among
equals. The reach is the level's distance target less an allowance for the cells that the tree and
the repairs add or move after the spares are placed: 5 um in the tile and 10 um at the top, where the
repairs after the tree moved port buffers in the north strip by up to 22 um and an allowance of 6 um
left one 50.4 um from its group. The spares are inserted at the end
of the electrical repair, once global placement has placed the logic:

1. Each grid point serves the cells nearest to it and moves into their bounding box, so that a point
   over a tile lands at the edge of the logic beside it.
2. A point is dropped where every cell that it serves lies within reach of another, the least served
   first.
3. A group goes to the free room nearest to each point, in three runs of about equal width in three
   rows.
4. Where a cell still lies beyond reach of every placed group, a group goes next to the farthest one.
   The distance to a placed group is that to its farthest spare, as the check below measures it.
5. The control registers (the ring node, the configuration, the accumulators and the reset control at
   the top; the control and the configuration registers in the tile) take further groups on a grid of
   half the pitch, where they are most numerous, until the spares reach 1.5% of the cell area.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Grid
     - Groups
     - Spare area
   * - tile
     - 30 um
     - 2 x 3 points, 19.224 x 21.600 um
     - 8: 6 on the grid, 2 by the control
     - 21.1 um\ :sup:`2`, 1.31% of the cell area
   * - top
     - 50 um
     - 11 x 5 points, 38.340 x 41.040 um
     - 33: 29 on the grid, 4 by the control
     - 87.1 um\ :sup:`2`, 1.38% of the cell area

The shares are those of the routed layouts (runs ``spares_1_5`` and ``release_1_5``), whose own cell area
the tree and the repairs raise after the insertion.

The grid's pitches and the groups' places follow the outline, the rows and the netlist, and no
coordinate is written in the settings.

Protection
~~~~~~~~~~

Spares are placed FIRM, so no later legalization moves them, and all but the flip-flops are
``dont_touch``, as is each tie net, so no repair sizes or removes them. A ``dont_touch`` flip-flop stops
the tree builder, so the flip-flops are protected by their tied inputs instead: with no timing path
through them, no repair reaches them, and the recovery stage passes over every ``spare_`` cell by name.
The spares are inserted after the scan chains are stitched, with ``SI``, ``SE`` and ``CLK`` tied low,
so they join no chain and no clock tree. The last stage of the flow and the functional ECO stage give
every cell back its placement status after they legalize.

``make check-spares`` reads a level's routed DEF against the listing that the insertion writes
(``build/<level>/spares.txt``) and fails where a spare is missing, moved or of another cell, where an
input is not on its group's tie or an output is connected, where a group is incomplete or of another
threshold, where a cell of the level's own logic lies farther from the nearest complete group than the
target, or where the spares' share of the cell area lies outside 1% to 2%. The distance to a group is
that to its farthest spare. ``make check-spares-faults`` runs it on five spoiled copies of the layout
(a moved spare, a removed one, an output on a logic net, an input off its tie, a cell placed far away),
each of which must fail for its own reason.

ECO 2 on the spares
~~~~~~~~~~~~~~~~~~~

Release 1.6 builds ECO 2, the hold on saturation, from the top's spares in metal and vias only. It takes
five flip-flops and fourteen gates. Each flip-flop joins a register of the frozen top: it takes that
register's clock net, gated or free, and its scan enable, and it follows that register in its chain.
No spare flip-flop has a reset, so every clear is logic at its data input, as the registers beside it
have theirs.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Loads
     - Cleared by
     - Joins
   * - ``CTRL`` bit 2
     - ``ring_clk``, behind the ``CTRL`` gate
     - a write of ``CTRL``
     - the ring reset
     - ``ctrl[1]``, chain 19
   * - transfer bit
     - ``ring_clk``, behind the transfer gate
     - the start of a transfer
     - the ring reset
     - ``config_xfer[1]``, chain 19
   * - core copy of the bit
     - ``clk``, behind the configuration gate
     - the core's take of a set
     - the core reset
     - ``config_copy[1]``, a ``clk`` chain
   * - ``HELD``
     - ``clk``, free
     - every cycle
     - the core reset, an applied ``RESTART``, the copy clear
     - ``saturated``, a ``clk`` chain
   * - copy of ``HELD``
     - ``clk``, behind the snapshot gate
     - an accepted snapshot
     - none
     - ``snapshot_saturated``, a ``clk`` chain

The transfer bit loads with the rest of the transfer register, so the core never takes bit 2 from one
set and the other bits from another. The hit that sets ``HELD`` is built from two nets of ECO 1's logic
in the frozen top: the stage-14 valid and the complement of "an accumulator stands at a limit". The
flag's input had +341 ps of setup in release 1.5, so a spare gate or two on that path cost nothing that
matters. ``HELD`` gates ``ADAPT`` at the two pins where it enters the stage-14 valid and the
accumulators' clock gate, one register away from the update loop's adders. The ECO notes give the gates
and the stage.

Threshold voltages
------------------

LVT is the base. Synthesis reads the LVT libraries first, and only the LVT sequential library, so every
flip-flop and clock gate is LVT. The clock trees are built from LVT buffers. SLVT serves logic only, on
paths that need it, and is held to at most 28% of the cells of each level. In release 1.7, at 833 ps,
the floorplan check reads 16.5% SLVT in the tile and 25.2% at the top at their stitched placements;
the recovery stage gives slack beyond its margin back to LVT, so the routed layouts hold
9.1% and 12.1%. At the top every SLVT cell but the repair cells lies in the correlation, a quarter of
its cells, and with each in its LVT twin the routed top would miss by 128.3 ps (run ``grade_layout``).

Margins and power recovery
--------------------------

Hold
~~~~

The tile's hold budgets are the project's, and come from the routed top: at FF in both modes, the
earliest arrival that flat timing reads at any tile input, and the ``-min`` output delay that the
flat hold slack through any tile output stands for, each from the tile's mean early clock arrival, in
the layouts of releases 1.2 and 1.3, less 15 ps (the most that such a figure moved between the two),
rounded down to 5 ps:

- inputs but ``scan_en``: ``-min 15`` (earliest 31.1 ps);
- symbols: ``-min -50`` (-34.8 ps), since the top clocks its collection registers after the tiles;
- gradients: ``-min -30`` (-12.3 ps);
- ``scan_out``: ``-min -20`` (-2.5 ps);
- ``scan_en``, held by case analysis in both modes: ``-min 0``.

The tile's constraints give the derivation beside the figures, the tile's sign-off holds its SDC to
them, and ``make edge-budgets`` at the top fails where the routed top gives a pin less. Most of the
tile's hold cells still sit on its inputs: an input's register takes its clock up to 13 ps after the
mean, and with the 8 ps of uncertainty, the register's hold time and the 5 ps margin, a path from a
port straight to a register needs some 10 ps more than the budget and the port buffer give.

The flow repairs hold to a margin above the sign-off's 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold margin
     - Reason
   * - tile
     - 5 ps
     - the flow's and the sign-off's hold agreed within 0.6 ps on release 1.2, global routes and the
       routed tile within 1.4 ps, and flat timing read the same hold inside the tile as the tile alone
   * - top
     - 10 ps
     - the last repair's estimate came out up to 8 ps above the routed top's hold, on scan inputs into
       late leaves

The last stage repairs the routed layout on the sign-off's extraction, where it reads less than 3 ps
of hold in the tile or 6 ps at the top. Hold repair uses the kit's delay cells, and it repairs only ends that miss the margin.
After the tree, each scan chain is ordered again leaf buffer by leaf buffer, so that a link joins two
registers of one leaf and needs no delay.

Setup and recovery
~~~~~~~~~~~~~~~~~~

Once the repairs on global routes meet setup, a recovery stage gives the slack beyond a margin to
power: each cell takes its LVT twin or a smaller size where every path through it keeps the margin at
SS. The margin is 10 ps in the tile, where the sign-off read the routed tile of release 1.2 16 ps better
than the flow's global routes. At the top it is 30 ps: detailed routing took up to 20 ps from recovered
global routes, and the sign-off read release 1.2's top 9 ps better than the flow. The top's repairs on
global routes keep 20 ps, since detailed routing took about 14 ps from their estimate.

Power
~~~~~

Placement and every repair price the power of the bench's workload at the ports, which the flow writes
from the RTL. The power figure is the sign-off's, at TT on the bench's workload: each tile counts with its
own run, and the top's own cells with the top's run.

1.2 GHz grade
-------------

The grade runs release 1.6's function at 833 ps, 76 ps less than 909 ps, in the same outline, with the
same ports, pins and pin order. Its sign-off levels are ``mimo_tile_1200`` and ``satinwood_mimo_1200``,
whose bars are the 1.1 GHz product's but for the core clock's period. We build one layout per level at
833 ps and sign the same layouts off at both clocks, so main carries no second layout. Latency (8 at
the ports), the loop (17 at the taps, 22 at the ports) and the 16 symbols a cycle are unchanged, and
the locked testbench checks them exactly.

Constraints
~~~~~~~~~~~

The grade's constraints differ from the product's in the core clock alone: 833 ps, with the same 27 ps
setup and 8 ps hold uncertainty and 5% OCV. The top's port budgets stay in picoseconds (samples 320 ps in,
symbols 360 ps out, the ring 4 ns), because the neighbouring blocks' delays do not shrink with our
clock. The one-cycle bounds on the resets and the crossings become 833 ps. Scan shift stays at 100 MHz.

The tile's setup budgets also stay in picoseconds: inputs arrive 150 ps after the tile's clock, the
symbols leave 150 ps and the gradients 400 ps before the next edge. They stand for spine registers and
the first tree adder, whose delays do not scale with the period, and flat timing of the routed top
checks them at both clocks. The tile's hold budgets are derived again from the grade's routed top, by
the rule of section "Hold" (the earliest figure of each group, less 15 ps, rounded down to 5 ps), and
the tile's constraints give the derivation beside the figures.

Starting point
~~~~~~~~~~~~~~

Release 1.6's RTL, synthesized and placed at 833 ps with the grade's constraints and release 1.6's flow
(run ``grade_start``), gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at placement
     - Failing endpoints
     - Failing units
     - SLVT
   * - tile
     - -16.7 ps
     - 29
     - gradient 22, filter 5, error 2
     - 11.1%
   * - top
     - -141.5 ps
     - 166
     - correlation 146, gradient tree 20
     - 24.8%

Synthesis times its netlist against the clock, so at 833 ps it built faster arithmetic than at 909 ps
(5% more cells in the tile, 4% more at the top) and estimated both levels met. Placement reads ideal
clocks and no repair after the tree. The tile's misses lie inside its units, register to register
through the arithmetic. At the top the correlation's stage-8 products miss by up to 141.5 ps. About
370 ps of each of those paths passes before the first product gate: a symbol bit of the output stage in
column 3 or 4 crosses to the correlation's fence in column 5 and drives every partial product of the
three lags. The update loop's other units keep at least +15.3 ps (accumulators) at placement.

Plan by unit
~~~~~~~~~~~~

- Tile, gradient, filter and error units: the repairs after the tree (sizing, SLVT on the paths that
  need it, buffering) are expected to recover the 17 ps and more, since release 1.6's tile gained some
  30 ps from placement to the routed layout. No RTL change is planned.
- Top, correlation: the symbol bits' fanout is the first lever. The repairs buffer the symbol nets
  towards the fence and size the first partial-product gates, which is expected to take some 150 ps
  out of the 370 ps before the products. SLVT on the products is the second lever, within the 28%.
  If that is not enough, two steps follow in order. The fence could move one column west, nearer the
  symbols of columns 3 and 4. Beyond that, the output stage's registers for symbols 3 to 5 could be
  duplicated inside the fence. The copies take the same data in the same cycle, so every port keeps its
  value in every cycle, and the equivalence checker proves the synthesized result equal to the
  unchanged RTL's.
- Top, gradient tree: the repairs, as in the tile.
- Update loop (accumulators, correlation, broadcast, the flag's compare): the loop's cycle counts are
  fixed, so no register moves in it. Its paths are watched through ``make update-loop`` at each layout.

The layouts met the grade without the fallbacks and without an RTL change: the repairs after the tree
closed both levels from their placement figures, and synthesis at high effort gave the top the margin
that the kept boundary took (run ``grade_layout``).

Synthesis keeps the correlation's boundary (the ECO notes, "Proof of a changed layout"): the module
keeps its ports and is built where it stands, with the times of the whole top. A later ECO elsewhere in
the top can then be proved with the correlation's netlist as it stands. We keep it unless it costs the
grade's timing, and the layout runs give its cost either way.

Layout
~~~~~~

The outline, the die area, the channels of at most 12 um, the pin order and the tile's starting
utilization are release 1.6's. The spares follow section "Spare cells" and are placed anew with the
layout. Each scan chain takes its north strip registers first, nearest to its scan input, and leaves
the strip once. Release 1.6's chain 17 crossed the upper row of tiles four times between the spine and
the core reset's synchronizer, and one of those links loaded an accumulator output with 18 fF; ``make
scan-links`` now fails on such a link. The flow times on the sign-off's extraction, and its last stage
repairs the routed layout.

Targets
~~~~~~~

The grade keeps every target of the product: SLVT at most 28% of each level's cells, the tile's hold
cells at most 462, the top's own placed cells at most 46,000 with the spares, the spare targets of
release 1.5, static IR at most 1.0% in the tile and 2.0% at the top, the hand-off views within 5 ps of
flat timing across the tiles' edges at both clocks, and the tile's hold budgets met at every pin of the
routed top. Power on the bench's workload at TT is at most 175 mW at 1.2 GHz, release 1.3's 161 mW at
the same energy per cycle, and at most 161 mW at 1.1 GHz on the same layout.
