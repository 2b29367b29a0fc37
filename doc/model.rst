Protocol models
===============

The insert, broadcast and pending protocol is checked by two small Murphi models in ``model/``,
before the insert engine's RTL is written. ``messages.m`` holds the messages between the top and the
pipes: the pending-insert table, the insert engine, the restore sweep, the power sequencer, and each
pipe's table-port queue with its credits. ``pipeline.m`` holds one pipe cycle by cycle: the MAC
tables, the pending shadow, the table port with its slot rules, and the source check that raises learn
requests, closed by a small top that turns those requests into messages. ``make model`` runs both with
rumur outside CI. Each run writes its verifier, its C code and its log under ``build/model/``. The
verifier's C is compiled with ``-O2 -mcx16`` and runs on 4 threads.

A third model, ``ahb_crossing.m``, holds the AHB slave and its bridge to ``core_clk`` cycle by cycle,
with both synchronizers of the handshake and resets of either domain at any edge. It checks that no
access is completed by another access's acknowledge, that no write is lost, carried out twice or
carried out with data that is not its own, that no read returns another access's data, and that every
access is answered. ``make model-ahb`` runs it, and ``make model`` includes it. Its sizes, results, the
three faults that it found in the RTL and what it leaves out are given in the Novarupta-OVL
specification (Resets, Crossing model).

A run passes only when the verifier prints that no error was found. A time-out, a compile failure or
a constant that the run cannot set fails it. Every broken rule below is run with ``BROKEN`` set, and
it must fail, so the make target shows that each property can fail.

Message model
-------------

Pipe 0 stands for the pipes on VDD and pipe 1 for the switched pipes 4 to 7. The MAC tables are
reduced to one row for each key, holding its VTEP or nothing, and one configuration value. Every
message of the interface that carries protocol state is modelled (``OP_WRITE``, ``OP_READ``,
``OP_PENDING``, ``OP_CONFIG``, ``OP_IN_SERVICE`` and ``OP_OUT_OF_SERVICE``). Each rule is atomic, so
the table ports, the learning queue, the engine, retirement and the sequencer interleave in every
order, which covers every latency of the bus and the credits.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Pipes
     - 2 (one switched)
     - 8 (four switched)
   * - MACs, VTEPs
     - 2, 2
     - any
   * - Pending entries
     - 2
     - 8
   * - Table-port queue and credits
     - 2
     - 4
   * - Learning queue
     - 1 request
     - 2 per pipe

The environment may send a learn request for any MAC and VTEP, a configuration write, a table read of
a pipe in service, a power-down, a loss of VDD_SW good and a power-up, each at any moment that the
interface allows. Each kind has a budget per run, because the state space grows about tenfold for
each extra learn request. The three passing runs split the budget between power events, table
commands and learning.

The checks are:

* A pipe in service never misses a MAC that it has once held in its shadow or its table.
* When a pipe in service has an empty queue and a MAC is not pending, the pipe returns the MAC's last
  accepted VTEP (no stale VTEP after a move), and its configuration equals the last one written.
* A returning pipe, when it applies ``OP_IN_SERVICE``, hits every MAC that the top knew when it sent
  the message.
* A message that the pipe's state does not expect is an error: ``OP_IN_SERVICE`` to a pipe in service,
  ``OP_PENDING`` with a new key into a valid shadow entry, read-back that the engine does not wait
  for, a message to a pipe in reset, a message without a credit, and a credit with the counter full.
* Credits plus queued messages equal the queue depth for every powered pipe.
* A waiting entry is passed over by at most one other entry (round-robin fairness with two entries).
* From every state the learning and pending tables can drain, and the sequencer can settle in on or
  off (liveness, which rumur checks as reachability from every state).

Pipeline model
--------------

The pipe has 2 MAC ways of 2 rows, 3 MACs, 2 VTEPs, one pending entry, a table-port queue of 2 and a
learning queue of 2. The hash puts MACs 1 and 3 on row 0 of both ways and MAC 2 on row 1 of way 0 and
row 0 of way 1. The tables start with MAC 1 in way 0 and MAC 2 in way 1, so an insert of MAC 3 needs a
three-move displacement path (MAC 2 to way 0 row 1, MAC 1 to way 1 row 0, MAC 3 to way 0 row 0). This
is the smallest table in which a displacement path exists.

Each ``cycle`` rule is one ``core_clk`` cycle. A descriptor may be accepted in a cycle unless one was
accepted in the cycle before, and its source MAC and outer source address are chosen freely. The
accepted descriptor reads the MAC ways in slot A (stage 4) and, in the next cycle, in slot B (stage
5). A destination lookup can happen in any cycle for any MAC, so it is checked as an invariant on
every state rather than on chosen keys. The table port applies its head message in the same cycle:
an ``OP_PENDING`` at once, an ``OP_WRITE`` or ``OP_READ`` in a cycle with neither slot used, or in slot
B once four descriptors have been accepted while it waited, in which case that descriptor's source
check is skipped. The source check uses the rows as they stood at the start of the cycle. The top's
rules (learning queue, pending table, engine, retirement) are not clocked, so they cover any latency.

The engine's ``OP_READ`` returns the whole table at once. The engine builds its plan from it by the
rules of the interface specification (section Learning): in-place move, lowest empty way, or the
displacement path of at most 8 moves that never visits a slot twice, written from the empty end
backward.

The checks are:

* Every MAC ever written to the tables sits in at least one way in every state.
* No MAC that the pipe has held in its shadow or tables is missed.
* Two ways that hold one MAC hold the same VTEP.
* When a MAC has no learn request queued, is not pending, the port queue is empty and the engine is
  idle, the lookup returns the VTEP of the last packet from that MAC whose source check was made.
  Packets whose source check was skipped, whose request was dropped, or which matched the old row
  while a request for that MAC was still on its way (see the learning window below) make no claim.
* A MAC write or read waits at most 8 cycles at the head of the queue.
* Credits plus queued messages equal the queue depth, and no message is sent without a credit.
* From every state learning can drain (liveness).

Results
-------

Measured with ``make model`` on 4 threads. The two models take about 5 minutes, and the crossing
model about 10 more. State counts of the failing runs vary a little between runs, because the threads
reach the first error in a different order.

.. list-table::
   :header-rows: 1

   * - Run
     - Budget (learns, commands, power events)
     - States
     - Time
     - Result
   * - ``messages_power``
     - 3, 0, 3
     - 1,562,895
     - 21 s
     - pass
   * - ``messages_commands``
     - 2, 2, 2
     - 1,979,270
     - 31 s
     - pass
   * - ``messages_fairness``
     - 4, 1, 0
     - 1,226,641
     - 21 s
     - pass
   * - ``pipeline``
     - unbounded
     - 8,583,120
     - 133 s
     - pass

.. list-table:: Broken rules, each caught
   :header-rows: 1

   * - Run
     - Rule broken
     - Failure
   * - ``messages_no_redo``
     - A merge never sets the redo flag
     - stale VTEP once the MAC is no longer pending (40,887 states)
   * - ``messages_redo_first``
     - An entry with redo set is served again at once
     - a waiting entry passed over twice (13,448 states)
   * - ``messages_credits_lost``
     - Power-down does not wait for full credits, and the counter is not held full in reset
     - liveness: learning never drains (2,257,302 states, 36 s)
   * - ``messages_no_shadow_copy``
     - Pending entries are not written to a returning pipe's shadow
     - returning pipe misses a known MAC (245,079 states)
   * - ``messages_split_sweep``
     - A table command may run between a sweep read and its write
     - stale configuration in a pipe in service (794,011 states)
   * - ``pipeline_forward_moves``
     - The displacement writes the new entry first
     - a written MAC in no way (3,131 states)
   * - ``pipeline_source_without_shadow``
     - The source check ignores the pending shadow
     - stale VTEP after the move (8,212 states)
   * - ``pipeline_no_steal``
     - The table port never takes slot B
     - message waited too long (33,662 states)
   * - ``pipeline_wait_7``
     - The wait bound is set to 7 cycles
     - message waited too long (25,203 states), so 8 cycles is the exact bound

``messages_early_retire`` retires an entry as soon as its final write is sent, without waiting for
credits. It finds no error (1,802,399 states, 25 s) and is kept in ``make model`` as a pass. The same
change in the pipeline model explored 14.3 million states without a safety error before its liveness
pass ran past the limit, so it is not part of ``make model``.

What the models leave out
-------------------------

* Only one switched pipe, and one pipe in the pipeline model, so skew between several returning pipes
  and the merge of learn requests from several pipes are not modelled.
* The queue depth is 2 instead of 4. Depth only changes how many messages are in flight, and every
  interleaving of them is explored.
* The message model has no displacement, and the pipeline model has one pending entry, no power
  events and no table commands. A displacement path longer than 8 moves cannot arise in a 2 by 2
  table, so the drop of such a request is not exercised.
* With 2 ways a displacement path can only return to a slot it has visited by cycling, so the case of
  the design review in which a path visits a slot twice and loses an entry needs 3 ways and is not
  reproduced. The model's path search keeps the rule that forbids it.
* The insert engine's reads are one message that returns the whole table, not one read per way.
* A power-up that times out or is withdrawn while the sequencer waits for power good is not
  modelled. Pipes 4 to 7 are then in reset and out of the mask, so no message reaches them, and the
  sequencer returns to the off state that it started from.
* Stages 0 to 3 and 6 to 11 are delays that hold no protocol state and are not modelled. Memory BIST
  and scan are not modelled, and the AHB clock crossing has a model of its own.
* Liveness is checked as reachability: from every state some continuation drains learning. Fairness
  of the engine is checked separately by the bound on how often a waiting entry is passed over.

Decisions
---------

These rules were needed for the models to pass, and the specification must state them.

1. Retirement and the redo check happen together, once every pipe in the current mask has retired all
   messages up to and including the entry's last write. A redo entry then goes behind every other
   waiting entry, so with two entries a waiting entry is passed over at most once.
2. A pipe that leaves the mask (power-down step 1, loss of VDD_SW good) stops counting for retirement
   at once, and its marks on draining entries are cleared. Otherwise an entry waits for credits that a
   reset pipe never returns.
3. The credit counter is held full while the pipe's reset is asserted. With both this and the wait in
   step 1 missing, credits are lost at each power cycle and learning stops.
4. A returning pipe joins the mask before the pending entries are copied to its shadow, and every
   later ``OP_PENDING`` reaches it as a normal broadcast. ``OP_PENDING`` with valid 0 for a shadow entry
   that is already empty must be accepted without effect, because an entry can retire while the sweep
   has not yet copied it.
5. A restore step (read of pipe 0, then write to the returning pipes) is not split by a table command
   or a configuration write. Commands run only between two steps.
6. A power-down during the sweep stops it at once. A read of pipe 0 that the sweep has already sent
   is completed and its data discarded, and no write is sent to a pipe that has left the mask.
7. A table read of a pipe that leaves the mask before the engine sends it ends with ERROR. A read to a
   pipe whose VDD_SW is lost ends with ERROR, and its ``OP_READ`` is dropped with the queue.
8. At full rate a MAC write or read waits at most 8 cycles at the head of the table-port queue
   (one slot B, then four descriptors, then the fourth's slot B), so four queued MAC messages retire
   within 36 cycles.
9. Retiring only after the credits is not needed for lookups while each table port applies its
   messages strictly in order, because the shadow clear then always follows the last write. The credit
   rule is kept because it also holds if a port ever lets a shadow write pass a MAC write that waits
   for a slot. Any such reordering in the RTL must be checked against this rule.
10. The learning window. A packet from MAC M whose source check runs after M's learn request was
    raised but before its ``OP_PENDING`` has been applied in that pipe is compared with the old table
    row. If it came through the old VTEP, it raises no request, and M ends on the VTEP of the earlier
    packet until M sends again. The specification must state this as expected behaviour, or close it
    by making a source hit on a row whose MAC has a request in flight always raise a request.

Cases for the testbench
-----------------------

Each case gives the stimulus on pipes and AHB, and the result that must be checked. VTEPs are outer
source addresses V1 and V2, and a MAC key is a bridge domain and MAC pair.

Redo after a merge during an insert (``messages_no_redo``)
   Learning sends (M, V2) with M not in the tables. While the engine serves the entry (after its read
   of pipe 0, before the last write is retired), a packet from M through V1 raises (M, V1). After the
   pending table drains, every pipe in service must return V1 for M, ``REDOS`` must have risen by 1 and
   ``MERGES`` by 1.

One MAC seen from two VTEPs in turn (``messages_redo_first``)
   Learning sends (M1, V2) and then (M2, V1) so that both entries wait. While M1 is served, packets of
   M1 alternate between V1 and V2 so that every write of M1 is followed by a merge that changes the
   VTEP. M2 must be written after at most one rewrite of M1, and a table read of M2's row from AHB that
   waits must complete before the next rewrite of M1.

Power-down with full queues (``messages_credits_lost``)
   At full descriptor rate with learning saturated, so that pipes 4 to 7 each hold four queued
   messages, write 0 to ``PWR_CTRL``. Power-down step 1 must not end before the credit counters of
   pipes 4 to 7 are full. Then power up and send further inserts. Every insert must retire, and each
   pipe's credit counter must read 4 whenever its queue is empty.

Pending entry across a loss of VDD_SW good (``messages_no_shadow_copy``)
   Create a pending entry for M just before ``vdd_sw_good`` drops while pipes 4 to 7 are on, then
   power them up at once, so that the entry is still waiting when the sweep starts and inserts pause. On the first
   descriptor accepted by pipe 5 after ``OP_IN_SERVICE``, a lookup of M must hit with the pending VTEP.

Configuration write during the restore sweep (``messages_split_sweep``)
   Power up pipes 4 to 7 and, while the sweep is copying, write ``VXLAN_PORT`` with a new value, timed
   to land between the sweep's read of pipe 0's configuration and its write to the returning pipes.
   After the sweep ends, a descriptor to pipe 5 with the new port must not miss with code 2.

Displacement order (``pipeline_forward_moves``)
   Choose three MACs whose indices collide as in the pipeline model (two MACs share both slots, a third
   shares one way), load two, and learn the third at full descriptor rate with every descriptor's
   destination set to one of the two loaded MACs in turn. No result may miss (code 4) while the three
   moves are applied.

Source check against the shadow (``pipeline_source_without_shadow``)
   M is in the tables with V1. Send a packet from M through V2, wait until its ``OP_PENDING`` has been
   applied in pipe 0, then send a packet from M through V1 before the move is written. The second
   packet must raise a learn request, and after the pending table drains pipe 0 must return V1.

Slot B steal (``pipeline_no_steal``, ``pipeline_wait_7``)
   Run pipe 0 at one descriptor every two cycles with no idle MAC cycle and queue a MAC write. The
   write must be applied within 9 cycles of reaching the head of the queue, in the slot B of the fourth
   descriptor accepted while it waited, and that descriptor's result must show no learn bit and
   status counter 3 must rise by 1.

Learning window (decision 10)
   M is in the tables with V1. A packet from M through V2 raises (M, V2). Within the few cycles before
   the pending shadow is written, a packet from M through V1 reaches slot B. It raises no request, and
   after the pending table drains M returns V2. The testbench must expect this outcome, or the
   opposite one if the specification closes the window.
