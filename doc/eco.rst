Satinwood-MIMO ECO notes
========================

A change after tape-out goes into the routed top as an ECO. Release 1.4 added ECO 1, the saturation flag,
to release 1.3's routed top with new cells. Release 1.5 folds ECO 1 into the sources and carries spare
cell groups at both levels (plan, section "Spare cells"), so that the next change can be made in metal
only.

Functional ECO stage
--------------------

``flow/functional_eco.mk`` holds the stage. It runs with ``LEVEL=satinwood_mimo`` and four settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``ECO``
     - the change's name, which names ``build/<ECO>`` and prefixes its cells and nets
   * - ``ECO_START``
     - the folder of the routed top that the change patches, with its synthesized netlist, its
       synthesis stages and its chain listing (``build/satinwood_mimo`` by default)
   * - ``ECO_RTL_DIR``
     - a copy of ``rtl/`` with the change
   * - ``ECO_CHANGED``
     - the start's registers whose next state the change alters

``make LEVEL=satinwood_mimo eco-stage`` synthesizes the changed RTL with the start's operator choices,
takes from it the added registers and the fan-in cones of the added and changed registers, places them
with every start cell locked, stitches the new flip-flops into the chain of their clock leaf, routes the
touched nets again and repairs the touched paths on the sign-off's extraction. ``eco-final`` adds the
views and the start's synthesized netlist with the same patch (``patched_synth.v``). ``eco-equiv`` runs
the equivalence checker on the ECO'd netlist against the changed RTL, guided by the start's synthesis
stages. ``build/<ECO>/2_repair.func.timing`` reads the touched paths in both modes at SS and FF, and
``build/<ECO>/start.func.timing`` the same paths on the start.

The stage adds cells. A metal-only change must instead take its gates and flip-flops from the spare
groups that ``build/<level>/spares.txt`` lists, leave every cell in its place, and keep the base layers
frozen in the sign-off's comparison with the start (``[frozen]`` with ``keep = ["base_layers"]``).
``make check-spares`` then still holds for every group that the change did not use.

Proof of a changed layout
-------------------------

ECO 1 was proved against release 1.3's synthesized netlist with the same patch, not against the full
synthesis of the changed RTL. The full synthesis rebuilt the correlation's six 16x15 sum-of-products
operators, since the two added registers moved its clock-tree estimate by 0.04 ps, and neither the
sign-off's prover nor the equivalence checker decided those products against release 1.3's (run
``eco1_equivalence``).

A later functional ECO can close that gap by keeping the unchanged correlation as a block of its own:

- synthesize ``u_correlation`` as a kept hierarchy, so that its cells stay apart in the netlist and the
  routed layout;
- prove that block once against its RTL; a change elsewhere leaves its netlist as it is, so the proof
  stands;
- prove the changed top with the correlation as a black box in both the reference and the netlist, so
  that its inputs become compared outputs and its outputs free inputs.

The top's synthesis is flat in release 1.5, so this needs a synthesis change, and it has not been tried.
