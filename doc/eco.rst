Satinwood-MIMO ECO notes
========================

A change after tape-out goes into the routed top as an ECO. Release 1.4 added ECO 1, the saturation flag,
to release 1.3's routed top with new cells. Release 1.5 folds ECO 1 into the sources and carries spare
cell groups at both levels (plan, section "Spare cells"), so that the next change can be made in metal
only. Release 1.6 adds ECO 2, the hold on saturation, to release 1.5's routed top that way.

From release 1.7 on, ECO 2's patches are part of the sources: ``rtl/``, the model and the bench are
release 1.5's with ECO 2 applied, and the layouts of both levels are built anew from them. ECO 2's
patches, its spare file, its make include, its sign-off configuration and the scripts of its proof
(the block extraction and the spare names in the synthesized netlist) left main; they stand at tag
v1.6, where ``make`` builds release 1.6. The metal-only stage's scripts stay as the project's ECO
tooling: ``flow/spare_assign.tcl``, ``flow/metal_eco.tcl``, ``flow/metal_eco_report.tcl``,
``scripts/def_wire_diff.py``, ``scripts/gds_layers.py`` and the ECO mode of ``scripts/check_spares.py``.
The steps below describe them as ECO 2 ran them.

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

The stage adds cells. A metal-only change instead takes its gates and flip-flops from the spare groups,
as the next section describes.

Metal-only ECO stage
--------------------

A metal-only change leaves every cell of the start where it is and changes wires and vias alone. Its
logic is written by hand in the cell types of the spare groups, in a file of the change
(``eco/eco2_spares.txt`` for ECO 2):

- ``cell NAME TYPE PIN=NET ..`` is a gate;
- ``register NAME TYPE JOINED RTL PIN=NET ..`` is a flip-flop for the register ``RTL`` of the patched RTL
  that joins the frozen register ``JOINED``: it takes that register's clock net, gated or free, and its
  scan enable, and goes right after it in its scan chain; with ``scan=NET`` it feeds the chain through
  one of the file's inverters, onto ``NET``, so that a chain that gains an odd number of flip-flops
  keeps its polarity at the port;
- ``move CELL PIN NET was=NET`` moves a frozen cell's input pin to a new net, after checking that the pin
  carries the named net or a buffered copy of it;
- ``check NET same|not REGISTER`` checks that a frozen net carries a register's inverted output, or its
  complement, through buffers and inverters.

The checks guard the polarity of the frozen nets that the change takes. The routed layout keeps the
synthesized netlist's net names, but its repairs may turn an inverter pair around: in release 1.5's top
the net that the synthesized netlist gives as the core reset carries its complement.

Nets named ``eco2_*`` are new, and so is a net named after a register of the patched RTL, which carries
that register's value. Other nets are those of the frozen top, given by name, as the net on a frozen pin
(``pin:``) or as the net behind an input port's buffer (``port:``). Spare inputs that a line
leaves out stay on their group's tie, which reads 0. No spare group holds a tie to 1, so every input of
an AND4 is connected, and a two- or three-input AND repeats an input.

Three steps build the change, each a make target at release 1.6:

1. ``make LEVEL=satinwood_mimo eco2-spares`` (``flow/spare_assign.tcl``) places each cell on the nearest
   free spare of its type, by Manhattan distance from the mean place of what it connects to: the frozen
   pins, the register that it joins, the moved pins that its output feeds, and the cells placed before
   it. A spare is free while every input is on its group's tie net and its output drives nothing. The
   script finds every object by query and names no instance or coordinate. It writes the assignment
   (cell, type, spare, group, distance), the connections (every pin that moves, with its net) and the
   chain listing with each new flip-flop after the register that it joins. Each flip-flop takes the scan
   input of the register that follows the joined one, hold buffers included, and feeds that register's
   scan input. All that follows in that chain turns polarity, since every flip-flop inverts.
2. The metal-only stage (``flow/metal_eco.tcl``) reads the start's routed database, checks each
   connection (the pin exists, is not a supply pin, and a spare's pin is still tied), moves the pins,
   checks that no touched net has two drivers, removes the wires of every touched net and routes them
   again, incrementally in global route and then in detailed route. Left to itself the detailed router
   rips up and rewires neighbours: on ECO 2 it rewired 159 nets that the change does not touch, against
   the limit of 150 rerouted nets. During the detailed route the stage therefore holds every untouched
   net as a special net made of its own shapes, which the router takes as fixed, and gives each its
   wires back afterwards. Nets with a non-default rule, the clock tree's, stay ordinary, because the
   router keeps their wider spacing only from ordinary nets. The router then checks the whole layout
   again. The stage fails on any violation, on any untouched net whose wiring changed, and on any cell
   added, removed, resized, moved or changed in status. Fillers and taps stay, so every base layer keeps
   its shapes. No cell moves and no gap opens, so the start's fill is the ECO's fill, and the stage adds
   none; the sign-off's ``frozen`` check holds it, fill included, to the start.
3. ``make eco2-final`` streams the GDS from the new DEF and writes the views.

The checks of the change:

- ``scripts/def_wire_diff.py`` compares the start's and the ECO's DEFs: components, every section but
  the nets, the special nets by layer (M8, M9, V7 and V8 held), and the wiring of every signal net, split
  into the nets that the connections touch and all others. It fails on a changed cell or special wire
  and above a count of rerouted nets.
- ``scripts/gds_layers.py`` compares the two GDS files layer by layer and cell by cell, and fails where a
  base layer or a held layer differs.
- ``make check-spares`` with ``SPARE_CONNECTIONS`` reads the ECO's connections: each moved pin must be on
  its listed net, and every other spare pin as the start left it. It reports, and does not judge, how
  far the groups that the ECO left whole are from the own cells.
- at release 1.6, a script checked that the sign-off configuration's ``[frozen]`` exceptions and
  crossings name the spares that hold the ECO's flip-flops.
- ``flow/metal_eco_report.tcl`` reads, in each mode at the slow and the fast corner on the sign-off's
  extraction, the ECO's flip-flops, the moved pins, the frozen nets that gained loads and the paths
  through the spares, on the ECO'd layout and on the start.

Proof of a changed layout
-------------------------

ECO 1 was proved against release 1.3's synthesized netlist with the same patch, not against the full
synthesis of the changed RTL. The full synthesis rebuilt the correlation's six 16x15 sum-of-products
operators, since the two added registers moved its clock-tree estimate by 0.04 ps, and neither the
sign-off's prover nor the equivalence checker decided those products against release 1.3's (run
``eco1_equivalence``).

ECO 2 closes that gap by keeping the unchanged correlation apart (run ``eco2_equivalence``). The top of
release 1.5 is flat and frozen, so its correlation can't be a kept hierarchy, and the proof takes it
from the synthesized netlist instead:

- the patched top is synthesized by the same flow with the module ``correlation`` as a black box;
- a script (at release 1.6) takes the ``u_correlation`` registers, clock gates and their cone out of
  release 1.5's synthesized netlist and writes them as a module with the RTL's ports, after checking
  that every input of the black box is the uninverted output of one of the cone's boundary registers;
- the equivalence checker proves that block against the correlation's RTL once;
- the two together are ``files.synth`` of the ECO's sign-off, which proves every register of the ECO'd
  layout against them with no undecided point.

The result is not one synthesis run of the whole patched RTL, and the README lists that as open. A
change to the correlation itself would need a full synthesis and a proof that decides the products.
