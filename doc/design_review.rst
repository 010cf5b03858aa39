Stitchwort-ENC design review
============================

The plan's design review found ten faults before design work, reading only
the requirements and the plan, and a second reading of the plan against the
requirements found six more cases. Each finding below gives the failing case, its severity,
the fix now in the specification or the reason for none, and the bench run
or flow run that covers it. Bench runs are named by their plusargs (see the
README for the commands).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 4-beat record on a 32-descriptor template reads its eight rows
       after the last beat, so the last beat reaches the egress buffer 12 to
       13 cycles later, against 9.
     - high
     - Template rule 1: no more root rows than record beats (at most 4B
       descriptors, at most 32), checked at load. The latency is derived
       with the fetch included (specification, Data flow and latency).
     - ``test=latency`` (B = 1 to 4 at D = 4B), ``test=templates``
       (refusal)
   * - 2
     - Each output beat takes one field from each of four source beats, so
       a 128-byte message needs 16 crossbar passes, against 8 cycles.
     - medium
     - A row is one pass into one destination beat from at most two source
       beats (two crossbars per lane), so a message takes at most ``Nr <=
       B`` passes.
     - ``test=workload``
   * - 3
     - An entry write of one message and a drain read of another collide
       on the single-port staging; a 200-entry message overran a 128-word
       half.
     - high
     - One grouped message at a time in a lane's staging, at most 256
       entries and 4096 bytes, a message over a limit discarded.
     - ``test=groups`` (256 and 257 entries, back to back)
   * - 4
     - A grouped message waits for its drain while an ungrouped message
       behind it on the same session is published first.
     - high
     - One egress writer per lane in record order; the ungrouped message
       waits in the lane queue.
     - ``test=groups`` (grouped then ungrouped on one session)
   * - 5
     - The single-port session table collides on an L2 read and an L7
       write; one forwarding register repeats a sequence number on sessions
       9, 10, 9; a seed between two messages is overwritten.
     - high
     - A 1R1W register file, a read compared against every pending write
       taking the youngest, seeds through the same stages.
     - ``test=sessions``
   * - 6
     - Publishing a 4-beat message moves a Gray pointer by 4; with
       ``eg_tready`` low, 17 short messages overrun a 16-entry length FIFO.
     - high
     - A message FIFO with its own Gray pointers stepping by one crosses;
       the write side stalls when beats or entries are full.
     - ``test=backpressure``, sign-off crossings check
   * - 7
     - A core reset while a 4 KB message is held mid-way restarts the write
       pointer and overwrites the unsent part; a mac reset mid-write
       publishes a fragment.
     - high
     - Reset handshake across the crossing (specification, Resets).
     - ``test=resets``, ``test=reset_sweep``
   * - 8
     - Four egress register files in one 50 um bump cell draw 8 mW; scaled
       ASAP7 figures give 2.6 to 5.4% drop, against 2%.
     - high
     - Bumps as pads of several feed points, the drop computed at the
       floorplan with the macro powers, straps over the macro rows sized
       from it.
     - Floorplan IR estimate (runs table), sign-off ``ir`` check
   * - 9
     - ``cells = 96000`` lets the size check pass up to 144,000 cells.
     - medium
     - No change to the limit, which is a ceiling. The cell count is
       recorded at every synthesis and the planned size is corrected from
       the first one.
     - Synthesis cell-count report (runs table)
   * - 10
     - The plan's structures need about 14,000 flops, not 10,000.
     - medium
     - Estimate raised; area and outline measured at the first synthesis.
     - First synthesis report (runs table)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Nested groups drained as flat groups lose which entry owns which
       inner entries.
     - high
     - Records mark every group instance with an open item, each open is
       one of the eight instances, and the drain follows record order with
       a header before each instance, empty ones included.
     - ``test=groups`` (nested example, empty instances)
   * - 2
     - Four destination beats each drawing on two source beats need eight
       passes, 13 cycles from the last beat.
     - high
     - Two crossbars per lane, one per source beat of a row, merged in L7,
       so a row is one pass. Template rule 6, checked at load, bounds the
       schedule with the fetch included: root row ``i`` copies only from
       beats up to ``i + 4 + B - Nr``, so every legal template writes its
       last beat within 9 cycles.
     - ``test=latency`` (worst legal templates for B = 1 to 8),
       ``test=templates`` (rule 6 refusals)
   * - 3
     - A 16-beat record whose first destination beat needs source beats 0
       and 15 fills the 8-beat queue and hangs both lanes.
     - high
     - The root part of a record is at most 8 beats (``B <= 8``) and is
       held whole in the queue until its last row passes; group beats need
       no source beat held.
     - ``test=templates`` (long record)
   * - 4
     - A core reset alone lets the ``mac_clk`` side see the write pointer
       jump to 0 before the reset indication and send a stale message.
     - high
     - The synchronized core-reset indication blocks every message start,
       and the write pointer's synchronizer is two stages longer.
     - ``test=reset_sweep``
   * - 5
     - A ``mac_clk`` reset with a full egress buffer deadlocks the reset
       handshake.
     - high
     - Once the ``mac_clk`` reset is seen, the rest of the message in
       progress is discarded with writes and the full check disabled, then
       the pointers are cleared and acknowledged.
     - ``test=resets``
   * - 6
     - Registering ``eg_tready`` at the port makes a correct egress
       handshake impossible.
     - high
     - ``eg_tready`` directly enables the loading of the egress output
       registers, budgeted in the 745 ps left after input delay and
       uncertainty.
     - ``test=backpressure``, sign-off slack on ``eg_tready``

Clock gating review
-------------------

Release 1.1 puts every register group that holds its value under an
enable behind a clock gate. The plan of that change was read before the
RTL work and three faults were found in it, which the plan now avoids.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Gating the session table's registers on an enable: its pipeline
       registers load on every clock, so they have no enable to gate on,
       and ``session_q`` and ``seed_value_q`` would need the late start
       decision as a gate enable.
     - medium
     - The session table stays ungated, with its reason in the
       specification's table of registers without a clock gate.
     - ``make clock-gating`` on the new layout (gated share by unit, and
       every ungated flop held to that table)
   * - 2
     - Placing a gate near its registers to save its enable's slack: the
       gate is clocked ahead of its registers by the insertion delay of the
       subtree below it wherever it is placed, and its enable loses that
       much.
     - high
     - Every new enable is computed from registers through a few levels of
       logic, and its slack is taken with the real insertion delay below
       its gate.
     - ``make gate-enables`` after the tree, and sign-off's setup slack
       with the gate enables among the checked ends
   * - 3
     - Setup and hold goals pinned to release 1.0's exact figures: drift on
       paths that the change does not touch would miss them.
     - medium
     - The goals are setup of at least +50 ps (5% of the period) and hold
       of at least 0 at every corner, in ``signoff/order_encoder.toml``.
     - The goals check of sign-off, and the release run's timing by clock
