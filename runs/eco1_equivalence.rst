ECO 1: the patched synthesis and the proof of the ECO's layout
==============================================================

The sign-off proves the ECO's layout, register by register, against ``files.synth``, the synthesized
patched RTL. Release 1.3's layout keeps the structure of release 1.3's synthesis, so the proof holds
only where the patched synthesis builds the unchanged logic alike.

Full synthesis
--------------

The patched RTL was first synthesized as release 1.3's flow synthesizes the top: 34,520 cells against
34,355. Of 7,315 registers in both netlists, 2,722 had a fan-in cone of another structure, most of it
buffering and the choice of gates in the gradient tree and the correlation. The sign-off's equivalence
check (partial run ``eco1_p1``) proved all registers but 168 bits of the correlation's products, which it
left undecided after 720 s::

    ERROR equiv        5 of 6 items passed, 720 s
            error registers: 168 of 7317 registers' next states are undecided: u_correlation.product_10[100], ...

Operator choices
----------------

Synthesis can build the operators of a run as an earlier run chose them. The ECO's synthesis now runs
release 1.3's script twice: on the frozen RTL, where it must give release 1.3's netlist byte for byte
and writes its choices, and on the patched RTL with those choices. 219 of 225 operators were built as
before. The six others are the correlation's sums of two 16 x 15 products (``product_10``), and the
same 168 bits stayed undecided (partial run ``eco1_p2``, 726 s).

Trial syntheses of variants of the patch show the cause. With the ring's read decode alone, all 225
operators were built as before. Any variant that adds a register to the core clock, even the flag
alone with no compare, or its copy alone, rebuilt the same six: the added registers move synthesis's
estimate of the clock tree, and the products' input times came out 91.779 ps instead of 91.738 ps, so
they no longer matched release 1.3's choices. The two registers are what the flag needs.

Longer proofs
-------------

- The sign-off's solver script on the undecided miter alone, with no time-out: not finished after 38
  minutes, then stopped.
- The equivalence checker of ``tools/`` on the ECO's routed netlist against the patched RTL, guided by
  release 1.3's synthesis stages (``make eco1-equiv``): inconclusive at its budget of 1,800 s, with
  367 compare points not decided.

Proving two different reduction trees of 16 x 15 products equal is beyond both solvers here.

What the sign-off takes
-----------------------

``files.synth`` of the ECO's configuration is the patched RTL synthesized incrementally: release 1.3's
synthesized netlist with the same patch that the ECO stage puts into the layout, made by
``scripts/eco_netlist.py`` from the patch that ``scripts/eco_patch.py`` takes from the full synthesis.
Outside the patch it keeps release 1.3's structure, which release 1.3's sign-off proved against the same
RTL (the patch touches neither the correlation nor the gradient tree). The sign-off then proves the
ECO's layout against it, and its ``rtl`` check compares the layout with the patched RTL directly.
