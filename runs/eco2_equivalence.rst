ECO 2: the proof of the ECO'd layout
====================================

The sign-off's ``equiv`` check proves the final netlist, register by register, against ``files.synth``,
which must be a synthesis of the patched RTL. Its ``rtl`` check proves the same netlist against the
patched RTL directly, and lets points that it cannot decide rest on random runs. In ``equiv`` an
undecided point fails.

Full synthesis
--------------

The patched RTL was synthesized as release 1.5's flow synthesizes the top, with release 1.5's operator
choices. 221 of its 225 operators were built as release 1.5 built them. The four others are sums of two
16 x 15 products in the correlation, whose input times moved from 91.7786 to 91.7834 ps, since the five
new registers lengthen synthesis's estimate of the clock tree. Against the ECO'd layout the sign-off
then left 112 bits of the correlation's products undecided (682 s)::

    ERROR equiv        5 of 6 items passed, 682 s
            error registers: 112 of 7322 registers' next states are undecided: u_correlation.product_10[100], ...

Two more trials, each in a scratch folder and not part of the flow:

- Every operator pinned: the four products given release 1.5's choices under their new names in the
  choices file, so that all 225 were built as before. Still 112 bits undecided (113 s).
- The same, with synthesis's clock-tree growth figure set so that the products' input times equal
  release 1.5's to within four units in the last place of a float. Still 112 undecided, with a
  longer time-out (123 s).

The choices fix each operator's form, but the gates that build the products' partial terms and
their reduction come out otherwise in every run: release 1.5's ``product_10[120]`` cone holds 137
OA222 and 445 full adders, the patched run's 85 and 429. The sign-off's prover does not decide two
such product trees against each other.

The correlation proved apart
----------------------------

The correlation's RTL is the same in release 1.5 and in the patched RTL, so the ECO notes' proposal
was adapted to the flat frozen top (``flow/eco2.mk``, section "Proof"):

1. The patched top is synthesized by the same flow with the module ``correlation`` as a black box
   (144 of its 160 operators built as release 1.5's).
2. ``scripts/block_extract.py`` takes from release 1.5's flat synthesized netlist the 1,224
   ``u_correlation`` flip-flops, its 11 clock gates and their cone: 15,961 cells, bounded by 382
   outputs of other registers, ``clk`` and ``scan_en``. It writes them as a module with the RTL's
   ports. Each input bit of the black box in the patched top is checked to come from exactly one of
   those 382 registers, uninverted; 72 cells that also feed logic outside the correlation are copied
   into the block, and an inverter at each port gives the register outputs' polarity.
3. The block is proved against ``rtl/correlation.sv`` by the equivalence checker, without stages to
   guide it: equivalent in 14 s. With one XOR2 of a ``product_10[100]`` cone turned into XNOR2 it
   reports the difference in 3.5 s.
4. The patched top and the block together are ``files.synth``, and the five registers that the ECO
   builds on spares take the spares' names there (below).

The sign-off then proves all 7,322 registers, with no undecided point. The same netlist with the
XNOR2 in the block fails it on 50 ``product_10`` registers. Of the block's cells, 15,428 stand in the
routed layout under the same name with the same function. The combined netlist is the patched RTL
synthesized with the correlation apart, and release 1.5's synthesized correlation, proved once as a
block against its unchanged RTL. It is not a single synthesis run of the whole patched RTL.

Pairing of the ECO's registers
------------------------------

The sign-off pairs registers by name. The ECO's five flip-flops keep the names of their spares
(``spare_g29_1`` and so on), which no synthesis gives a register, and ``equiv`` left three of them
without a partner. ``scripts/eco_synth_names.py`` renames the five registers in ``files.synth`` to the
spares of the assignment and changes nothing else. For the ``rtl`` check the ECO names the three new
nets that carry a register's true value after a spare inverter after that register
(``u_ring_node.ctrl[2]``, ``u_core_config.config_copy[39]``, ``u_tap_accumulators.snapshot_held``). A net
named so on a flip-flop's inverted output made the check pair the complement and report 262 registers
as different.

With the pairing in place both checks found one real fault of the first mapping: the core's copy of
bit 2 took the synthesized netlist's core reset, which the routed top carries inverted. The ECO now
checks the polarity of every frozen net of that kind before it uses it (run ``eco2_stage``).

Result
------

::

    PASS  equiv        6 of 6 items passed, 112 s          (7,322 of 7,322 registers, 0 undecided)
    PASS  rtl          7 of 7 items passed, 467 s
            note: not a full proof: 772 of 26306 compare points rest on 20000 random cycles

from the ECO'd top's ``--release`` run (run ``release_1_6``).

Release 1.4's ``rtl`` check rested 775 points on random runs, the same products and trees.
