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
     - Open. A gate for the fields alone, opened by the write, would take
       the muxes out for 64 more gates a lane. Release 1.1 keeps the muxes.
     - Cell count of the next synthesis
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
