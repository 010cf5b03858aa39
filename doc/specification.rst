Stitchwort-ENC specification
============================

Stitchwort-ENC (top module ``order_encoder``) turns internal order records
into exchange messages with nested repeating groups. It sits between the
inline risk gate on its west side and the TCP offload engines on its east
side. Records arrive on one 256-bit command stream on ``core_clk`` and are
steered by session to one of ``LANES`` encode lanes (2 in this
implementation). Each lane scatters record bytes into message bytes under a
loaded template, inserts the session's sequence number and the timestamp,
collects group entries in staging until each group's count is known, and
writes the finished message into its own egress buffer. The egress buffer
crosses to ``mac_clk`` and leaves on the lane's own 256-bit output stream.

All multi-byte fields are little-endian. Byte ``n`` of a beat is
``tdata[8n+7:8n]``. A record is a sequence of beats ending with ``tlast``.

Ports
-----

=================================  =====  ==========  ======================================
Port                               Dir    Clock       Function
=================================  =====  ==========  ======================================
``core_clk``                       in                 core clock, 1.000 ns
``core_rst_n``                     in                 core reset, active low, asynchronous
``cmd_tvalid``                     in     core_clk    command beat valid
``cmd_tready``                     out    core_clk    command beat accepted
``cmd_tdata[255:0]``               in     core_clk    command beat
``cmd_tkeep[31:0]``                in     core_clk    byte qualifiers, not used (see below)
``cmd_tlast``                      in     core_clk    last beat of a record
``ts_value[63:0]``                 in     core_clk    current time, sampled per record
``mac_clk``                        in                 egress clock, 1.280 ns
``mac_rst_n``                      in                 egress reset, active low, asynchronous
``eg_tvalid[LANES-1:0]``           out    mac_clk     egress beat valid, one bit a lane
``eg_tready[LANES-1:0]``           in     mac_clk     egress beat accepted
``eg_tdata[256*LANES-1:0]``        out    mac_clk     egress beat, lane ``l`` in bits ``256l+255:256l``
``eg_tkeep[32*LANES-1:0]``         out    mac_clk     valid bytes of the egress beat
``eg_tlast[LANES-1:0]``            out    mac_clk     last beat of a message
``scan_en``                        in     both        scan shift enable
``test_mode``                      in     both        holds the synchronized resets released
``scan_in[SCAN_CHAINS-1:0]``       in     both        scan chain inputs
``scan_out[SCAN_CHAINS-1:0]``      out    both        scan chain outputs (tied low in RTL)
=================================  =====  ==========  ======================================

``cmd_tkeep`` is registered with the beat but does not change the result:
the record's framing comes from ``tlast`` and each field's position comes
from its template. Every input and output of the command, timestamp and
egress interfaces is registered at the port with no logic between the port
and its flop, except ``eg_tready``, which must steer the egress output
register in the same cycle (see Egress).

Records
-------

The first beat of every record carries the record header.

=========  =====================================================================
Bytes      Field
=========  =====================================================================
0          template ID: 0 to 63 selects a message template, 255 is a
           configuration packet, 64 to 254 are unknown
1          reserved, ignored
3:2        session ID: bits 6:0 are the session index within the lane,
           bits 15:7 select the lane
31:4       record body
=========  =====================================================================

The ingress discards, at full rate and without any other effect, every beat
of a record whose template ID is unknown or whose lane is ``LANES`` or more.
A record for a template whose directory entry is not valid is discarded by
its lane in the same way. A discarded record produces no message and
consumes no sequence number.

A message record has two parts. Its first ``B`` beats (``B`` from the
template, 1 to 8) are the root part, the bytes that the root fields are
copied from. In an ungrouped template, beats after the ``B``-th up to
``tlast`` are discarded. In a grouped template they are group beats, one per
group instance or entry. A record must carry all ``B`` root beats. One
whose ``tlast`` arrives earlier is illegal input, which the latency bound
does not cover. The lane still encodes it, with the missing beats read as
zero (see Data flow and latency).

Templates
---------

A lane holds 512 descriptors of 32 bits in 128 rows of four (the descriptor
store) and 64 template directory entries. A template is a directory entry
that names a run of rows: first the root rows, then one row for each group
type.

Descriptor
~~~~~~~~~~

=======  ==========  ==================================================================
Bits     Field       Meaning
=======  ==========  ==================================================================
7:0      ``src``     source byte: in a root row, the byte offset within the record
                     (beat ``src[7:5]``, byte ``src[4:0]``); in a group row, the byte
                     within the group beat (bits 7:5 must be 0)
13:8     ``len``     field length in bytes, 0 to 32. 0 marks an unused slot, whose
                     ``src``, ``dst`` and ``kind`` are ignored (the ``block`` field of
                     a group row's slot 0 still counts)
21:14    ``dst``     destination byte: in a root row, the offset within the message
                     (beat ``dst[7:5]``, byte ``dst[4:0]``); in a group row, the byte
                     within the entry's block (bits 7:5 must be 0)
23:22    ``kind``    0 copy, 1 sequence number, 2 timestamp, 3 refused
29:24    ``block``   in slot 0 of a group row, the group's block length in bytes,
                     0 to 32; ignored elsewhere
31:30                reserved, must be 0
=======  ==========  ==================================================================

A copy descriptor moves ``len`` bytes from ``src`` to ``dst``. A sequence
number or timestamp descriptor writes the 8-byte value at ``dst`` and has
``len`` = 8; its ``src`` is ignored. Message bytes that no descriptor writes
are zero. Where fields overlap, the higher slot wins within a row and the
later row over an earlier one. Row ``r`` holds descriptor slot ``k`` in bits
``32k+31:32k`` of its 128-bit row word.

Template directory entry
~~~~~~~~~~~~~~~~~~~~~~~~

=========  =========================================================
Field      Meaning
=========  =========================================================
``F``      first row, 0 to 127
``Nr``     root rows, 1 to 8
``B``      root beats of the record, 1 to 8
``R``      root block length in bytes, 0 to 248
``G``      group types, 0 (ungrouped) to 8
``V``      schema version, 16 bits, copied into the message header
=========  =========================================================

Root rows are ``F`` to ``F+Nr-1``. Group type ``g`` uses row ``F+Nr+g``.

Template rules
~~~~~~~~~~~~~~

A directory entry is checked when it is written, against the rows that it
names as they stand at that moment. A template that breaks any rule is
refused: its entry becomes invalid, and records that name it are
discarded until a valid entry is written. The rules keep every legal
template within the latency and throughput bounds.

#. ``1 <= Nr <= B <= 8``, so a record of ``B`` beats has at most ``4B``
   descriptors and at most 32. ``F + Nr + G <= 128``, ``R <= 248``,
   ``G <= 8``.
#. Every root row has at least one used slot. Its used slots all write one
   destination beat, and its copy slots draw on at most two source beats,
   each below ``B``. Each copy field lies within one source beat
   (``src[4:0] + len <= 32``), and each field within one destination beat
   (``dst[4:0] + len <= 32``).
#. Root rows are in destination-beat order. The first writes beat 0, each
   next row writes the same beat or the next one, and the last writes beat
   ``ceil((8+R)/32) - 1``, so every beat of the message is written by at
   least one row.
#. Every group row has only copy slots, ``src`` and ``dst`` below 32,
   ``src[4:0] + len <= 32`` and ``dst + len <=`` the group's block length,
   which is at most 32.
#. A sequence number or timestamp slot has ``len`` = 8. Kind 3 is refused
   everywhere.
#. Every copy slot of root row ``i`` (the first root row is row 0) draws
   only on source beats up to ``i + 4 + B - Nr``. A row without copy slots
   is free. Rule 2 already keeps templates of up to five root rows within
   this, so the rule binds only templates of six to eight root rows. With
   ``B = Nr = 8``, for example, row 0 can draw on beats up to 4, row 1 up
   to 5 and row 2 up to 6.

Writing a descriptor row also invalidates every directory entry whose rows
(``F`` to ``F+Nr+G-1``) include it, because the entry was checked against
the old row. Load rows first and the directory entries after them.

Messages
--------

Every message starts with an 8-byte message header, which the lane writes
over any descriptor data in bytes 0 to 7.

=========  ====================================================
Bytes      Field
=========  ====================================================
1:0        message length in bytes, header included
3:2        root block length ``R``
5:4        template ID
7:6        schema version ``V``
=========  ====================================================

The root block follows in bytes 8 to ``8+R-1``. Descriptor bytes at or past
byte ``8+R`` are dropped. An ungrouped message is ``8+R`` bytes long. The
sequence number is the session's next sequence number, which is then
incremented. The timestamp is the value of ``ts_value`` at the clock edge
that accepts the record's first beat.

Nested repeating groups
~~~~~~~~~~~~~~~~~~~~~~~

A grouped template declares up to eight group types. The group beats of a
record describe the encoded order of the message directly, depth first,
so that nesting needs no further state in the lane. Byte 0 of a group
beat is the item code.

=============  =============================================================
Byte 0         Item
=============  =============================================================
``1000_0ggg``  open an instance of group type ``g``: the message gets an
               instance header here, whose count is the number of entries of
               type ``g`` that follow until the next open of type ``g``
``0000_0ggg``  an entry of group type ``g``: the message gets the entry's
               block here, copied from this beat by the type's row
other          ignored
=============  =============================================================

An item whose type is ``G`` or more, or an entry whose type has not been
opened in this message, is ignored. An instance header is 4 bytes: the
group's block length (2 bytes) and the instance's entry count (2 bytes).
An entry's block is the type's block length, from its 32-byte staging word.

For example, group 0 with entries A and B, and group 1 nested in it, with
entry x under A and entries y and z under B, is sent as the record items
open 0, A, open 1, x, B, open 1, y, z. The message then holds header 0
(count 2), A, header 1 (count 1), x, B, header 1 (count 2), y, z. An
instance with no entries still has its header, with count 0.

A grouped message is ``8 + R + 4I + sum(count_k * block_k)`` bytes long
for ``I`` instances. Its limits are 8 instances, 256 entries and 4096
bytes (the egress buffer). A message over any limit is discarded after its
last beat. It is never published, but it has consumed its sequence number,
so the session shows a gap of one. The upstream risk gate is expected to
keep records within the limits.

A lane's staging holds one grouped message at a time. A record behind a
grouped message waits in the lane queue until the grouped message's last
beat is written, which counts as contention. Messages of one lane leave in
record order. Messages of different lanes have no defined order.

Configuration packets
---------------------

A record with template ID 255 configures the lane that its session ID
selects. The header beat carries nothing else. Each following beat is one
command.

=========  ==================================================================
Bytes      Field
=========  ==================================================================
0          command: 1 write a descriptor row, 2 write a directory entry,
           3 write a session seed; any other value is a no-operation
3:2        address: row 0 to 127, template 0 to 63, or session 0 to 127
           (higher bits are ignored)
15:8       command 3: the session's next sequence number
31:16      command 1: the row word (descriptor slot ``k`` in bytes
           ``16+4k+3:16+4k``)
23:16      command 2: ``F`` (byte 16), ``Nr`` (17), ``B`` (18), ``R`` (19),
           ``G`` (20), ``V`` (bytes 23:22)
=========  ==================================================================

Configuration takes effect in stream order within its lane. Every record
ahead of the packet is encoded with the old contents, and every record
behind it with the new, including a seed written between two messages of one
session. A record behind a packet in its lane waits until the packet has
taken effect, which counts as contention. After reset every directory entry
is invalid. The descriptor store and the session table are memories without
reset, so their contents are undefined until written.

Memory map
~~~~~~~~~~

=====================  ============  ========  ==================================
Space                  Addresses     Width     Macro
=====================  ============  ========  ==================================
descriptor store       rows 0-127    128       two ``fakeram7_128x64``, slots 0-1
                                               in the first, slots 2-3 in the second
template directory     0-63          44 bits   flops
session table          0-127         64        one ``fakeregfile_128x64``
=====================  ============  ========  ==================================

Data flow and latency
---------------------

Each lane runs the pipeline below. Every stage is registered.

========  ================  =====================================================
Stage     Unit              Work
========  ================  =====================================================
I1        ingress           port register, header decode, steering by session;
                            a two-beat skid holds beats whose lane is full
L1        lane queue        twelve beats of flops; a record's root beats stay
                            until its last row has passed, and their slots
                            take new beats at the next edge
L2        directory         template lookup, session table read, first row
                            address into the descriptor store
L3        descriptor store  one row a cycle, read data registered at once
L4        select            per destination byte, the source byte, the source
                            beat of the pair and the byte enable; the row waits
                            here until its source beats have arrived
L5, L6    scatter           two 32-byte by 32-byte byte crossbars, one for each
                            source beat of the row, in two registered halves
                            (8:1, then 4:1); L5 reads the source beats from the
                            queue, L6 zeroes a beat that the record did not carry
L7        assembly          merge under byte enables into the open destination
                            beat, insert sequence number, timestamp and header
L8        write             the item register that drives the egress buffer's
                            write port, or staging; the write takes place at the
                            next edge
========  ================  =====================================================

Each row is one crossbar pass into one destination beat, so a message takes
at most ``Nr <= B`` passes. Rows are read as soon as the header names the
template, one a cycle, and wait in a four-row buffer when L4 is busy. A row
passes from L4 to L5 as soon as its source beats are in the queue. A beat in
I1 counts as arrived, because L5 can read it on its way into the queue. The
last root row also waits until the whole root part has arrived (``B`` beats,
or fewer with ``tlast``), so that its release of the root beats and its
``item_last`` are known.

On an idle lane the header is looked up while it is still in I1, so L2 falls
at the same edge as the queue write. Let ``a(s)`` be the edge that accepts
root beat ``s`` (``a(0)`` for the header), ``s_i`` the highest source beat
that row ``i`` copies from (0 for a row without copy slots), and ``e`` the
edge that accepts the last root beat. Row ``i`` then passes into L5 at the
edge below, and the last row no earlier than ``e + 1``.

``p_i = max(a(0) + 4 + i, a(s_i) + 1, p_(i-1) + 1)``

The message's last beat is written into the egress buffer at edge
``W = p_(Nr-1) + 4``. When the header waits behind earlier records,
``a(0)`` in the first term becomes the edge that begins the cycle in which
the lane starts the record. A stall at L8 adds its cycles to every later
edge.

With the beats of a record on consecutive edges, the last at edge ``A``,
this gives the latency below.

``W - A = max(8 - (B - Nr), 5 + max_i(s_i - i) - (B - Nr), 5)``

The latency is therefore at most 8 cycles whenever every root row ``i``
draws only on source beats up to ``i + 3 + B - Nr``. Every legal template
with at most four root rows meets this, so every template of up to four
beats is written within 8 cycles. Template rule 6 allows each row one beat
more, up to ``i + 4 + B - Nr``, so every legal template writes its last
beat within 9 cycles. The worst case, 9 cycles, is reached by every
template in which some root row ``i`` draws on beat ``i + 4 + B - Nr``,
such as ``B = Nr = 5`` with every row on beat 4. Without the rule, a
template whose ``Nr`` rows all draw on beat ``B - 1`` would take
``4 + Nr`` cycles, which is 12 at ``Nr = 8``.

===================================================  ========================
Case                                                 Last beat written
===================================================  ========================
one beat, one row                                    ``A + 8``
``B = Nr = 4``, every row on beat 3                  ``A + 8``
``B = Nr = 5``, every row on beat 4                  ``A + 9``
``B = Nr = 8``, row ``i`` on beat ``min(i + 4, 7)``  ``A + 9``
``B = Nr = 8``, every row on beat 7                  refused (rule 6)
===================================================  ========================

These bounds hold for records that carry all ``B`` root beats. A record
that ends after ``k < B`` beats is illegal input and outside them, because
its rows are still read one a cycle from the header lookup. It is encoded
with the missing beats as zero, and the formula holds with ``k`` in place
of ``B`` and
``min(s_i, k - 1)`` in place of ``s_i``. A one-beat record under an
eight-row template, for example, is written at ``A + 15``.

A group beat accepted at edge ``g`` is decoded while it is still in I1, if
the lane has issued the record's root rows and every earlier beat. Its row
is read at edge ``g + 1``, the item is in L8 from edge ``g + 7``, and
group_path takes it at edge ``g + 8``. The lane handles one group beat a
cycle, so back-to-back group beats keep these edges.

A lane takes records of every legal template at one beat a cycle, so one
lane alone writes one 128-byte message every 8 cycles (``B = 8``), and two
lanes that share the stream each receive a four-beat record every 8 cycles.
L4 passes one row a cycle, and a record has no more root rows than root
beats (rule 1). The fetch returns to idle in the cycle that scans the last
root beat and issues the last root row, so it starts the next record at the
edge that writes its header into the queue. The queue depth then sets the
rate.

Root beat ``s`` is written into the queue at edge ``a(s) + 1`` and keeps its
slot until the last row passes at ``p_(Nr-1)``, its last read by L5. The
slot takes a new beat at the next edge. Select registers the release, so
the queue counts a slot released at the last edge as free while its full
flag still shows the old count. With the beats on consecutive edges, the
pass formula and rule 6 give ``p_(Nr-1) <= a(0) + B + 4``, or
``a(0) + B + Nr - 1`` with at most four root rows. The following beats are
written from edge ``a(0) + B + 1``, one a cycle, so at most four of them
wait beside the ``B`` held beats. The queue therefore holds at most
``B + 4`` beats. Twelve slots are the least that never refuse a beat of a
stream that sends one beat a cycle, and ``B = Nr = 8`` with row ``i`` on
beat ``min(i + 4, 7)`` fills all twelve. If the queue freed a slot only
after its head pointer moved, every slot would stay busy one cycle longer
and 13 would be needed.

The ingress skid stays empty while the queue takes every beat, so it adds
nothing to this depth. It cannot make up for a refused beat either,
because the port takes at most one beat a cycle, so every cycle in which
the queue is full costs the stream a cycle.

For a grouped message the offset allocator counts instances and entries as
they are staged, at the edge that takes each item from L8. The same edge
writes the n-th counted entry into staging word n. The message is laid out
in record order, so the place of an instance header is fixed at the edge
that counts its open: ``8 + R`` plus the sizes of every item counted before
it, 4 bytes for a header and the type's block length for an entry. Only
the header's count changes after that.

The header writer therefore writes the headers into the egress buffer while
the group beats are still being counted. Each counted open or entry marks
the header that it changes. The writer takes one marked header a cycle,
lowest instance first, holds its block length, count and place for one
cycle, and then writes it. A header marked again while it is held is
written once more. Because at most one item is counted a cycle, no more
than one header is marked at a time unless a write waits. A header that
crosses a beat boundary ends in bytes 0 to 2 of the later beat, which bank
0 holds, so it is written in one cycle with banks 1 to 3 addressed one beat
lower than bank 0. A header write waits while its beat (the later one, for
a crossing header) is not free, which counts as contention. A header that
would end past byte 4095 is not written, because its message is dropped.
The root beats of the message are written before its first group item is
counted, so the two never meet at the write port.

Let ``h`` be the edge that counts the message's last entry or its last
instance open, whichever is later. A header cannot be written before its
open is counted, so the bound is taken from the later of the two. Without
contention the last header write falls at edge ``h + 2``, and from then on
every header of the message holds its final count, against the 8 cycles
allowed. A header write that waits for space holds back the headers marked
behind it, which then follow one a cycle, so contention adds the length of
the wait and up to seven cycles more.

After the last item the allocator multiplies each instance's count by its
block length, adds the sizes, the 4-byte headers and the root into the
message length, and loads the drain's registers (length, last beat, drop
decision) five cycles later. The drain starts only after every header is
written. It replays the record order to place the entries. Each header
keeps 4 bytes before the entry whose index was the entry count when it was
opened, and each item is placed right behind the one before it. The group
type of each staging word is kept beside it in flops and gives the drain
the entry's block length. One header or entry a cycle passes through a
32-byte byte aligner into the egress buffer, after the root beats that the
lane wrote earlier. The aligner keeps the byte enables of header bytes off,
so the drain writes entry bytes only and the header writer's write of each
header is its last. The message length is written into bytes 1:0 of the
first beat, which never holds a header.

The group path's timing is exact while the egress buffer has room. Edge
``t`` is the edge that takes the message's last item from L8, and ``I``
and ``N`` are the instances and entries counted, so ignored items do not
count. The events then fall at the edges below, whatever ``R`` and the
block lengths are.

==========================  ===================  ====================================
Event                       Edge                 Note
==========================  ===================  ====================================
last item counted           ``t``                every item is counted at the edge
                                                 that takes it
last header written         ``h + 2``            ``h`` is at most ``t``, and later
                                                 ignored items do not move it
header registers loaded     ``t + 5``
space check passed          ``t + 6``            every header is written, and the
                                                 message's last beat and a message
                                                 entry are free, so the drain never
                                                 stalls. Each cycle without room
                                                 adds one to the edges below.
message over a limit ended  ``t + 6``            ``msg_valid`` with ``msg_drop``,
                                                 nothing is drained, and a header
                                                 still waiting is discarded
length written into beat 0  ``t + 7``
message published           ``t + 10 + I + N``   the same edge writes the last beat
                                                 if ``I`` is not 0
next item taken             ``t + 11 + I + N``   at the earliest
==========================  ===================  ====================================

A record whose grouped message ends in its root part has ``I = N = 0`` and
no header. Its edge ``t`` is the edge that takes its last item from L8,
which is its last root beat unless ignored group beats follow, and it is
published at ``t + 10`` like any other grouped message. On an idle lane
with the root beats on consecutive edges that is ``W + 10``, with ``W``
from the root latency above, for every ``G``.

The space check reads ``wr_ready`` with ``wr_index`` at the message's last
beat while ``wr_valid`` is low, so the egress buffer must report a beat as
free whether or not it is written in that cycle. An ungrouped message's
last beat is written, and the message published, at the edge that takes its
last root beat from L8.

Egress
------

Each lane's egress buffer holds 128 beats (4 KB) in four
``fakeregfile_128x64`` macros, written on ``core_clk`` and read on
``mac_clk``. A 16-entry message FIFO beside it holds each message's length.
A message is published after its last beat is written, by one step of the
message FIFO's Gray-coded write pointer. The ``mac_clk`` side starts a
message only when an entry shows, so a message always leaves whole, with
``eg_tvalid`` high from its first beat to its last. The last beat has
``eg_tlast`` high and ``eg_tkeep`` bit ``n`` set for each byte below the
message length modulo 32 (all bits when that is 0). Every other beat has
all ``eg_tkeep`` bits set. The write side stalls when either the beats or
the message entries are full.

``eg_tready`` directly enables the loading of the egress output registers,
so a beat moves exactly once: it stays on the port until a cycle in which
``eg_tvalid`` and ``eg_tready`` are both high.

The message write pointer reaches ``mac_clk`` through four synchronizer
stages. A message's first beat is read from the buffer at the next edge
and loaded into the output registers at the edge after that. Messages
follow each other without an idle cycle while entries show.

Run ``mac_clk`` at the core period, in phase with ``core_clk``, with
``eg_tready`` high and the lane's egress idle. Then ``eg_tvalid`` is high
for a message after exactly ``E = 6`` cycles, counted from the edge that
writes its last beat with ``msg_valid``. Edges 1 to 4 carry the pointer
through the synchronizer, edge 5 reads the first beat and edge 6 loads it.
At the real clocks the first stage samples the pointer at the first
``mac_clk`` edge after the write, so ``eg_tvalid`` rises at the sixth
``mac_clk`` edge, 6.40 ns to 7.68 ns after the write. When that first sample
falls too close to the pointer's change it can be taken one edge later,
which gives up to 8.96 ns.

Resets
------

Each clock domain has its own reset, released through a synchronizer of its
own domain. The ``mac_clk`` logic leaves reset at the second ``mac_clk``
edge after ``mac_rst_n`` rises, and the core logic at the third ``core_clk``
edge after ``core_rst_n`` rises. While ``test_mode`` is 1 both synchronized
resets are held released. A reset clears every control register of its
domain. Data registers and memories have no reset.

``mac_rst_n`` acts at once when asserted. ``core_rst_n`` acts at once only
on ``cmd_tready`` and on the handshake flags ``core_up`` and ``core_ack``.
The rest of the core logic clears at the fourth ``core_clk`` edge after the
port falls, through a second synchronized reset that is asserted at clock
edges only and released at the same edge as the first. Its registers drive
the write pins of the egress buffer, the message lengths, the session table
and the descriptor store, whose contents outlive the reset, so a reset
asserted between two edges must not change those pins before the next edge.
Until the fourth edge the core logic runs on with the command port closed,
so a configuration command already taken may still take effect.

At power-up you must assert both resets so that they overlap, each for at
least the minimum length below, with both clocks running. They can be
released in either order. Afterwards each can be asserted alone at any time,
and both clocks must keep running through a reset of either domain.
``mac_clk`` may stop outside a reset, and nothing is lost.

Reset handshake
~~~~~~~~~~~~~~~

A lane's egress buffer is written on ``core_clk`` and read on ``mac_clk``,
so a reset of one domain alone would leave the other side's pointers
behind. Each lane therefore clears both sides through a handshake on four
flags. Every flag is a register that reaches the other domain through its
own synchronizer.

============  ======  ======  ===========================================
Flag          From    Stages  Meaning
============  ======  ======  ===========================================
``core_up``   core    2       low from a core reset until ``mac_ack`` is
                              seen
``core_ack``  core    5       set by a core reset and when the core side
                              has cleared after a mac reset, cleared when
                              ``mac_up`` is seen
``mac_up``    mac     2       low from a mac reset until ``core_ack`` is
                              seen
``mac_ack``   mac     4       set by a mac reset and when the mac side has
                              cleared after a core reset, cleared when
                              ``core_up`` is seen
============  ======  ======  ===========================================

The pointers cross as follows. The message write pointer passes four
stages to ``mac_clk``, two more than ``core_up``. The beat and message read
pointers pass two stages to ``core_clk``, and the beat read pointer is
registered once more after conversion to binary. Each acknowledgement thus
has one stage more than the slowest pointer that it vouches for, so the
other side sees a cleared pointer no later than the acknowledgement.

The core side of a lane writes and publishes only while its own copies of
``core_up`` and ``core_ack``, which a core reset changes at the fourth
``core_clk`` edge, are high and low, and its ``lane_enable`` output is
exactly that condition. The ``mac_clk`` side starts a message only while ``mac_up`` is
high, ``mac_ack`` is low and it sees ``core_up`` high.

Reset of core_clk alone
~~~~~~~~~~~~~~~~~~~~~~~

#. ``core_up`` falls at once. The core logic of every lane, including the
   egress write base and the message write pointer, clears at the fourth
   ``core_clk`` edge. Until then it can still write beats into its own free
   space and publish messages.
#. The ``mac_clk`` side sees ``core_up`` low after two stages and from then
   on starts no message. Every later move of the write pointer, a
   publication or the clear, arrives two stages after that, so a message
   published after the reset asserts is never started, and neither the
   stale nor a partly cleared pointer can start one.
#. The ``mac_clk`` side finishes the message that it has started. Its beats
   leave as ``eg_tready`` takes them, with ``eg_tvalid`` high throughout.
   Once its last beat has been read from the buffer (up to two beats can
   still wait in the output registers), the side clears its read pointers,
   which drops every message not yet started, and raises ``mac_ack``.
#. The core side, out of reset, clears ``core_ack`` when it sees ``mac_up``
   high and raises ``core_up`` when it sees ``mac_ack``. The lane opens when
   both have happened. The ``mac_clk`` side sees ``core_up`` and clears
   ``mac_ack``.

Messages published but not started are lost, as are the records in the
lanes. A lost message can have consumed its sequence number. With an idle egress the lane opens about 9 core cycles after the port
is released. Otherwise it waits until the started message's last beat has
been read from the buffer (up to two beats can still wait on the port).

Reset of mac_clk alone
~~~~~~~~~~~~~~~~~~~~~~

#. The ``mac_clk`` logic clears at once. ``eg_tvalid`` falls, a message on
   the port is cut off, the read pointers return to 0 and ``mac_up`` falls.
#. Each lane's core side sees ``mac_up`` low after two stages. When a
   message is being written (a beat of it is written and ``msg_valid`` has
   not ended it), the core side discards the rest of it. ``wr_ready`` and
   ``msg_ready`` stay high with the full checks off, and nothing is written
   or published until ``msg_valid`` ends the message. The lane stays open
   meanwhile, so that the rest of the record can arrive.
#. After that message, or at once when none is in progress, the core side
   clears its write base and message write pointer, raises ``core_ack`` and
   closes the lane.
#. The ``mac_clk`` side, out of reset, sees ``core_ack`` and raises
   ``mac_up``. The core side sees ``mac_up``, clears ``core_ack`` and opens
   the lane.

Every message published but not sent is lost, and so is the message in
progress. A message published up to the edge at which the core side clears
(step 3) is lost too. Records that the lanes took during the reset are
encoded once the lane opens. With an idle lane it opens about 14 core cycles after the port
is released.

Both resets
~~~~~~~~~~~

The ``mac_clk`` side clears at once and the core side at the fourth
``core_clk`` edge, and each starts with its acknowledgement set, so both
handshakes complete without waiting for traffic. The lane opens about
14 core cycles after the later release. The resets can overlap in any way,
and either can be asserted again while a handshake is in progress.

Minimum length
~~~~~~~~~~~~~~

Each reset indication is a flag that a reset clears or sets at once and
that is held until the other side answers it. The length matters only for an acknowledgement that is
being withdrawn when the reset starts. Suppose the mac side has just seen
``core_up`` rise and a core reset follows. The mac side can still act on
the old ``core_up`` at up to three ``mac_clk`` edges after the reset is
asserted (two synchronizer stages and one edge for a first stage that
resolves late), so ``mac_ack`` can fall as late as 3 x 1.28 = 3.84 ns
after it. The core side's synchronizer is held clear in reset and first
samples ``mac_ack`` at the fourth ``core_clk`` edge after the port is
released, more than ``L`` + 3 ns after the assertion for a reset of length
``L``. That sample must see the withdrawn acknowledgement, so ``L`` > 3.84
- 3.00 = 0.84 ns. The mirror case for a mac reset needs ``L`` > 3.00 - 2.56
= 0.44 ns.

Each reset must therefore be held for at least 4 cycles of ``mac_clk``
(5.12 ns). That leaves more than 3 ns for the first sample to settle, and
it holds for any pair of clock periods, because four periods of the slower
clock exceed three of either clock. The length also lets the second core
reset see the port low at three ``core_clk`` edges or more, so it is
asserted and clears the core logic before the port is released.

Ports during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.
``cmd_tready`` is low while the core logic is in reset and while any lane
is closed, and ``eg_tvalid`` is low while the ``mac_clk`` logic is in
reset, so ``eg_tready`` then has no effect.

==========================  ==============================  ==============================
Port                        Reset of core_clk               Reset of mac_clk
==========================  ==============================  ==============================
``cmd_tready``              low during the reset and until  unchanged until a lane closes,
                            every lane opens                then low until it opens
command inputs              ignored while ``cmd_tready``    ignored while ``cmd_tready``
                            is low                          is low
``ts_value``                sampled only when a record's    sampled only when a record's
                            first beat is taken             first beat is taken
``eg_tvalid``               high through a started message  low during the reset, then low
                            to its end, then low until a    until a new message is
                            new message is published        published
``eg_tdata``                as ``eg_tvalid``                undefined during the reset and
                                                            until the next message
``eg_tkeep``, ``eg_tlast``  as ``eg_tvalid``                low during the reset
``eg_tready``               takes the started message       no effect during the reset
``scan_out``                low                             low
==========================  ==============================  ==============================

Size
----

The block holds 22 macros (11 a lane). The requirements estimate about
48,000 instances beside them, and synthesis measures far more. The first
synthesis of the complete RTL gave 138,471 cells with 31,497 flops, of which
30,711 are on ``core_clk``. Later netlists count 114,642 cells (ninth
sign-off) and 121,466 cells with 33,706 flops (tenth sign-off, with the
twelve-slot lane queues), and each sign-off record gives the count of its
netlist. Most flops hold data: per lane the template directory (2,881), the
lane queue (3,453), the group path (2,547), the assembly stage (1,622) and
the two crossbars (2,690). The cell area of the tenth sign-off's netlist is
19,411 um2, and each flop grows by 0.073 um2 when it is swapped for its scan
twin.

Floorplan and clocking
----------------------

The die is a rectangle 1.4 times as wide as it is tall. The floorplan sizes
the core for 48% starting utilization of cells and macros together, from the
synthesized netlist's measured areas with each flop counted at its scan
twin's size. On the first complete netlist that gave 21,556 um2 of cells and
9,871.5 um2 of macros, so a core of 65,505 um2 (303.264 um by 216.000 um)
inside a die of 305.424 um by 218.160 um with a 1.08 um margin. The outline
is fixed from the measured areas at RTL freeze: the die stays 305.424 um by
218.160 um (core 303.264 um by 216.000 um), and the floorplan script holds
these sizes, whatever a later netlist's areas would give.

Lane 0's macros stand along the south edge and lane 1's along the north
edge, mirrored about the middle, with the lane logic between them. From west
to east each lane has its descriptor column beside the select and crossbar
logic, the four staging banks, the session table, and the four egress banks
at the east end beside the egress pins and the ``mac_clk`` logic. The
fakeram pins all lie on one edge on M4, so each macro is flipped so that its
pin edge faces a channel. The egress banks stand in two stacks of two. The
west stack (banks 0 and 1) faces east and the east stack (banks 2 and 3)
faces west, so every bank's pins face the one channel between the stacks,
where the buffer's writer and reader meet its data and address nets. A
further channel east of the stacks holds the ``mac_clk`` output registers at
the egress pins. Each channel is at least 8 um wide (21.17 um on the frozen
outline, eight channels a lane), which leaves room for the hold buffers that
the macros' 50 ps hold times need. Macros sit on the manufacturing grid with
their pins on the M4 tracks.

The 25 um by 25 um keep-out at the southwest corner has a placement
blockage, routing blockages on M1 to M4, no rows and no grid below M5.

=====================  ==============================================  =========
Edge                   Pins                                            Count
=====================  ==============================================  =========
west, above keep-out   command stream, ``cmd_tready``, ``ts_value``,   357
                       ``core_clk``, ``core_rst_n``
east                   lane 0 egress stream south of lane 1's,         584
                       ``mac_clk``, ``mac_rst_n``
north                  ``scan_en``, ``test_mode``, scan ports          86
=====================  ==============================================  =========

Pins are on M4 (west and east) and M5 (north), so the west edge's 193 um
above the keep-out and the east edge's 218 um hold them at pitches of about
0.54 um and 0.37 um, above the tracks' minimum.

Signals are routed on M1 to M7. M8 and M9 carry only power. The grid has M1
and M2 rails, M5 and M6 straps, and a mesh on M8 and M9 of 1.6 um straps
every 8 um for each supply, joined through via stacks in M6 and M7. Over the
macro rows, M5 straps of 0.312 um every 2.16 um join the macros' M4 supply
pins. The straps were sized from the drop computed at the floorplan, with the
bumps modelled as 16 um pads 50 um apart on each rail, each pad fed at the M9
strap nodes under it. The estimate was 0.68% (VDD) and 1.24% (VSS) against
the limit of 2% (14 mV) per rail, with at most 4.3 mV below M5 against a
share of 7 mV (see the runs record of the floorplan drop).

``core_clk`` enters on the west edge and ``mac_clk`` on the east edge. Each
has one tree, built after placement, with its wires on M5 and above, and the
macros' clock pins hang on the register tree so that the SRAMs and their
registers share one latency. Every register group that holds its value
under an enable is clocked through a clock gate (see Clock gates below).

The slew at every pin of both trees (buffers, clock gates, and the clock
pins of registers and macros) is limited to 60 ps at every corner in both
modes, and the constraints state it as a clock-path transition limit. The
tree is built to 50 ps on placement estimates at the slow corner, because
routing and extraction added up to 10 ps to those estimates. The clock
gates are sized up to ICGx3 in the layout, since each drives the root of
its gated tree. Each macro clock pin is driven by a leaf buffer of its own,
which the tree builder places beside the pin and balances with the
registers. A macro whose inputs have setup to spare after the tree is then
fed one tree level higher and clocked about one buffer stage ahead of its
registers, which spares hold delay on its inputs. The others share their
registers' latency.

Every flop is on a scan chain except the four reset synchronizer flops that
the reset ports clear. The 42 chains (40 on ``core_clk``, 2 on ``mac_clk``)
never mix the clocks and hold at most 850 flops each. The scan flops have only an inverted output, so
each chain inverts at every stage. Asynchronous-reset flops take a scan mux
in front of their data input. ``scan_en`` is buffered as a tree. The chains
are stitched by location after the first placement and ordered again once
the clock tree is built, so that chain neighbours share a leaf buffer, or
else a clock gate, wherever the placement allows. A link between two flops
under one leaf buffer needs no hold delay.

Clock gates
~~~~~~~~~~~

A clock gate is an ICG cell behind the ``clock_gate`` wrapper. It passes
the clock in a cycle whose enable is high at the rising edge, and always
while ``scan_en`` is high, so that scan shift and capture clock every flop.
The registers below a gate are written without a hold term wherever the
gate's enable is exactly their load condition. A register that is also
cleared or loaded by another event has that event in its gate's enable.
Asynchronous resets act whatever the gate does. A gate in front of
registers that the second core reset clears also opens while that reset is
asserted.

A lane's 64 template directory valid bits share one gate, which opens for
any directory write and in the cycle after a row write, and each bit keeps
its own load term. A gate for each valid bit would add 64 gates a lane,
whose clock pins toggle on every cycle whatever the enable (2.19 fF for an
ICGx3 at TT against 0.48 fF for a flop), and the tree buffers that each new
gate brings. Each entry's fields have their own gate, which opens only for
a write to that entry, so they load without a hold term.

A gate is clocked ahead of its registers by the insertion delay of the
subtree below it (about 45 ps to 190 ps at the slow corner), and its enable
loses that much setup slack. Each enable is therefore computed from
registers through a few levels of logic. ``make gate-enables`` reports
every gate's enable slack and the insertion delay below it on a layout
stage.

The gates are listed below with the flops of both lanes behind them in the
synthesized netlist. Names are relative to ``g_lane[*].u_lane``, except for
the ingress, which the lanes share.

=============================================  ==========================================  ======
Gate                                           Enable                                      Flops
=============================================  ==========================================  ======
``u_ingress.u_head_gate``, ``u_tail_gate``     skid buffer head or tail load               646
``u_queue.g_entry[*].u_gate``                  write of that queue entry                   4,096
``u_queue.g_header[*].u_gate``                 write of that header entry                  672
``u_directory.g_entry[*].u_gate``              configuration write to the entry (fields)   5,504
``u_directory.u_valid_gate``                   any directory write, or the cycle after     128
                                               a row write (valid bits)
``u_directory.u_covers_gate``                  row write (covered entries, next cycle)     128
``u_config.u_command_gate``                    command beat taken (opcode, address,        526
                                               seed, row word, entry fields)
``u_config.u_check_gate``                      directory command pending or under check    380
                                               (row check pipeline and counters)
``u_fetch.g_held[*].u_gate``                   held token entry push or shift              952
``u_fetch.u_idle_gate``                        fetch idle (record fields for the start)    172
``u_fetch.u_started_gate``                     registered start (second lookup fields)     50
``u_select.u_gate``                            select stage load                           1,444
``u_first``, ``u_second`` (two gates each)     crossbar first and second stage load        5,380
``u_assembly.g_record[*].u_gate``              record entry load                           1,272
``u_assembly.u_gate5`` to ``u_gate8``          stage 5 to 8 load                           1,958
``u_group.u_staging_control.u_type_gate``      staging write (type of each row)            1,536
``u_group.u_offset_allocator`` stage gates     offset pipeline stage valid (product,       802
                                               size, pair, quad, header)
``u_group.u_offset_allocator.u_open_gate``     instance open or clear                      168
``u_group.u_offset_allocator.u_type_gate``     instance open (block length of each type)   96
``u_group.u_offset_allocator.u_entry_gate``    entry write or clear                        162
``u_group.u_offset_allocator.u_root_gate``     grouped record offered (root length)        18
``u_group.u_offset_allocator.g_instance[*]``   open of that instance (position, header     368
                                               place)
``u_group.u_header_writer.u_write_gate``       header taken for writing (count, block      56
                                               length, place)
``u_group.u_group_drain`` (three gates)        drain prepare, or header, entry or byte     58
                                               take
``u_group.u_byte_aligner.u_acc_gate``          prepare or a placed word (open beat and     576
                                               its header bytes)
``u_group.u_byte_aligner.u_beat_gate``         prepare or a beat advance                   24
``u_group.u_byte_aligner.u_out_gate``          output beat produced                        590
``u_egress.u_write.g_entry[*].u_entry_gate``   message published at that length entry      416
``u_egress.u_write.u_pointer_gate``            message published, or reset clear           36
``u_egress.u_read.u_beat_gate``                beat issued, or reset clear (``mac_clk``)   32
``u_egress.u_read.u_message_gate``             message started, or reset clear             20
``u_egress.u_read.u_issue_gate``               beat issued (count, tail, keep)             92
``u_egress.u_read.u_output_gate``              output stage load (``mac_clk``)             578
=============================================  ==========================================  ======

Of the 31,425 flops, 28,936 (92.1%) are behind a gate. The other 2,489
load on every clock, must see every edge, or are too few to gate, as
listed below. ``make clock-gating`` holds every ungated flop of the final
layout to this table and fails on one that no row names.

Registers without a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =========================================================
Registers                                              Reason
=====================================================  =========================================================
``u_core_reset.*``                                     reset synchronizer, which must see every edge
``u_mac_reset.*``                                      reset synchronizer, which must see every edge
``u_ingress.tdata_q*``                                 port register, loaded on every clock, so that the port
                                                       registers share one clock arrival
``u_ingress.ts_q*``                                    port register, loaded on every clock, so that the port
                                                       registers share one clock arrival
``u_ingress.tlast_q*``                                 port register, loaded on every clock
``u_ingress.tvalid_q*``                                port register, loaded on every clock
``u_ingress.tready_q*``                                ready output register, loaded on every clock
``u_ingress.ready_seen_q*``                            handshake flag, loaded on every clock
``u_ingress.skid_*``                                   skid buffer count and its copies, loaded on every clock
``u_ingress.expect_first_q*``                          record framing flag, a single flop
``u_ingress.record_*``                                 record lane and discard flags, a flop each
``g_lane[*].u_lane.u_sessions.*``                      session table pipeline, which loads on every clock. The
                                                       read and seed registers would need the late start
                                                       decision as a gate enable.
``g_lane[*].u_lane.u_queue.*_q*``                      queue pointers, counts and flags, loaded on every clock
``g_lane[*].u_lane.u_select.held_q*``                  select hold flag, loaded on every clock
``g_lane[*].u_lane.u_select.release_*``                release pipeline, loaded on every clock
``g_lane[*].u_lane.u_assembly.valid*``                 stage valid flags, loaded on every clock
``g_lane[*].u_lane.u_assembly.item_valid*``            stage valid flag, loaded on every clock
``g_lane[*].u_lane.u_assembly.record_count_q*``        record count, loaded on every clock
``g_lane[*].u_lane.u_directory.invalidate_q*``         row write pulse, loaded on every clock
``g_lane[*].u_lane.u_config.*_q*``                     command and check control flags and the return pipe,
                                                       loaded on every clock
``g_lane[*].u_lane.u_fetch.u_store.rdata*``            descriptor read data, loaded on every clock
``g_lane[*].u_lane.u_fetch.*_q*``                      fetch state, scan, row and token registers, which load
                                                       on every clock or under the late start decision
``g_lane[*].u_lane.u_group.u_staging_control.*``       staging read data and read indices, loaded on every clock
``g_lane[*].u_lane.u_group.u_group_drain.*``           drain fetch and place stages, loaded on every clock
``g_lane[*].u_lane.u_group.u_offset_allocator.*_q*``   stage valid bits and the count overflow flag, loaded on
                                                       every clock, and the running byte count, too few to gate
``g_lane[*].u_lane.u_group.u_header_writer.*``         header marks and the write valid flag, loaded on every
                                                       clock
``g_lane[*].u_lane.u_group.u_byte_aligner.out_*``      output valid and final flags, loaded on every clock
``g_lane[*].u_lane.u_group.u_egress_writer.*``         writer phase and patch flag, three flops
``g_lane[*].u_lane.u_egress.u_write.*``                free count, read pointer copy, open and discard flags
                                                       and the reset handshake flags, loaded on every clock
``g_lane[*].u_lane.u_egress.u_read.*``                 read valid, output valid, the reset handshake flags and
                                                       the synchronizers, which must see every edge
=====================================================  =========================================================
