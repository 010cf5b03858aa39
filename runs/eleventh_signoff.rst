Eleventh sign-off: the stall assertion and the group header figure
===================================================================

Two changes that touch no logic, on the defect repairs' layout: the egress
stall assertion now holds in four-state simulation, and sign-off's bench no
longer prints a group header figure that did not time the header writes.

The stall assertion
-------------------

``hold_while_stalled`` (``rtl/egress_read.sv``) compared all 256 bits of
``eg_tdata``, and ``eg_tkeep`` and ``eg_tlast``, with ``==`` against the
previous cycle. The bytes of a last beat above its ``eg_tkeep`` are never
written, so in a four-state simulator both sides are unknown, the
comparison is unknown and the assertion fails while the port holds. It now
compares with ``===``, so an unknown byte must stay unknown and a known one
must keep its value.

The other 20 assertions of the RTL were read for the same fault. Only
``entry_tail_zero`` (``rtl/staging_control.sv``) compares data from the
datapath: the tail bytes of a staging write, which the aligner zeroes from
command beats and which never come from an unwritten memory, so an unknown
there is a fault and it keeps ``==``. The rest compare counters, offsets,
pointers and flags.

The test is ``make bench-sim``, every bench run in the four-state
simulator from reset and from a random start state, each failing on a
failed assertion as well as on the bench's own checks; it is now a CI step.

==========================  ===============================  ===============
Design                      ``make bench-sim``               Failed runs
==========================  ===============================  ===============
``d0167a7`` (``==``)        random from reset fails          1 of 22
                            ``hold_while_stalled`` 17 times
                            (5 on lane 0, 12 on lane 1)
``2357e4c`` (``===``)       every run passes                 0 of 22
==========================  ===============================  ===============

Synthesis of ``2357e4c`` gives a netlist byte-identical to the one that the
layout was built from (``707638f``; sha256 ``e5d3a082...``), and ``make
equiv`` proves it equal to the new RTL (EQUIVALENT, exit 0). The layout
therefore stands: ``make signoff-record`` in a fresh clone of ``e30075f``
with an empty ``build/`` rebuilt final DEF ``122f1fef`` exactly.

The group header figure
-----------------------

The requirements bound a grouped message to at most 8 core cycles from the
last entry counted to its headers written, and the locked limits hold
``bench_max_group_header_latency_cycles`` to at most 8. Sign-off's bench
printed ``group_header_latency_cycles`` counted back from the publication
edge (``t + 10 + I + N``) to ``t + 5``, the load of the drain's registers,
which holds no header, so it read 5 on every design. The headers are
written into the egress buffer macros, which no port shows, and sign-off's
bench may not reach inside the design, so it cannot time them.

The bench now prints no figure for that goal, and still checks each grouped
message's publication edge. Sign-off then fails the goal as unmeasured
("this run measured no figure", ``signoff run --only design,bench,goals`` at
``e30075f``), and it stands in ``signoff/pending`` with the write probe's
figure. The probe (``make probe-sim``, run ``group_headers``, in CI) binds
into the design, watches each lane's egress buffer write pins and the
allocator's count strobes, and times each header's last write from the edge
that counts its message's last entry or open:

==================================================  ==============  ==============
Design                                              Worst header    Headers over 8
==================================================  ==============  ==============
Ninth sign-off's RTL (``43f3db6``), present bench   51 cycles       48 of 48
and probe, ``+max_errors=1000``
``e30075f``                                         2 cycles        0 of 48
==================================================  ==============  ==============

On the ninth sign-off's RTL the 48 headers were written 11 to 51 cycles
after that edge.

The group path note
-------------------

The specification's note on a grouped message that ends in its root part
gives publication at ``t + 10``, ``W + 10`` on an idle lane with the root
beats on consecutive edges. A throwaway bench run at ``e30075f`` (the
latency run's cases replaced, ``mac_clk`` in phase, ``eg_tready`` high, 40 to 60
cycles between records) published every such message at ``W + 10``, on 33
templates: ten fixed shapes (``B``/``Nr``/``G`` of 8/8/8, 8/8/1, 4/4/8,
1/1/2, 4/4/4, 8/6/8, 2/2/8, 8/8/4, 3/3/1, 6/6/6) on both lanes, 15 random
templates with ``B`` and ``G`` from 1 to 8 on lane 0, and 8 random
templates with ``B = Nr = G = 8``. With ``B = Nr = G = 8`` the message was
published at ``a(0) + 25`` or ``a(0) + 26``, before ``a(0) + 2Nr + G + 6 =
a(0) + 30``, so the note stays as it is.

Eleventh sign-off
-----------------

``make signoff-record THREADS=4`` in a fresh clone of ``e30075f`` with an
empty ``build/`` rebuilt the layout (run 21 again, final DEF sha256
``122f1fef``) and ran sign-off with the project's own checks in about three
and a half hours, beside a CI run (``runs/excerpts/eleventh_signoff.rst``)::

    goals        open
        error bench_max_group_header_latency_cycles: this run measured no
              figure bench_max_group_header_latency_cycles; ...
        fail power_mw: 163.76 (at most 163)
        fail cell_area_um2: 23818 (at most 23400)
    record       n/a
    verdict OPEN

27 checks passed and none failed; the three goal items are the ones listed
in ``signoff/pending``. The lock check was not applicable, since the clone
had no locked copy beside it; ``signoff lock`` in the checkout passed. The
record check wrote the run's 17 figures to ``runs/signoff.csv``, each equal
to the tenth sign-off's, and the group header figure of 5 left the file.
Setup at SS is +61.2 ps (timing report +61.1 ps, by clock and corner equal to
``runs/excerpts/tenth_signoff_timing_by_clock.rst``), hold at FF +7.7 ps,
power 163.76 mW, 140,700 final cells on 23,818.1 um2, static drop 0.40%,
coverage 99.8% of lines and 99.7% of branches, mutants 28 of 30 and 20 of
20 in control logic.

The own checks in the same command: scan shift passed on 42 chains of
33,702 flops, the unknown-output check on the RTL, synthesized and final
netlists, the layout checks (9 of 9), the clock tree check (12 of 12), the
timing report and the clock gating report (2 of 2). The hold census passed
3 of its 5 checks and failed the two that are listed: 6,166 hold buffers
against 6,000, and the delay cell ``rebuffer9405`` outside hold repair.

CI at ``5d6b1d6`` from a fresh clone with an empty home folder passed all
18 steps, ``bench-sim`` among them, in 11.9 minutes while this sign-off ran.

``make handoff handoff-test THREADS=4`` in the same clone after the run built
every hand-off view on this sign-off's parasitics. Each Liberty view (SS,
TT, FF), constraints file (both modes at each corner) and the abstract LEF is
byte-identical to the one built on the tenth sign-off's parasitics at
``707638f``. The constraints read back 6 of 6 (``core_clk`` setup at SS
+61.1 ps, hold at FF +7.8 ps) and the hand-off test passed 11 of 11 cases.
