Satinwood-MIMO interface
========================

Satinwood-MIMO equalizes one 8.8 GBd subcarrier. Every core clock cycle it takes one vector of 16
T/2-spaced samples per polarization and, 8 cycles later, gives 8 symbols per polarization. It never stalls.
Configuration, tap writes and tap readback use a daisy-chained register ring on its own clock. This
document gives what is seen at the ports and in the registers. The numerics are in the plan, section
"Numerics".

The block is built with ``N_TAPS = 4``, the number of complex taps per filter. Widths below are given
for general ``N`` (``N = N_TAPS``) where they depend on it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 909 ps (833 ps at the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous to ``clk``
   * - ``in_vld``
     - in
     - 1
     - west
     - the vector on ``in_x`` and ``in_y`` is valid
   * - ``in_x``, ``in_y``
     - in
     - 192 each
     - west
     - 16 samples of polarization X and Y
   * - ``out_vld``
     - out
     - 1
     - east
     - the vector on ``out_x`` and ``out_y`` is valid
   * - ``out_x``, ``out_y``
     - out
     - 128 each
     - east
     - 8 symbols of output X (row 1) and output Y (row 2)
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``ring_id``
     - in
     - 3
     - north
     - position of this block on the ring, static
   * - ``ring_i_vld``, ``ring_i_cmd``, ``ring_i_addr``, ``ring_i_data``
     - in
     - 1, 2, 16, 32
     - north
     - ring word from the previous node
   * - ``ring_o_vld``, ``ring_o_cmd``, ``ring_o_addr``, ``ring_o_data``
     - out
     - 1, 2, 16, 32
     - north
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - north
     - scan chains

Sample and symbol format
------------------------

A sample is 12 bits, I in bits 5:0 and Q in bits 11:6, each a two's complement integer from -32 to
+31. Sample ``j`` of a vector is ``in_x[12*j +: 12]``, and sample 0 is the earliest in time.

A symbol is 16 bits, I in bits 7:0 and Q in bits 15:8, each a two's complement integer from -127 to
+127. The value -128 never appears. Symbol ``k`` of output X is ``out_x[16*k +: 16]``, and symbol 0 is
the earliest. One output step equals one input step. A unit tap (127/128) gives a symbol that is the
input sample times 127/128, rounded.

Datapath timing
---------------

The ports are sampled and driven on the rising edge of ``clk``. A vector presented with ``in_vld`` high
in cycle ``c`` appears on ``out_x`` and ``out_y`` in cycle ``c + 8``, with ``out_vld`` high. ``out_vld``
is low in every other cycle, so it is ``in_vld`` delayed by exactly 8 cycles. Invalid cycles are
bubbles: the window history, the gradients, the correlation and the accumulators change only on valid
vectors. Output data in cycles with ``out_vld`` low carry no meaning.

Adaptation changes the taps. A valid vector presented in cycle ``c`` changes taps that are in use from
cycle ``c + 17``. The first output computed with them is that of the vector presented in cycle ``c + 14``,
which leaves in cycle ``c + 22``. All 16 outputs change in that same cycle.

Configuration ring
------------------

Ring word
~~~~~~~~~

Each node registers the incoming word once on ``ring_clk`` and sends it on, so a word takes one ring cycle
to pass a node.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``vld``
     - 1
     - the word is present
   * - ``cmd``
     - 2
     - 0 write request, 1 read request, 2 answered, 3 answered not-ready
   * - ``addr``
     - 16
     - bits 15:13 select the block, bits 12:0 the register
   * - ``data``
     - 32
     - write data, or read data once answered

A request (command 0 or 1) whose ``addr[15:13]`` equals ``ring_id`` is addressed to this block. The block
executes it and sends it on with command 2 (answered). A read returns its data in ``data``, and a write
keeps its data. A request that the block can't execute now leaves with command 3 (not-ready) and no effect.
A read answered not-ready carries ``data`` = 0, and a write answered not-ready keeps its data. The sender retries such a request. Words that are not
valid, not addressed to this block, or already answered pass unchanged.

Every request addressed to this block is answered in the ring cycle in which it passes. Reads of an
unmapped or write-only address and writes to an unmapped or read-only address are answered with command 2
and have no effect. A read of such an address returns 0.

Register map
~~~~~~~~~~~~

Offsets are ``addr[12:0]``. Tap index ``t`` runs from 0 to ``2N - 1``. Index ``t < N`` is ``h_xx[t]`` and
index ``t >= N`` is ``h_xy[t - N]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ADAPT`` (adaptation on), bit 1 ``PENALTY`` (correlation penalty on), bit 2
       ``HOLD_ON_SATURATION`` (hold the accumulators at the first saturation; added by ECO 2, release 1.6)
   * - 0x001
     - ``MODULUS``
     - RW
     - 0x0200
     - bits 15:0 ``R``, the CMA modulus, unsigned, in units of a symbol step squared
   * - 0x002
     - ``ERROR_SHIFT``
     - RW
     - 6
     - bits 4:0, right shift of the CMA error product, 0 to 23
   * - 0x003
     - ``STEP``
     - RW
     - 0x4866
     - bits 3:0 ``MU_CO``, 7:4 ``MU_CR``, 11:8 ``BETA``, 15:12 ``LEAK``
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - bit 0 ``CORE_RESET``, bit 1 ``CONFIG_PENDING``, bit 2 ``ACTION_BUSY``, bit 3 ``SNAPSHOT_READY``,
       bit 4 ``SNAPSHOT_BUSY``
   * - 0x005
     - ``INFO``
     - RO
     - ``N``
     - bits 7:0 ``N_TAPS``
   * - 0x010
     - ``RESTART``
     - WO
     - 
     - any write restarts every accumulator at the reset spike
   * - 0x011
     - ``SNAPSHOT``
     - WO
     - 
     - any write requests a snapshot of all accumulators
   * - 0x012
     - ``SNAPSHOT_FLAGS``
     - RO
     - 
     - bit 0 ``SATURATED``, the saturation flag copied by the last snapshot (added by ECO 1, release 1.4);
       bit 1 ``HELD``, the hold state copied by the last snapshot (added by ECO 2, release 1.6)
   * - 0x100 + ``t``
     - ``TAP_WRITE[t]``
     - WO
     - 
     - bits 15:0 accumulator I, 31:16 accumulator Q of tap ``t``
   * - 0x200 + ``t``
     - ``TAP_READ[t]``
     - RO
     - 
     - snapshot of accumulator ``t``: bits 15:0 I, 31:16 Q

Unused bits read as 0, and a write ignores them. A write of a field value above the field's range stores the largest value of the range:
``ERROR_SHIFT`` stores at most 23, and ``MU_CO``, ``MU_CR`` and ``BETA`` store at most 11. ``LEAK`` takes
0 to 15. A write to ``TAP_WRITE`` stores the value as given, including -32768. The accumulator then
saturates to -32767 at its next update, and the tap in use is limited as usual.

``STATUS`` bits:

- ``CORE_RESET`` is the core reset as seen in the ring domain.
- ``CONFIG_PENDING`` is set while a configuration set waits for or is in transfer to the core. It stays
  set until the transfer has ended (step 4), and a read that passes the node 8 ring cycles after a write
  made with no transfer in flight, or 16 after any write, reads it clear, unless a later write or a reset
  came between. A core reset sets it one ring cycle after ``CORE_RESET``, so a single read can show
  ``CORE_RESET`` set with ``CONFIG_PENDING`` still clear.
- ``ACTION_BUSY`` is set from an accepted ``RESTART`` or ``TAP_WRITE`` until the core has applied it.
- ``SNAPSHOT_READY`` is set once a snapshot has completed and no reset or new request has followed it. A
  core reset clears it one ring cycle after ``CORE_RESET`` sets, so a single read can show ``CORE_RESET``
  with ``SNAPSHOT_READY`` still set.
- ``SNAPSHOT_BUSY`` is set from an accepted ``SNAPSHOT`` until its acknowledge returns.

Where ``ACTION_BUSY`` and ``SNAPSHOT_BUSY`` clear "within 8 ring cycles of the request", a ``STATUS`` read
that passes the node 8 or more ring cycles after the accepted request reads the bit clear.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``MODULUS``, ``ERROR_SHIFT`` and ``STEP`` live in the ring domain. A write takes effect in the
ring register at once, and a read returns the ring register. The core uses its own copy. The complete set
of four registers is carried to the core by a four-phase handshake:

1. A pending flag is set by every configuration write, and it stays set while either domain is in reset.
2. When the flag is set, no transfer is in progress and neither domain is in reset, the ring copies all
   four registers into a transfer register, clears the flag and raises the request. A configuration write
   in that same ring cycle writes the ring register and sets the flag again, so it is sent by the next
   transfer.
3. The core takes the transfer register into its copy, all four registers in one core cycle, and raises
   its acknowledge.
4. The ring lowers its request on the acknowledge, the core lowers the acknowledge, and the transfer ends.
   The ring then starts another transfer if the flag is set.

The transfer register does not change while the request is high, so the core never sees a mix of two
sets. With no transfer in flight, the core takes a set within 2 ring cycles of the write, and in every
case within 8. A set that was written before another is never used after it. After either reset ends,
the ring sends its complete set once, so the core's configuration never depends on how many transfers
took place before the reset. When the core is out of reset, that transfer starts in the first ring cycle
after a ring reset ends and carries the reset values, so a write in that cycle goes with the next set.

The core takes a set at one clock edge. The set is in force from the first core cycle after that edge,
and every rule below that names a set in force means that cycle.

Actions
~~~~~~~

``RESTART`` and ``TAP_WRITE`` are one-time actions. They are carried by a handshake of their own and are
never sent again:

- An action is accepted (command 2) when no action is outstanding and neither domain is in reset. It then
  sets ``ACTION_BUSY``.
- While an action is outstanding, or while the core is in reset, a further action is answered not-ready
  (command 3) and is not executed.
- The core applies the action in one cycle, in place of that cycle's update. A ``TAP_WRITE`` sets its
  accumulator to the written value and leaves the others unchanged. A ``RESTART`` sets every accumulator
  to the reset spike. No accumulator takes the gradient or penalty of that cycle, and the gradient is
  lost.
- ``ACTION_BUSY`` clears when the handshake has returned to rest, within 8 ring cycles of the request.
- Either reset cancels an outstanding action. An action whose request had not reached the core is not
  applied.

Software that loads several taps writes each one and retries every word answered not-ready.

Snapshot and tap readback
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``SNAPSHOT`` is accepted when no snapshot is busy and the core is not in reset. It clears
``SNAPSHOT_READY`` and sets ``SNAPSHOT_BUSY``. The core copies all ``2N`` accumulators into the snapshot
words in one cycle, and acknowledges. The copy holds the accumulator values of that cycle, before its
update or action. When the acknowledge reaches the ring, ``SNAPSHOT_READY`` sets. ``SNAPSHOT_BUSY``
clears when the handshake has returned to rest, within 8 ring cycles of the request.

A read of ``TAP_READ[t]`` is answered with the snapshot word when ``SNAPSHOT_READY`` is set and the core is
not in reset. Otherwise it is answered not-ready. A read can't return data older than the last accepted
request. A ``TAP_READ`` that passes the node at least 4 ring cycles after the accepted ``SNAPSHOT`` word is
answered with data, unless a reset came between. An earlier one is answered not-ready. A sender that polls
``STATUS`` or retries reads needs no gap of its own.

The snapshot words have no reset, and their clock opens only for an accepted snapshot. A core reset
therefore leaves them unchanged, but reads are answered not-ready from the core reset until a new
snapshot has completed.

Saturation flag
~~~~~~~~~~~~~~~

Added by ECO 1 in release 1.4. Before it, offset 0x012 was unmapped, and a read of it was answered with
command 2 and data 0.

The core keeps a sticky saturation flag beside the accumulators, so that software can tell whether an
accumulator ran into its limit between two snapshots. A core cycle counts when the accumulators hold
values written by an update or an action in the cycle before, whether or not a value changed. A counting
cycle is a hit when any of the ``2N`` accumulators holds +32767 or -32767 in its I or Q part, whichever
accumulator the update or action wrote. In each core cycle:

- a core reset clears the flag, ahead of everything below;
- an accepted snapshot copies the flag, with the hit of its own cycle, into ``SNAPSHOT_FLAGS`` and clears
  the flag;
- otherwise a hit sets the flag, which then stays set.

The snapshot in core cycle ``s`` copies the accumulators as they stand in ``s``, so its copy covers the
updates and actions of the cycles from ``s'`` to ``s - 1``, where ``s'`` is the cycle of the snapshot
before. An update or action in cycle ``s`` itself counts for the next snapshot, like its values. Every
hit therefore belongs to the interval of exactly one snapshot that the core takes.

The written value counts, not the update's unlimited sum:

- a ``TAP_WRITE`` of +32767 or -32767 sets the flag;
- a ``TAP_WRITE`` of +32766, -32766 or -32768 sets it only if another accumulator already holds a limit;
- an accumulator at -32768 sets the flag once an update takes it to -32767;
- an accumulator that stays at a limit sets the flag again after every update or action, so it is reported
  by every snapshot until it leaves the limit;
- a ``RESTART`` neither sets nor clears the flag, since the reset spike holds no limit.

A read of ``SNAPSHOT_FLAGS`` is answered exactly as a read of ``TAP_READ``: with the copy when
``SNAPSHOT_READY`` is set and ``STATUS.CORE_RESET`` is clear, otherwise not-ready with data 0. Bits 31:1
read 0 (bits 31:2 from ECO 2 on, which adds bit 1). A write to it is answered with command 2 and has no effect. The copy has no reset and changes only
with an accepted snapshot, like the snapshot words. A core reset clears the flag and leaves the copy in
place. The ring sees the core reset up to 3 ring cycles after it takes effect, and until then a read is
still answered with the last completed copy. From then on reads are answered not-ready until a new
snapshot completes, and the first snapshot after a core reset covers the updates and actions from the end
of the reset on.

Hold on saturation
~~~~~~~~~~~~~~~~~~

Added by ECO 2 in release 1.6. Before it, ``CTRL`` bit 2 read 0 and a write ignored it, and
``SNAPSHOT_FLAGS`` bit 1 read 0.

Software reads the taps over the ring, far more slowly than the accumulators adapt. An accumulator that
runs into its limit would ride it until software notices. With ``HOLD_ON_SATURATION`` set, the core holds
every accumulator at the first saturation instead.

``CTRL`` bit 2 ``HOLD_ON_SATURATION`` is read-write and resets to 0. Like the other configuration
registers it lives in the ring domain, is read back from the ring register, and reaches the core with the
rest of the configuration set (section "Configuration registers"). The core acts on its own copy, which a
core reset returns to 0. Below, "the copy is set in cycle ``c``" means that the set in force in ``c``
has the bit set. Software that predates ECO 2 must write bit 2 as 0. Software can tell whether a block
has ECO 2 by writing ``CTRL`` with bit 2 set and reading it back. The write also arms the hold, so
software then writes the bit clear again unless it means to hold.

The core keeps a hold state ``HELD`` beside the saturation flag. A hit is a hit as the section "Saturation
flag" defines it. ``HELD`` stands in each core cycle as follows:

- ``HELD`` is clear in every cycle in which the copy is clear. A set with the bit clear therefore clears
  ``HELD`` in the first cycle in which it is in force.
- With the copy set in both cycles ``c`` and ``c + 1``, ``HELD`` is set in cycle ``c + 1`` when it was
  set in cycle ``c`` or cycle ``c`` had a hit, unless cycle ``c`` had a core reset or an applied
  ``RESTART``. Otherwise it is clear.
- A core reset and an applied ``RESTART`` clear ``HELD`` for the next cycle, ahead of a hit in their
  own cycle.
- A ``TAP_WRITE`` does not clear ``HELD``. Its written value counts as ECO 1 counts it, so a
  ``TAP_WRITE`` of +32767 or -32767 with the copy set is a hit and sets ``HELD``.
- A snapshot neither sets nor clears ``HELD``.

The hold acts on the update at the accumulators, stage 14. In a cycle in which ``HELD`` is set, the
update of that cycle is dropped as the accumulators drop it when ``ADAPT`` is clear: no accumulator takes
its gradient or penalty, the stage-14 valid stays low, and since nothing is written the next cycle does
not count for the saturation flag. The hold does not touch the core's copy of ``ADAPT`` or the tiles, so
everything else goes on:

- the tiles keep computing gradients, which the accumulators drop;
- an action is applied as usual, and counts for the saturation flag;
- a snapshot is taken as usual;
- the taps in use follow the accumulators, which stand still, so the filter's outputs keep flowing with
  the held taps.

The first update after a release is the update of the first cycle in which ``HELD`` is clear.

A hit in cycle ``c`` reports values that the update of cycle ``c - 1`` wrote. With the copy set in
cycles ``c`` and ``c + 1``, ``HELD`` sets in cycle ``c + 1``, so the update of cycle ``c`` is still
applied, and at most one update lands after the update that reached the limit. That update may take the
accumulator off its limit again; the taps are then held where it left them. The update of cycle ``c + 1``
and every later one is dropped while ``HELD`` stays set. A limit that was reached before the copy was set
is held from the first hit with the copy set, which ECO 1's rules give after the next update or action.
``HELD`` acts through a register, so that the update loop's paths carry no more logic than before.

A snapshot in cycle ``s`` copies ``HELD`` as it stands in ``s`` into ``SNAPSHOT_FLAGS`` bit 1, beside
``SATURATED`` in bit 0, and leaves ``HELD`` as it is. The copy has no reset and changes only with an
accepted snapshot, as bit 0 does, and a read of ``SNAPSHOT_FLAGS`` is answered as ECO 1 answers it: with
both copies when ``SNAPSHOT_READY`` is set and ``STATUS.CORE_RESET`` is clear, otherwise not-ready with
data 0. Since ``SATURATED`` counts the hit of its own cycle and ``HELD`` sets in the cycle after the hit,
with the hold armed a snapshot in the cycle of the first hit reads ``SATURATED`` 1 with ``HELD`` 0, and
the next snapshot reads ``HELD`` 1. While ``HELD`` is set, few cycles count for the saturation flag, so
``SATURATED`` 0 does not mean that no accumulator stands at a limit. Software reads the taps instead.

Software that uses the hold sets ``HOLD_ON_SATURATION``, takes snapshots and reads ``SNAPSHOT_FLAGS``.
When ``HELD`` reads 1, it reads the held taps and releases the hold in one of two ways:

- ``RESTART`` alone. The accumulators start again from the reset spike.
- Adaptation from the held values. Software writes every accumulator that stands at a limit with
  ``TAP_WRITE`` to a value off its limit, writes ``CTRL`` with the bit clear, polls ``STATUS`` until
  ``CONFIG_PENDING`` reads 0, and writes ``CTRL`` with the bit set again. Without the poll the clear can
  be lost: if both writes reach the ring while one transfer is in flight, the core takes only the set
  with the bit set, and ``HELD`` stays set. Re-armed while an accumulator still stands at a limit, the
  hold sets again after the next update.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write while a transfer is in flight
     - The write sets the pending flag. The set in flight is delivered unchanged, and the new value follows
       in the next transfer.
   * - Two configuration writes in consecutive ring cycles
     - Both are delivered. The core may skip the set with the first value only.
   * - ``TAP_WRITE`` or ``RESTART`` against the running update
     - The action replaces that cycle's update. The update of every other cycle is applied as usual, so the
       result is the action followed by the later updates.
   * - ``TAP_WRITE`` while an action is outstanding
     - Answered not-ready and not executed.
   * - ``SNAPSHOT`` against the running update
     - The snapshot holds the values before that cycle's update.
   * - ``SNAPSHOT`` and an action applied in the same core cycle
     - The snapshot holds the values before the action.
   * - ``TAP_READ`` after ``RESTART``
     - Returns the snapshot, which may be older than the restart. A new ``SNAPSHOT`` gives the restarted
       values.
   * - Configuration write and action in flight together
     - Their order at the core is free. Each is applied once.
   * - ``SNAPSHOT`` against an update that reaches a limit (ECO 1)
     - The snapshot in cycle ``s`` reports a limit reached by the update of cycle ``s - 1`` or earlier. A
       limit reached by the update of cycle ``s`` is reported by the next snapshot.
   * - ``SNAPSHOT`` and a ``TAP_WRITE`` of +32767 or -32767 applied in the same core cycle (ECO 1)
     - The snapshot holds the values before the write, and the next snapshot reports the limit.
   * - Core reset while a snapshot is in flight (ECO 1)
     - The reset clears the flag. If the ring sees the acknowledge before it sees the reset, the snapshot
       completes and its copy is read until ``STATUS.CORE_RESET`` sets. Otherwise the snapshot is
       cancelled, and a copy that the core took before the reset is never read. The next snapshot covers
       the updates and actions from the end of the reset on.
   * - Ring reset while a snapshot is in flight (ECO 1)
     - The core's flag is not touched by a ring reset. If the core had not yet taken the snapshot, the flag
       keeps counting and the next snapshot reports the whole interval. If it had, the flag was copied and
       cleared, ``SNAPSHOT_READY`` stays clear, and the hits of that interval are reported by no snapshot.
       The core can't tell whether the ring saw its acknowledge, so it never merges a copy back, which
       could report a hit twice. A ring reset returns every ring register to its reset value, and software
       starts its session again after it.
   * - ``SNAPSHOT_FLAGS`` read in the first ring cycle after a ring reset or a core reset ends (ECO 1)
     - Answered not-ready with data 0, because either reset clears ``SNAPSHOT_READY``.
   * - A hit in the last core cycle before a set with ``HOLD_ON_SATURATION`` clear is in force (ECO 2)
     - The set wins. ``HELD`` is clear from the first cycle in which the set is in force, and no update is
       dropped for that hit. The hit still sets the saturation flag.
   * - A hit in the last core cycle before a set with ``HOLD_ON_SATURATION`` set is in force, while the
       copy was clear (ECO 2)
     - That hit does not set ``HELD``, since the copy was clear in its cycle. A later hit does, so a limit
       that stays reached is held after at most two more updates.
   * - ``CTRL`` written with ``HOLD_ON_SATURATION`` clear and then set before the core takes a set with
       the bit clear (ECO 2)
     - The core may never have the bit clear in force, and ``HELD`` stays set. Software polls
       ``CONFIG_PENDING`` between the two writes.
   * - ``RESTART`` applied in the core cycle of a hit (ECO 2)
     - The restart wins: every accumulator takes the reset spike and ``HELD`` is clear in the next cycle.
       The hit still sets the saturation flag.
   * - ``TAP_WRITE`` applied in the core cycle of a hit (ECO 2)
     - The write is applied, and the hit sets ``HELD`` if the copy is set.
   * - ``TAP_WRITE`` or ``RESTART`` while ``HELD`` is set (ECO 2)
     - Applied as usual. A ``TAP_WRITE`` leaves ``HELD`` set, a ``RESTART`` clears it for the next cycle.
   * - ``SNAPSHOT`` in the core cycle of the hit that sets ``HELD`` (ECO 2)
     - The snapshot copies ``HELD`` clear and ``SATURATED`` set. The next snapshot copies ``HELD`` set.
   * - ``SNAPSHOT`` in the first core cycle in which ``HELD`` is set (ECO 2)
     - The snapshot copies ``HELD`` set. Its values include the update of the hit's cycle, if that cycle
       had one.
   * - Core reset in mid-traffic (ECO 2)
     - ``HELD`` and the core's copy of ``HOLD_ON_SATURATION`` clear. The ring keeps ``CTRL`` and sends its
       set again once the reset ends, so the hold is armed again from the first cycle in which that set
       is in force. ``SNAPSHOT_FLAGS`` keeps both copies but is read not-ready until a new snapshot
       completes.
   * - ``CTRL`` written in the first ring cycle in which ``STATUS.CORE_RESET`` reads 0 (ECO 2)
     - The ring starts the set that it sends after the reset in that same cycle, from the register before
       the write, so the written value goes with the next set.
   * - Ring reset in mid-traffic (ECO 2)
     - ``CTRL`` returns to 0. The core keeps its copy and ``HELD``, and goes on holding, until the ring's
       first set after the reset is in force. With the core out of reset, that set carries the reset
       values, so it clears ``HELD``.
   * - ``CTRL`` read or written in the first ring cycle after a ring reset ends (ECO 2)
     - A read returns 0 in bit 2. With the core out of reset, a write goes with the set after the one
       that carries the reset values.
   * - ``ADAPT`` cleared by a configuration transfer
     - Updates stop in the first core cycle in which the set is in force. Gradients already in flight are
       discarded.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flip-flops of its own clock and then
distributed through registered stages. Until it takes effect the domain works normally. After power-up
both resets must be applied, each for at least its minimum length, before the first valid vector or ring
request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect
     - Minimum length
     - Ends
   * - ``rst_n``
     - the distributed reset rises at the 3rd ``clk`` edge after ``rst_n`` falls; the top logic takes its
       reset values from the 4th edge, the tiles from the 5th
     - 64 ``clk`` cycles
     - the distributed reset falls at the 3rd ``clk`` edge after ``rst_n`` rises; the 4th edge is the top
       logic's first normal edge, the 5th the tiles'
   * - ``ring_rst_n``
     - the distributed reset rises at the 3rd ``ring_clk`` edge after ``ring_rst_n`` falls; the word
       sampled at that edge is still answered, and the words sampled from the 4th are dropped
     - 8 ``ring_clk`` cycles
     - it falls at the 3rd ``ring_clk`` edge after ``ring_rst_n`` rises; the word sampled at the 4th edge
       is executed

What a core reset does:

- The valid pipeline empties when the top takes its reset values: ``out_vld`` is low from the 4th ``clk``
  edge after ``rst_n`` falls until the reset ends, so the vectors sampled at the last 4 ``clk`` edges
  before the fall never leave. ``in_vld`` is ignored while the core is in reset.
- The window history and the correlation averages clear to 0, the accumulators go to the reset spike, and
  the taps in use follow them within the minimum length.
- The core's configuration returns to the reset values of the table. The ring sees the core reset through
  its own synchronizer, sets the pending flag and sends its set again once the reset ends.
- An outstanding action or snapshot is cancelled. Reads of ``TAP_READ`` and ``SNAPSHOT_FLAGS`` are
  answered not-ready until a new snapshot completes. ``STATUS.CORE_RESET`` sets up to 3 ring cycles after
  the core reset takes effect and clears up to 3 ring cycles after it ends.
- The saturation flag clears (ECO 1). ``HELD`` clears, and so does the core's copy of
  ``HOLD_ON_SATURATION`` (ECO 2).
- The ring's registers keep their values, and the ring keeps passing words.

What a ring reset does:

- The ring drops every word: ``ring_o_vld`` is 0 while the ring is in reset.
- The ring registers return to their reset values, and the pending flag is set. The core keeps its
  configuration until the ring's first transfer after the reset, which carries the reset values.
- An outstanding action or snapshot is cancelled, and ``SNAPSHOT_READY`` clears.
- The datapath keeps running with its taps and its configuration, and the saturation flag keeps counting
  (ECO 1). ``HELD`` keeps its state until the ring's first set after the reset is in force, which
  clears it (ECO 2).

An access in the first cycle after a reset ends is executed normally. A vector presented in the first
cycle in which the core is out of reset is processed. A ring word in the first ring cycle out of reset is
executed, and an action or snapshot that needs the core waits for ``STATUS.CORE_RESET`` to clear.

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge. Chains 0 to 15 run through some of the
top's ``clk`` registers and then a tile, chain ``r * 8 + k`` through tile (``r + 1``, ``k``). Chains 16 to
18 hold the rest of the top's ``clk`` registers and chain 19 its ``ring_clk`` registers. Each chain holds registers of one clock. In functional use
``scan_en`` is 0.
