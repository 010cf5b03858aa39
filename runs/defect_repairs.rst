Defect repairs
==============

Five defects against the requirements were found in the design of the
ninth sign-off: four in the RTL and one in the hand-off flow. Each got a
test of the project's own that fails on that design, and all five mends went
into one new layout, laid out and signed off once. This record gives each
defect's cause, its mend and its test, then the layout.

Short records and the 9-cycle latency
-------------------------------------

The fetch reads a template's rows one a cycle from the header lookup, so
the last root row reaches L5 no earlier than ``a(0) + 3 + Nr``, however
short the record is. The proof of the 9-cycle bound assumed all ``B`` root
beats on consecutive edges. With ``B = Nr = 8`` and root row ``i`` copying
from record beat ``i``, records of 1 to 8 beats were written 15, 14, 13,
12, 11, 10, 9 and 8 cycles after their last beat. Meeting the bound for a
one-beat record would need eight rows in about two cycles, which the
descriptor store (one row a cycle from two single-port macros) cannot give.
The requirements need no such record, so the specification (Records, Data
flow and latency) now makes a record that ends before its ``B`` root beats
illegal input, outside the bound. The lane still encodes it with the
missing beats as zero, and the latency formula gives its write edge with
``k`` beats in place of ``B``.

The mend is in the documents alone, so its test cannot fail on the
unchanged design. The bench run ``short_records`` sends records of 1 to 8
beats on both lanes and checks each message, the bound on the records of
``B`` beats and the stated edge on the shorter ones. Run with
``+ungrouped_bound=9``, which applies the bound to every record as the
statement stood, it fails (12 errors, for example ``ungrouped latency 15.00
cycles over 1 beats, more than 9``); as the specification now stands it
passes.

One lane's throughput
---------------------

The lane queue held eight beats and freed a record's root beats only after
its last row had passed, about four cycles after the last root beat, so the
queue had no room for the next record's header meanwhile. With one lane fed
8-beat records back to back, a lane took 12.00 cycles a 128-byte message
for ``B = 8, Nr = 4``, 10.00 for ``B = 7``, 9.00 for ``B = Nr = 6`` and
13.00 for ``B = Nr = 8`` with rows on the latest beats that template rule 6
allows (bench run ``lane_throughput`` on the design of the ninth sign-off).
The earlier throughput run used four-beat records on two lanes only.

The queue now holds twelve beats. A slot that select releases is written
again at the next edge, and the fetch ends a record in the cycle that takes
both its last root beat and its last row, which removed a second limit of
``B + 1`` cycles a record. From the pass formula, a record's root beats stay
until ``a(0) + B + 4`` at most under rule 6 while the next record's beats
keep arriving, so the queue needs ``B + 4 = 12`` slots (Data flow and
latency). An 11-slot queue gave 9.0 cycles for ``B = 8`` with five or more
root rows. The run ``lane_throughput`` now reads 7.998, 6.995, 6.003 and
8.007 cycles a message over messages 20 to 149 of each template (the ends
are seen at ``mac_clk`` edges, so a window can run one ``mac_clk`` period
over).

Group headers
-------------

The allocator formed the message length and loaded the drain's registers at
``t + 5``, and the drain then wrote each instance header in record order,
behind every item before it, one item a cycle. The last header of a message
was therefore written ``I + N`` cycles or more after the last entry was
counted: 13 cycles after the last item counted for one entry between two
opens, 51 with 39 entries before the second open, and 33 for eight
instances. The README's 5 cycles timed the register load, which holds no
header.

A header's place is fixed when its open is counted, since the message is
laid out in record order, and only its count changes afterwards. The new
header writer (``header_writer``) keeps a flag a header, writes one flagged
header a cycle into the egress buffer while the group beats are still being
counted, and writes it again when its count changes. The egress buffer's
bank 0 takes its own write address, so a header that crosses a beat
boundary is written in one cycle. The drain now writes the entries alone
and leaves the header bytes out of its byte enables, so each header's last
write is the header writer's. Every header holds its final count 2 cycles
after the edge that counts the message's last entry or open, whichever is
later, and publication stays at ``t + 10 + I + N``.

The test is a probe bound into the design (``tb/egress_probe.sv``, ``make
probe-sim``, run ``group_headers``). It watches each lane's four egress
macros and the allocator's count strobes, works out each header's place
from the record, and checks that its last write comes within 8 cycles of
that edge with the final value. It reaches inside the design, so it runs in
the simulator and in CI, not in sign-off's bench. On the design of the
ninth sign-off it failed on all 48 headers; now it passes with 2 cycles.

Writes that a reset could change between clock edges
----------------------------------------------------

The egress buffer's write enable, address and data came combinationally from
registers that the synchronized core reset cleared asynchronously, and that
reset falls as soon as the port does. A core reset asserted shortly before
an edge could therefore present a cleared write base with the old enable,
and write the next record's beat into a slot of the message that the
``mac_clk`` side was still sending. The message length entries, the session
table and the descriptor store were written the same way, and all four keep
contents that are used after a core reset.

The core domain now has a second synchronized reset whose assertion is
synchronized too (three flops without a clear, from the port), released at
the same edge as the first. Every register of the lanes and the ingress
clears on it at a clock edge, except ``cmd_tready`` and the handshake flags
``core_up`` and ``core_ack``, which still act at once. Clock gates in front
of such registers open during the reset. The core logic runs on for up to
four edges after the port falls with the command port closed, and the lanes
open about one cycle later after a reset (specification, Resets).

The test is a structural check on the synthesized netlist (``make
reset-fanin``, ``scripts/reset_fanin.py``, its own test in ``make test``).
It lists every register with a driven asynchronous clear or preset in the
combinational fan-in of the write pins of the egress buffers, the message
length entries, the session tables and the descriptor stores. On the design
of the ninth sign-off it found 350 such registers, 33 behind each lane's
egress buffer, 30 behind its length entries, 1 behind its session table
and 111 behind its descriptor store. It now finds none.

The hand-off abstract
---------------------

The abstract obstructed M1 to M7 over the whole die and kept the full
rectangle as its footprint, so a chip could neither place its monitor in
the keep-out nor wire it there on M1 to M4. The run record Abstract
keep-out gives the mend (M1 to M4 open over the corner, an L-shaped
footprint on the ``OVERLAP`` layer, M5 to M7 obstructed where the block's
straps and wires cross) and the hand-off test's abstract cases, 2 of 5
before and 5 of 5 after.

Synthesis
---------

=========================  ==============  ==============
Netlist                    Ninth sign-off  Defect repairs
=========================  ==============  ==============
Cells                      114,642         121,466
Cell area                  18,185.9 um2    19,411.5 um2
Flops                      31,105          33,706
Clock gates                290             300
Starting utilization       46.40%          48.48%
=========================  ==============  ==============

Most of the growth is the lane queues' four more slots a lane (2,048
flops and their wider slot multiplexers). The outline stays frozen, and the
starting utilization stays within the floorplan check's 48.5%.

Layout
------

The first layout of the repaired design (run 20, ``make gds THREADS=4`` at
``c47a632``) met every clock path but missed setup by 72.5 ps at the tree
stage, and by 15.2 ps after the ECO, on one path: from ``core_rst_n`` into
the data input of the clocked reset's first flop. The reset's bound of one
``core_clk`` period, counted with the port's 500 ps input delay from the
registers' mean clock arrival, leaves about 80 ps from the pin to that
flop, and the placer had pulled the flop towards the flops after it. The
first global placement already fixes every reset synchronizer flop whose
reset pin the port drives in the rows beside the pin; it now fixes a flop
whose data input the port drives as well (``flow/4_global_place.tcl``).

Run 21 (``make gds THREADS=4`` at ``707638f``) then closed at the tree
stage with +54.2 ps of setup at SS and +10.0 ps of hold at FF, routed
without overflow or router markers, and ended the ECO at +58.9 ps and
+9.7 ps (final DEF sha256 ``122f1fef``). A fresh clone of ``8f71444`` with
an empty ``build/`` rebuilt the same final DEF.

The scan stitch first shared the chains out by clock length, which with
the new core flops gave 41 chains to ``core_clk`` and one to ``mac_clk``,
while the shift constraints and the chip's test set assume 40 and 2. The
stitch now gives each clock its fixed count, with at most 850 flops a
chain (longest 823).

Tenth sign-off
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=6`` at ``707638f`` on run 21's
layout, in about three hours (``runs/excerpts/tenth_signoff.rst``)::

    goals        fail
        fail bench_max_ungrouped_latency_cycles: 15 (at most 9)
        fail power_mw: 163.76 (at most 163)
        fail cell_area_um2: 23818 (at most 23400)
    record       fail
        fail setup_slack_ns: 0.061226, recorded as 0.11786 (within 0.02)
    verdict FAIL

Every other check passed (28). The ungrouped latency figure counted the
short records, which the bench now leaves out of it (``522f735``); sign-off's
design and bench checks at that commit read 9 cycles. The record check
compares with the ninth sign-off's figures, from which the design has moved
on purpose. The power and area goals, and the hold census's bounds below,
stand listed in ``signoff/pending``.

============================================  ==============  ==============
Figure                                        Ninth sign-off  Tenth sign-off
============================================  ==============  ==============
Setup at SS, ``core_clk`` (timing report)     +117.9 ps       +61.1 ps
Hold at FF                                    +6.9 ps         +7.7 ps
Power on the workload at TT                   161.26 mW       163.76 mW
Final cells                                   132,709         140,700
Cell area                                     22,259.5 um2    23,818.1 um2
Hold buffers                                  3,988           6,166
Worst slew of any pin at SS                   0.209 ns        0.228 ns
Clock tree pin slew at SS                     50.2 ps         50.4 ps
Flops behind a clock gate                     91.9%           92.5%
Static IR drop                                0.40%           0.40%
Wire length                                   1,307,448 um    1,405,220 um
Coverage, lines and branches                  99.8%, 99.7%    99.8%, 99.7%
============================================  ==============  ==============

The own checks in the same command: scan shift passed on 42 chains of
33,702 flops, the unknown-output check on the RTL, synthesized and final
netlists, the floorplan checks, the clock tree check (12 of 12, worst 50.4
ps at SS), the timing report (``runs/excerpts/tenth_signoff_timing_by_clock.rst``)
and the clock gating report (2 of 2). The hold census failed two of its
five checks: 6,166 hold buffers against its bound of 6,000, and one delay
cell outside hold repair (``rebuffer9405``, an HB2xp67 named by a repair
step, whose step was not found). Its other checks passed: 140,700 final
cells against 142,000 and a worst slew of 0.228 ns at SS (the clocked
reset's last flop, on its scan enable pin) against 0.25 ns.

``make signoff-record THREADS=4 SIGNOFF_JOBS=6`` in a fresh clone of
``8f71444`` with an empty ``build/`` rebuilt the same final DEF (sha256
``122f1fef``), gave SIGNOFF FAIL with 28 checks passed and the same three
goals failed, and wrote its 18 figures, equal to the tenth sign-off's, to
``runs/signoff.csv``.

Hand-off
--------

``make handoff handoff-test THREADS=4`` in the same build (``707638f``, the
tenth sign-off's parasitics) wrote every view. The abstract step gave::

    handoff: wrote order_encoder.lef, M1 M2 M3 M4 M5 M6 M7 closed inside a 1.0 um ring with 1636 shapes in it, M1 M2 M3 M4 open over the 25.0 um keep-out, footprint without it

The read-back of the six constraints files passed 6 of 6, with ``core_clk``
setup at SS +61.095 ps and hold at FF +7.757 ps, as the timing report gives,
and the hand-off test passed 11 of 11 cases, the five abstract cases among
them.

Not run: a release run of this design, and any recovery of power, area or
hold buffers on its layout.
