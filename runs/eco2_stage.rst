ECO 2: the spares and the metal-only stage
==========================================

ECO 2 builds the hold on saturation from the spare groups of release 1.5's routed top. Its cells are
written by hand in the spare groups' cell types (``eco/eco2_spares.txt``), placed by
``make LEVEL=satinwood_mimo eco2-spares`` and wired by the metal-only stage. The sign-off proves the
result against the patched RTL (run ``eco2_equivalence``).

Mapping onto spares
-------------------

Nineteen cells, all of the spare groups' types:

.. list-table::
   :header-rows: 1

   * - Type
     - Cells
     - Use
   * - ``SDFHx1``
     - 5
     - ``CTRL`` bit 2, the transfer bit, the core's copy, ``HELD``, the copy of ``HELD``
   * - ``AND4x1``
     - 4
     - the data of ``CTRL`` bit 2, the two read terms, the next state of ``HELD``
   * - ``NOR2x1``
     - 4
     - the data of the transfer bit and of the core's copy, ``HELD`` with the copy, ``ADAPT`` without it
   * - ``INVx2``
     - 3
     - the true values of ``CTRL`` bit 2, the core's copy and the copy of ``HELD``
   * - ``OR4x1``
     - 2
     - the two read terms joined to the old next state of ``ring_o_data`` bits 1 and 2
   * - ``OAI22x1``
     - 1
     - the hit or ``HELD``

They take 19 spares in four groups: g29 9, g26 6, g18 3, g11 1. No cell lacked a spare of its type
within reach. Each went to the nearest free spare of its type from the mean place of what it connects
to. The distance from each spare to that place:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Distance, um
   * - ``ctrl_2`` (``CTRL`` bit 2, after ``ctrl[1]``)
     - ``spare_g29_1``
     - 11.0
   * - ``transfer_2`` (after ``config_xfer[1]``)
     - ``spare_g29_2``
     - 20.1
   * - ``copy_2`` (after ``config_copy[1]``)
     - ``spare_g26_2``
     - 20.5
   * - ``held_state`` (after ``saturated``)
     - ``spare_g18_2``
     - 12.7
   * - ``snapshot_held`` (after ``snapshot_saturated``)
     - ``spare_g26_1``
     - 25.9
   * - the fourteen gates
     - g29, g26, g18, g11
     - 0.6 to 25.0

Seven frozen nets were checked for their polarity in the routed layout before use. One of the first
mapping's nets, the synthesized netlist's core reset, carries its complement in the routed top, whose
repair turned an inverter pair around; the sign-off's proof found it (the core's copy differed), and
the copy now takes the core reset from the leaf that the other bits of the copy take.

The five flip-flops take the clock net of the register that each joins (two gated ``ring_clk`` nets,
the configuration gate's and the snapshot gate's ``clk`` nets, and a free ``clk`` leaf), that
register's scan enable, and the place after it in its chain. The chains grow to 1,503 (chain 4, two
flip-flops), 1,499 (chain 17) and 186 (chain 19, two), against a mean of 1,500.6 of the ``clk``
chains and the floorplan check's limit of 10% above it. Every flip-flop of a chain inverts, so a chain
that gains one flip-flop hands the complement to its port: the scan shift of the first ECO'd layout
failed on chain 17 for that reason. The register after the core's copy now takes the copy's true value
from the spare inverter that the logic already has, and chain 17 keeps its polarity.

Metal-only stage
----------------

The stage moved 83 pins: 74 spare pins off their ties or onto new nets, the five scan inputs that
now follow a new flip-flop, two data pins of ``ring_o_data`` and the two pins that take ``ADAPT`` into
the stage-14 valid and the accumulators' clock gate. It touched 54 nets and created 19, and ran in 11
to 12 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain detailed route
     - Untouched nets held
   * - nets touched and rerouted
     - 54
     - 54
   * - other nets rewired by the router
     - 159
     - 0
   * - nets rerouted in all (limit 150)
     - 213
     - 54
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The DEF comparison finds no component, fill or tap changed, every special net identical (M8, M9, V7 and
V8 held), and 48,917 untouched nets with byte-identical NETS statements. The GDS comparison with
release 1.5's finds 13 layers changed: M1 to M7 and V1 to V6, M1 only in the pads of new VIA12 cells.
No base layer differs, and the grid's V7, M8, V8 and M9 are unchanged.

Timing before and after
-----------------------

On the sign-off's extraction (OpenROAD's, with the kit's rules), slow corner for setup and fast corner
for hold, in ps. "Start" is release 1.5's layout with the same pins.

.. list-table::
   :header-rows: 1

   * - Paths
     - Start setup / hold
     - ECO'd setup / hold
   * - whole layout, ``func``
     - +12.3 / +6.3
     - +12.3 / +6.3
   * - ``HELD``'s input
     - 
     - +189.5 / +67.2
   * - the core's copy's input
     - 
     - +233.4 / +206.1
   * - the copy of ``HELD``'s input
     - 
     - +645.5 / +14.9
   * - ``CTRL`` bit 2 and the transfer bit (``ring_clk``)
     - 
     - +5789.0 / +19.7, +9639.0 / +31.2
   * - ``ring_o_data`` bits 2 and 1
     - +636.9 / +49.3, +634.1 / +50.9
     - +578.0 / +77.0, +579.1 / +68.8
   * - the stage-14 valid's ``ADAPT`` pin, the clock gate's
     - +528.8 / +120.7, +341.2 / +205.8
     - +516.9 / +67.1, +327.7 / +155.3
   * - the 30 frozen nets that gain loads, worst
     - +97.5 / +10.1
     - +78.8 / +14.7
   * - scan inputs that now follow a new flip-flop, worst hold
     - +16.1
     - +17.4

The update loop, read the same way (``make LEVEL=satinwood_mimo eco2-update-loop``):

::

    UPDATE LOOP accumulator outputs: setup 48.5 ps at u_tap_accumulators.accumulators[145]$_DFFE_PP_/QN
    UPDATE LOOP accumulator inputs: setup 31.8 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D
    UPDATE LOOP flag input: setup 330.4 ps at u_tap_accumulators.saturated$_DFFE_PP_/D

Release 1.5 read +48.5, +32.0 and +341.4 ps. The hold gates ``ADAPT`` one register before the
accumulators and taps the flag's compare, so the loop keeps its margin; the flag's input gives up
11.0 ps to the new loads.

Coverage by whole groups
------------------------

The four groups that the ECO used no longer count as whole. From every own cell the nearest whole
group is now at most 51.65 um away, against the target of 50 um: 94 own cells, between x 237.1 and
248.6 um and y 116.2 and 127.3 um, beside the ring node and the configuration copy, lie farther than
50 um from every whole group (``make check-spares`` with the ECO's connections). 29 of the 33 groups
stay whole.
