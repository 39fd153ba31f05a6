Directed test of the hold across resets
=======================================

Two faults of the hold on saturation pass the locked bench (run record "ECO 2: the bench of the hold on
saturation", section "Planted faults"). We wrote a directed bench of our own for them,
``tests/directed/hold_reset_tb.sv``, which runs the top RTL in the four-state simulator with no traffic
at the datapath. It arms the hold, takes the top through two core resets and four ring resets, and drives
each hit with a ``TAP_WRITE`` of +32767 to tap 0, read back through a snapshot of ``SNAPSHOT_FLAGS``.
``make directed`` runs it on the RTL. ``make directed-faults`` runs it on a copy of the RTL with each patch
of ``tests/directed/faults`` and fails when a fault passes.

Checks
------

The core's copy of ``HOLD_ON_SATURATION`` and the transfer register have no port. Where the bench reads
them, it reads ``dut.u_core_config.cfg_hold`` and ``dut.u_ring_node.config_xfer[39]`` by hierarchical
reference, and these checks are white-box.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
     - Kind
     - Sentence of the interface specification
   * - ``CTRL`` written with bit 2 set
     - ``CTRL`` reads 0x4, and the copy is 1 once ``CONFIG_PENDING`` reads 0
     - port, white-box
     - "Hold on saturation": bit 2 is read back from the ring register and reaches the core with the
       rest of the set
   * - core reset with ``CTRL`` at 0x4
     - the copy reads 0 in every ``clk`` cycle from the 4th edge after ``rst_n`` falls to the 3rd after
       it rises, 67 cycles; ``STATUS.CORE_RESET`` reads 1 and ``CTRL`` still reads 0x4
     - white-box, port
     - "Hold on saturation": "The core acts on its own copy, which a core reset returns to 0"; "Resets":
       "``HELD`` clears, and so does the core's copy of ``HOLD_ON_SATURATION``"; "The ring's registers
       keep their values"
   * - after that reset
     - the copy is 1 again, and a hit gives ``SNAPSHOT_FLAGS`` 0b11
     - white-box, port
     - "Requests that meet", core reset in mid-traffic: the hold is armed again from the first cycle in
       which the resent set is in force
   * - core reset while held, ``CTRL`` written to 0 in it, the ``TAP_WRITE`` retried in every ring cycle
       from the end of the reset
     - the copy reads 0 in the reset as above; after it the copy is 0 and ``SNAPSHOT_FLAGS`` reads 0b01
     - white-box, port
     - as above, and "``HELD`` is clear in every cycle in which the copy is clear"
   * - ring reset acting from one ring cycle before the transfer of a set with bit 2 set to two cycles
       after it, four runs
     - ``CTRL`` reads 0, the copy is 0, and a hit gives ``SNAPSHOT_FLAGS`` 0b01
     - port, white-box
     - "Configuration registers": after a ring reset, with the core out of reset, the first transfer
       carries the reset values; "Requests that meet", ring reset in mid-traffic
   * - every ring reset above
     - the transfer register's bit reads 0 in every ``ring_clk`` cycle from the 4th edge after
       ``ring_rst_n`` falls to the end of the reset
     - white-box
     - the plan, "ECO 2 on the spares": the ring reset clears the transfer bit

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Wall time
   * - ``make directed``
     - exit 0, ``PASS build/directed/clean/hold_reset_tb.log``
     - 1.6 s
   * - ``make directed-faults``, ``copy_bit_kept_by_core_reset``
     - caught, by the white-box check in the core reset
     - 1.9 s for both faults
   * - ``make directed-faults``, ``transfer_bit_resets_set``
     - caught, by the white-box check in the ring reset
     -

From the clean run::

    DIRECTED core reset with CTRL 0x4: copy checked at 67 clk cycles, 0 read 1
    DIRECTED after the core reset, a hit: SNAPSHOT_FLAGS 11
    DIRECTED TAP_WRITE accepted after 1 not-ready answers
    DIRECTED earliest hit after the core reset: SNAPSHOT_FLAGS 01
    DIRECTED ring reset at offset 0, then a hit: SNAPSHOT_FLAGS 01
    BENCH PASS

From ``make directed-faults``::

    copy_bit_kept_by_core_reset: caught by hold_reset_tb
    BENCH FAIL 353601 ps: core's copy of HOLD_ON_SATURATION reads 1 in a core reset
    transfer_bit_resets_set: caught by hold_reset_tb
    BENCH FAIL 40000 ps: the transfer register's HOLD_ON_SATURATION bit reads 1 in a ring reset

Before the transfer register's check was added, that fault passed the bench, and ``make
directed-faults`` exited 2 on it.

The target also failed as it should on a bench that does not compile ("ended without a verdict"), and
``make directed`` failed on the RTL with the core reset fault.

Core reset that keeps the copy's bit
------------------------------------

The fault is caught only by the white-box check. Every port check passes on it, including the
``SNAPSHOT_FLAGS`` read after the earliest hit, which is the closest that the ports come. The kept bit
matters only between the end of the core reset and the resent set, and in that window ``ADAPT`` is 0, so
no update lands. An action is accepted at the earliest in the ring cycle in which the resend starts, since
both wait for ``STATUS.CORE_RESET`` to clear. A probe of the ring node and the core configuration in a
copy of the bench showed both requests starting at the same ring edge and taken at the same core edge, so
the action's hit counts under the resent set. The specification leaves the order of a configuration set
and an action at the core free, and the port check could catch the fault in a design that applied the
action first.

Transfer register that resets with the bit set
----------------------------------------------

We found no statement of the interface specification that this fault breaks, and no port at which it
shows. The
specification gives reset values for the register map only. Its transfer register is loaded from the four
registers at each transfer's start, holds still while the request is high, and carries the reset values
in the first transfer after a ring reset, all of which the fault keeps. The ring node loads the register
at every start, in the edge that raises the request, so the core never takes the reset value. The only
window is a ring reset against a transfer in flight, which the bench sweeps: the register reloads one
ring cycle after the reset takes effect, and by then the core's receiver has been held in reset by its own
copy of the ring reset for most of that cycle. Reading the RTL, a core clock slower than the ring clock
could open the window, but the specification fixes the clocks at 909 ps and 10 ns.

The plan, which is the specification together with its floorplan and clocking, gives the ring reset as
the clear of the transfer bit in its table of ECO 2's registers ("ECO 2 on the spares"). The bench checks
the bit against that table by a white-box read in every ring reset, which catches the fault.

Not covered
-----------

- Both faults are caught only by white-box checks, tied to the sentences and the table quoted above. No
  port check catches either.
- The bench runs with no traffic at the datapath, so every hit is a ``TAP_WRITE``. Core resets in
  mid-traffic are left to the locked bench.
- The ring resets are swept over four ring cycles at one phase of the two clocks, in the four-state
  simulator only.
