Stitchwort-ENC interface
========================

This page states what you see at the ports of ``order_encoder`` and in its
configuration spaces, fully enough to verify the block from its ports. The
formats of records, descriptors, templates and messages are in the
specification (sections Records, Templates and Messages). Times are in
cycles of the clock named.

Command stream
--------------

The command stream follows AXI4-Stream. A beat moves at a rising edge of
``core_clk`` at which ``cmd_tvalid`` and ``cmd_tready`` are both high. The
block never takes a beat that it then loses. ``cmd_tready`` is low:

* while core logic is in reset, and until the egress side of every lane has
  acknowledged the core reset (see the specification, Resets);
* while the lane that the beat in the input register belongs to cannot take
  it, because its queue is full or it waits for its staging or egress
  buffer. A beat for the other lane then waits too, because the stream is
  shared.

``cmd_tvalid`` may rise and fall freely between records and inside them.
It may also fall before its beat is taken, and that beat is then not taken.
The block frames records by ``cmd_tlast`` alone. ``cmd_tkeep`` has no
effect.

Timestamp
---------

``ts_value`` is sampled at the edge that accepts a record's first beat.
Its value at other edges has no effect.

Egress streams
--------------

Each lane drives its own AXI4-Stream on ``mac_clk``. A beat moves at a
rising edge at which ``eg_tvalid[l]`` and ``eg_tready[l]`` are both high.
``eg_tvalid[l]`` stays high from a message's first beat to its last, so a
message is never split by idle cycles from the block. Between messages it
may stay high (the next message follows at once) or fall. ``eg_tdata``,
``eg_tkeep`` and ``eg_tlast`` are stable while ``eg_tvalid`` is high and
``eg_tready`` is low. ``eg_tready`` may change in any cycle. A byte whose
``eg_tkeep`` bit is low carries no message data, and its value is undefined.

Where requests meet
-------------------

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
Two messages of one session in         Each message reads the session's next sequence
consecutive cycles, or with any        number after every earlier message of that session
other session between them             has taken its own, however close they are. The
                                       read in L2 takes the youngest of the writes still
                                       on their way to the session table. Sequence
                                       numbers of one session are consecutive.
A seed written between two messages    The message ahead of the seed uses the old
of one session                         sequence, the message behind it starts from the
                                       seed.
A configuration packet among messages  The packet takes effect in stream order within
                                       its lane. Records ahead of it use the old
                                       descriptors, directory and seeds; records behind
                                       it use the new. A message already in the lane is
                                       never encoded from a mix of old and new rows.
A descriptor row written while a       The row write invalidates every directory entry
template names it                      that names the row, so records behind the write
                                       that name such a template are discarded until
                                       the entry is written again.
Records for the two lanes              The ingress passes them in stream order. Each
                                       lane keeps its own record order on its egress
                                       stream; the order between the two egress streams
                                       is free.
A grouped message followed by an       The ungrouped message waits in the lane queue
ungrouped one on the same lane         until the grouped message's last beat is written,
                                       so messages and sequence numbers leave in record
                                       order.
Egress buffer or message FIFO full     The lane stops writing, its queue fills and
                                       ``cmd_tready`` falls. Nothing is lost or
                                       overwritten. Writing resumes as the ``mac_clk``
                                       side frees beats or message entries.
More than 16 short messages behind     The 17th message waits for a message FIFO entry,
``eg_tready`` held low                 even when the beats have room.
=====================================  ==================================================

Configuration spaces
--------------------

The configuration spaces are written by configuration packets only and
cannot be read back. Their effect is seen in the messages. The field
layouts are in the specification (section Configuration packets).

========================  =========  ======================  =========================================
Space                     Entries    Reset value             Written by
========================  =========  ======================  =========================================
descriptor store          128 rows   undefined at power-up,  command 1, invalidates naming templates
                                     kept through a reset
template directory        64         invalid                 command 2, checked against the template
                                                             rules, invalid if refused
session table             128        undefined at power-up,  command 3 (seed), and every message
                                     kept through a reset
========================  =========  ======================  =========================================
