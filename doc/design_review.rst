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
       recorded at every sign-off, and the specification (Size) gives the
       measured count beside the requirements' estimate.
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
       every ungated flop held to that table): 91.9% gated and every
       ungated flop listed, on the eighth sign-off's layout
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
       with the gate enables among the checked ends; on the eighth
       sign-off's layout and parasitics the new enables have +160.6 ps or
       more at SS
   * - 3
     - Setup and hold goals pinned to release 1.0's exact figures: drift on
       paths that the change does not touch would miss them.
     - medium
     - The goals are setup of at least +50 ps (5% of the period) and hold
       of at least 0 at every corner, in ``signoff/order_encoder.toml``.
     - The goals check of sign-off, and the release run's timing by clock;
       the eighth sign-off passed the goals with +84.0 ps and +10.1 ps
       (the release run of 1.1 is still to run)

The change itself was then reviewed by a reader who had no part in it,
from the requirements, the specification and the RTL diff against release
1.0 (commit ``594fc2a`` to ``4351527``). The review found no change of
function. It ran the benches in ``tests/gating``, which are built with
Verilator as the sign-off bench is:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Command
     - What it runs
     - Result at ``4351527``
   * - ``tests/gating/run_miters.sh``
     - Each of the eight gated units beside its release 1.0 copy, 200,000
       cycles of random inputs with the reset asserted at a random point
       of the cycle about once every 1,000 cycles, every output compared
       before every edge.
     - 8 passed, about 200 resets a unit, 0 mismatches
   * - ``tests/gating/run_top_miter.sh``
     - The testbench's nine runs on a wrapper that holds the gated top and
       the release 1.0 top side by side and compares ``cmd_tready`` and
       both egress streams before every edge of their clocks.
     - 9 passed, 0 mismatches
   * - ``tests/gating/run_scan_gates.sh``
     - The top with a probe in every ``clock_gate``, reset and left idle,
       then ``scan_en`` and ``test_mode`` high for 50 edges with every
       functional enable low.
     - 288 gates, each passed 50 of 50 edges
   * - ``tests/gating/test_miter_mutant.sh``
     - The unit miter with the clear taken out of the beat pointer gate's
       enable in ``egress_read``, and the scan bench with the directory
       gates' test enable tied low.
     - both caught (119,370 mismatches, 128 gates closed)

In the unit miters the template directory saw a write meet a clear of the
same entry 6,473 times, a write during a row write that covers the entry
6,601 times, and a lookup of an entry being written 12,502 times. Each
case gives the release 1.0 result. A lookup reads the entry as it was
before the edge, a write in the cycle of a clear wins over it, and the
covered entries are taken from the fields before a write. Every gated
control register keeps its asynchronous reset, so each reset alone and
both together, asserted with gated registers in mid-update, give the
release 1.0 outputs. Every clear (``prepare``, ``clear``, ``pending_q`` and
the covered-entry clear) is in its gate's enable.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4
     - The beat pointer, message pointer and issue gates of the egress
       read side open on ``issue`` or ``start``, which contain ``eg_tready``
       (510 ps of input delay in the 1,280 ps ``mac_clk`` period) and, for
       ``start``, a pointer compare. The enable is needed earlier than at a
       flop by the insertion delay below each gate.
     - medium
     - None needed: after the tree these enables have +499 ps or more at
       SS with 47 ps to 84 ps of insertion below their gates.
     - ``make gate-enables`` at the tree, and sign-off's setup at SS
   * - 5
     - The 17 gates of the egress write side open on ``publish``, about
       ten levels of logic across the egress writer and the write side
       into the roots of 17 subtrees.
     - low
     - None needed: +172 ps or more at SS after the tree.
     - ``make gate-enables`` at the tree, and sign-off's setup at SS
   * - 6
     - The offset allocator's entry gate (eight type compares and an OR)
       and the configuration unit's command gate (through the fetch's
       ``can_issue`` sum) have the deepest enables of the other new gates.
     - low
     - None needed: +185 ps and +126 ps at SS after the tree.
     - ``make gate-enables`` at the tree, and sign-off's setup at SS
   * - 7
     - Each directory entry's gate also opens for a row write that covers
       the entry, so its 43 field flops keep their hold mux (2,752 a lane),
       as in release 1.0.
     - low
     - Release 1.1 kept the muxes. Release 1.2 gates each entry's fields on
       a write to that entry alone, without the muxes, and puts each lane's
       64 valid bits behind one shared gate: two gates more in all
       (Directory gate review).
     - ``make synth``: 114,642 cells against 125,036, 290 gates; the
       directory gate review's runs
   * - 8
     - The specification said that a gate sits at each enabled pipeline
       stage, which no longer describes per-entry and per-instance gates,
       a check pipeline that stops between commands or record fields that
       load only while the fetch is idle.
     - low
     - The specification (Floorplan and clocking, Clock gates) lists
       every gate with its enable and flops, and every ungated register
       group with its reason.
     - ``make clock-gating``, which holds every ungated flop to that list

The enable slacks above are from ``make gate-enables`` on the layout of
commit ``4351527`` after the tree, before routing. The worst enable of any
gate there is release 1.0's crossbar load gate at +27.9 ps. The review did
not run synthesis, layout, equivalence, mutants, coverage, the scan shift
through the stitched chains or the four-state check, which ``make
signoff`` runs, and its unit miters draw inputs that ignore the units'
protocols, so long legal sequences are covered only by the top miter.

Sign-off's coverage check on the gated RTL (eighth sign-off) found two
lines that the sign-off bench no longer reaches: the configuration unit's
rule 3 check that breaks the order where a root row's source beat wraps
from 7 to 0 (``rtl/config_unit.sv`` lines 318 and 319). Release 1.0's check
pipeline loaded on every clock and the same bench reached them; the gated
pipeline holds its values between directory commands, and no command of
the bench has the wrap. The bench is locked, so the case stays open there.
``tests/gating/run_wrap_coverage.sh`` (in ``make gating-review``) runs the
configuration unit's miter with line coverage: the branch is taken 332
times in 200,000 cycles with no mismatch against release 1.0, and the
count is seen to fail on a coverage file where it is zero or missing. The
miter's commands are random, not legal templates.

Directory gate review
---------------------

Finding 7 above was then taken up. Each template directory entry's gate now
opens only for a write to that entry, so its 43 field flops load without a
hold mux, and each lane's 64 valid bits sit behind one shared gate
(``u_valid_gate``) that any directory write or the cycle after a row write
opens, each bit with its own load term. That is two gates more, 290 in all
(commits ``7827209`` and ``de9ff90``). A reader who had no part in the
change read the requirements, the specification (Template directory entry,
Template rules, Floorplan and clocking, Clock gates) and the diff against
release 1.1 (``e01c232`` to ``de9ff90``, where ``e01c232`` differs from
``7594ef2`` only in documents), and ran the benches and the flow below. The
review found no change of function.

In release 1.1 an entry's gate opened for a write to it or for a clear that
covers it, its fields loaded only on the write through their hold mux, and
its valid bit took ``write_hit && write_valid``. Now the fields load
whenever their gate opens, which is exactly the write, and the valid bit
takes ``write_valid`` on a write, 0 on a covering clear, and holds
otherwise. Every directory flop therefore takes the value of release 1.1 at
every edge. The directory is the only RTL file that changed, and it proves
equal to release 1.1's in both directions.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Command
     - What it runs
     - Result on the RTL of ``de9ff90``
   * - ``MITER_BASE=7594ef2 sh tests/gating/run_miters.sh
       template_directory``, and again with ``MITER_SEED`` 1 to 5
     - The directory beside its release 1.1 copy, 200,000 cycles of random
       inputs a run with the write, lookup and record indices on entries 0
       to 3, the reset asserted in about one cycle in 1,000, every output
       compared before every edge.
     - 6 passed, 0 mismatches, 1,185 resets
   * - ``MITER_BASE=7594ef2 sh tests/gating/run_top_miter.sh``
     - The testbench's nine runs on the gated top beside the release 1.1
       top, ``cmd_tready`` and both egress streams compared before every
       edge of their clocks.
     - 9 passed, 0 mismatches, 939 directory writes, none of them in the
       cycle of a row write, a clear or a lookup in its lane
   * - ``MITER_BASE=7594ef2 sh tests/gating/run_directory_resets.sh``
     - The beats of four cases replayed four times into the same two tops.
       A core reset, a mac reset or both (in turn) are asserted at the
       first directory write or clear of the gated design 40 cycles or more
       after the last reset, or in one row write or check cycle in eight, at
       a random point of either phase of ``core_clk``, and held for 5.12 ns
       to 12.12 ns. Every directory register of both designs is compared
       before every edge as well.
     - 4 passed, 556 resets, 0 port and 0 register mismatches
   * - ``sh tests/gating/run_scan_gates.sh``
     - The top with a probe in every ``clock_gate``, then ``scan_en`` and
       ``test_mode`` high for 50 edges with every functional enable low.
     - 290 gates, each passed 50 of 50 edges
   * - ``sh tests/gating/test_miter_mutant.sh``
     - The benches above on five broken designs: the egress read clear, the
       valid gate's row write and the valid bits' reset taken out, and the
       entry gates' and the valid gates' test enable tied low.
     - 5 of 5 caught (119,370, 35,286 and 40,273 mismatches, 128 and 2
       gates closed)
   * - ``make valid-unknowns``
     - The testbench's templates, resets and reset_sweep runs in four
       states on the RTL and the synthesized netlist, counting unknown
       valid bits from the end of the power-on reset, and the same run on
       a netlist whose valid flops lost their reset.
     - 6 passed, no unknown valid bit in 58,266 samples; the cut netlist
       fails (777 of 777 samples unknown)
   * - ``make synth THREADS=4``
     - Synthesis of the RTL.
     - 114,642 cells, 18,185.9 um2, 31,105 flops, 290 gates (release 1.1:
       125,036 cells, 19,048.3 um2, 288 gates)
   * - ``make equiv``
     - Equivalence of that netlist with the RTL.
     - Equivalent (exit 0)
   * - ``make directory-equiv``
     - Equivalence of the template directory with its release 1.1 copy
       both ways, each side's RTL against the other side's netlist, with
       ``scan_en`` held at 0.
     - Equivalent both ways; both fail with the valid gate's row write
       taken out (``tests/gating/test_directory_equiv.sh``)
   * - ``make cts THREADS=4``
     - The layout to the clock tree, which checks that every clock gate
       takes its test enable from ``scan_en``.
     - 290 gates pass; setup +60.6 ps at SS, hold +10.0 ps at FF (release
       1.1's tree stage: +59.4 ps and +10.0 ps)
   * - ``make gate-enables GATE_STAGE=7_cts``
     - Every gate's enable slack at SS against the insertion delay below
       it, on that tree.
     - Valid gates +586.3 ps and +633.6 ps with 85.9 ps and 79.5 ps below;
       entry gates +351.0 ps or more with 82.7 ps to 99.3 ps below
   * - ``make directory-gates GATE_STAGE=7_cts``
     - Setup and hold at the directory gates' enables at every corner.
     - Hold at FF +110.8 ps (valid gates), +134.9 ps (entry gates)
   * - ``make scan-sim``
     - Scan shift through every chain of the netlist written from the
       tree stage.
     - 42 of 42 chains, 31,101 flops
   * - ``make xcheck``
     - The four-state check of control outputs after reset on the RTL, the
       synthesized netlist and the tree stage's netlist.
     - All three pass

The cases were worked as follows, each with the release 1.1 result.

* A write to an entry in the cycle of a row write that covers it: 39,050
  times in the unit miters. The covered flags are taken from the fields
  before the write, and the clear follows at the next edge.
* A clear that covers an entry being written: 38,633 times. The write wins.
* A lookup of the entry in its write cycle: 75,014 times, and a record
  lookup 74,492 times. Both read the entry as it was before the edge.
* Through the ports none of these three can arise, because the
  configuration unit takes no command while a directory write is checked
  or pending, and the fetch starts a record only while that unit is idle.
  The top miter and the reset bench saw 939 and 993 directory writes, none
  in the cycle of a row write, a clear or a lookup in its lane.
* Resets with the fields in mid-update: 1,185 resets in the unit miters,
  297 of them in a write, 263 in a clear and 72 in both. In the reset bench
  187 core resets alone, 185 mac resets alone and 184 pairs, of which 83,
  62 and 53 met a directory write, 47, 59 and 86 a clear, and 265 in all
  were asserted while ``core_clk`` was high. A core reset clears the valid
  bits at once whatever the gates do. The fields have no reset in either
  release and held equal values in both designs through every reset. A mac
  reset does not reach the directory.
* Scan shift opens all 290 gates, and every chain of the tree stage shifts.
  A capture cycle is a functional cycle from a loaded state, and the
  argument above holds from any state, not only from reachable ones.
* Unknown valid bits: after power-up the fields are unknown, so the first
  row write computes unknown covered flags. In release 1.1 that gave the
  entry gates an unknown enable. Now only the valid bits' load terms see
  them, and in four states no valid bit became unknown in 282, 540 and 474
  clears of that kind.

None of the findings below is a change of function.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tree stage of this RTL holds 11,103 hold buffers against 7,408
       on release 1.1's tree stage. Traced to the pins that each chain
       drives in the netlists written from the two ``7_cts.odb``
       databases, chains that drive only scan inputs rose from 3,232 to
       6,789 (directory SI pins 594 to 2,225, lane queue SI pins 476 to
       1,942), and chains that drive only D pins fell from 2,980 to 2,894.
       The lane queue's RTL did not change, so the rise follows the new
       placement and the chain order, not the directory's logic. The
       layout still has 6,549 instances fewer (150,303 against 156,852).
     - medium
     - None in the RTL. The scan links are a matter for the chain order,
       which release 1.2 builds again after the tree so that neighbours
       share a leaf or a gate.
     - Hold buffers by class at the tree stage against the release 1.1
       tree-stage baseline
   * - 2
     - With ``scan_en`` left free, the directory is not equivalent to
       release 1.1's (the same job without the constant: 2,816 points
       differ). With ``scan_en`` high every gate
       opens, so the fields now load the write data at every edge where
       release 1.1's held through their mux, and the valid bits hold where
       release 1.1's took ``write_hit && write_valid``. In the layout
       ``scan_en`` high is shift, where the scan flops take SI, so neither
       mode changes.
     - low
     - None needed. A comparison against release 1.1 holds ``scan_en`` at
       0, as ``make directory-equiv`` and the placed netlist's job do.
     - ``make scan-sim`` for shift, ``make directory-equiv`` for the
       functional mode
   * - 3
     - The unit miters assert their reset at one point of the cycle, 0.3 ns
       after the falling edge, where their comment (and the Clock gating
       review above) said a random point, so no reset meets the high phase
       of the clock there.
     - low
     - The comment says where the reset is asserted (``fdb4cf2``). The
       directory reset bench asserts resets in both phases.
     - ``tests/gating/run_directory_resets.sh``: 265 resets in the high
       phase
   * - 4
     - In the four-state simulator the random run from reset fails the
       egress read assertion ``hold_while_stalled`` 15 times with the
       bench passing, and the templates, resets and random runs from a
       random start state fail at core cycle 19 (lane 0, message 0, beat
       0). Release 1.1 gives the same on the random run both ways. In
       Verilator the same runs pass with the assertions on (top miter).
     - low
     - Not from this change. The assertion compared unwritten, unknown
       bytes beyond ``eg_tkeep`` with ``==``; it now compares the held beat
       with ``===``. The random start drew a reset synchronizer's output
       as 0, so no edge cleared registers behind closed gates; the lanes
       now clear at clock edges.
     - ``make bench-sim`` (in CI): every run passes from reset and from a
       random start with no failed assertion
   * - 5
     - The README, the integration notes and finding 7 above still give
       288 gates and the field hold muxes of release 1.1.
     - low
     - Bring them up to date with the release 1.2 record.
     - The release 1.2 record and README

``make gating-review`` runs the benches of the first five rows (without the
extra seeds) with the release 1.0 miters, and passed in 2 minutes 16
seconds. The layout figures are from this RTL's synthesis and tree stage,
built from an empty build folder with ``make synth`` and ``make cts``, on
placement estimates. Release 1.1's are from its own ``7_cts.odb`` with the
same scripts. The review did not route the layout, and did not run
sign-off, the power estimate, coverage, the sign-off bench's mutants, or
the equivalence and scan shift of a final netlist, which the release 1.2
runs cover. The unit miters draw indices on four entries only, and rely on
the 64 entries being copies of one generate block. An equivalence of the
whole new RTL with release 1.1's synthesized netlist (``scan_en`` at 0, both
resets named) found no relation between the registers in 40 minutes and
gave no answer, so the proof stands on the directory alone. The hold buffer
classes of finding 1 were traced by hand from the two netlists and are not
a committed check.

Hold and area recovery review
-----------------------------

Release 1.2 recovers hold buffers and cell area at their causes on the
frozen outline. Its plan was read against the requirements before the work,
and five faults were found in it, which the plan and the flow now avoid.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 0.25 ns slew aim had nothing in the flow aimed at it, and delay
       cells on macro pins or on loaded nets would raise the slew.
     - high
     - The last repair of each layout stage runs with a data slew limit of
       240 ps in both modes, the scan enable tree is sized from its
       measured slew at SS, and a delay cell that drives more than 5 fF or
       a macro pin gets a BUFx2 behind it.
     - ``make hold-census``, which reads the slew of every pin at SS, the
       scan enable tree included, and fails above 0.25 ns on the final
       layout; sign-off's electrical check
   * - 2
     - A macro clock moved by hand can break the 60 ps clock-path limit,
       and a macro clocked with its registers still needs hold delay for
       its flat 50 ps hold time.
     - high
     - The tree builder drives each macro clock pin from a leaf of its own
       beside the pin. A macro whose inputs keep 100 ps of setup at SS is
       clocked one tree level early by feeding that leaf from the net above
       its parent, so the pin keeps its leaf's slew.
     - The tree stage's clock-pin slew report, ``make clock-check`` (slew
       of every tree pin and each macro's arrival against its input
       registers), and the hold buffers on the macros' inputs in the hold
       census before and after
   * - 3
     - Finding 7 of the clock gating review with a gate for each entry's
       valid bit adds 128 gates and their subtrees, whose clock pins toggle
       on every cycle, against the power bound.
     - medium
     - Each lane's 64 valid bits share one gate, opened by any entry write
       or row write, with a load term each: two gates more in all.
     - The power estimate at the tree stage and sign-off's power
   * - 4
     - Delay cells freed from the dont-use list for every repair would be
       taken as repeaters by slew and setup repair.
     - high
     - Their dont-use is lifted only around each hold repair and set again
       before any other repair.
     - ``make hold-census``, which fails if a cell that is not a hold
       buffer is one of the kit's delay cells
   * - 5
     - A baseline taken from the final netlist and judged against runs at
       the tree stage mixes the fix with the stage, since each stage adds
       hold buffers on other parasitics and margins.
     - medium
     - Release 1.1 is measured at the tree stage and on the final layout,
       and each is compared with the same stage.
     - The run record Hold buffer baseline
