Eighth sign-off, the clock-gated layout: SIGNOFF PASS
=====================================================

The eighth whole sign-off ran ``make signoff-record THREADS=4
SIGNOFF_JOBS=6`` in a fresh clone of commit ``fb08fdb``, with ``build/``
linked to an empty folder. It synthesized the clock-gated RTL of release
1.1, built the layout on release 1.0's frozen outline (layout run 17, final
DEF sha256 ``b65ab42c``), ran the project's own checks, the whole sign-off
in both modes at every corner, the clock tree check, the timing report by
clock and the clock gating report. It took 209 minutes: about 10 for
synthesis and layout, 199 for sign-off, whose routing (196 minutes from the
start of sign-off), macro, clock and constraint checks ended last.
``signoff/pending`` was empty.

Verdict
-------

::

    SIGNOFF PASS order_encoder: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``record`` wrote the run's 18 main figures to ``runs/signoff.csv`` instead
of comparing them. The excerpt is in ``runs/excerpts/eighth_signoff.txt``,
written by ``scripts/report_excerpt.py`` from the run's ``report.json``.

The command as a whole exited with an error, because its last step, the
clock gating report, stopped on one row of sign-off's power table: an
``AND3x2`` instance with -8.8e-16 W of internal power, which the script took
for a malformed row. Liberty internal power can be negative, so commit
``33d9baa`` accepts a negative internal power and still requires switching
and leakage power of at least zero and a total equal to their sum. That
script, run on this run's outputs, passed both of its checks
(``runs/excerpts/eighth_signoff_clock_gating.rst``). The other own checks
in the command passed as they ran:

=====================  ===============================================================
Check                  Result
=====================  ===============================================================
scan-sim               42 of 42 chains shift, 31,101 flops
xcheck                 no unknown control output after reset (RTL, synthesized, final)
final-checks           9 of 9, the macro check on all 22 macros included
SLVT share             1.5% synthesized, 0.1% final
clock-check            6 of 6, no clock tree pin over 60 ps, worst 55.7 ps at SS
timing-report          every clock met in both modes at every corner, table below
clock-gating           failed on the negative internal power; with the script of
                       ``33d9baa``, 91.9% of 31,105 flops behind a gate (at least 80%
                       asked), every ungated flop under a row of the specification
=====================  ===============================================================

Main figures, against release 1.0
---------------------------------

From sign-off's report of this run, and of the release 1.0 run (commit
``594fc2a``, ``runs/release_1_0.rst``), whose figures equal the sixth
sign-off's:

=======================================  ============================  ============================
Figure                                   Release 1.0                   This run
=======================================  ============================  ============================
Power on the workload at TT              175.8 mW                      162.5 mW (goal at most 168)
Setup at SS                              +52.0 ps (reset synchronizer  +84.0 ps (lane 1 select base
                                         recovery)                     register to the fetch's held
                                                                       count; recovery +93.6 ps);
                                                                       goal at least +50 ps
Hold                                     +9.5 ps at FF                 +10.1 ps at FF (a scan shift
                                                                       path from lane 1's queue
                                                                       entry 2 to its header entry,
                                                                       both modes)
Slew and capacitance                     0.252 ns, 13.3 fF             0.310 ns (a hold buffer's
                                                                       output at SS, against
                                                                       0.32 ns), 12.7 fF
Static IR drop                           0.40% VDD, 0.39% VSS          0.40% VDD (2.82 mV), 0.39% VSS
                                                                       (2.75 mV)
DRC                                      0 in 137 of 682 windows       0 in 137 of 682 windows;
                                                                       143,346 markers of 16 rules
                                                                       that stock blocks break too,
                                                                       not judged
LVS (metal traced to the cells' pins)    0 shorts, 0 of 154,606 open   0 shorts, 0 of 155,841 open
Routing                                  1,298,913 um, 0 violations    1,353,290 um, 0 violations
Cells                                    126,835 synthesized, 150,889  125,036 synthesized, 152,037
                                         final                         final
Cell area                                23,750 um2                    23,938 um2
Mutants                                  93.3% of 30, 95.0% of 20      96.7% of 30, 100% of 20
Coverage                                 100% of lines and branches    99.8% of lines (1,071 of
                                                                       1,073), 99.7% of branches
                                                                       (363 of 364)
=======================================  ============================  ============================

Power by group
~~~~~~~~~~~~~~

From ``scripts/clock_gating.py`` on sign-off's power of every instance at
TT (release 1.0 from ``runs/clock_gating_baseline.rst``, this run from
``runs/excerpts/eighth_signoff_clock_gating.rst``). The cells of each group
are the cells by kind.

=============================================  ========  ========  ==========  ==========
Group                                          Cells     Cells     mW          mW
                                               1.0       1.1       1.0         1.1
=============================================  ========  ========  ==========  ==========
macros, from their Liberty                     22        22        84.43       84.43
macros, the stated figures that sign-off adds  22        22        52.00       52.00
flops with no clock gate above them            11,769    2,513     14.83       3.50
flops behind a clock gate                      19,336    28,592    6.18        6.74
clock tree buffers                             1,678     2,642     9.33        6.46
logic                                          98,111    96,267    4.50        4.62
repair buffers (rebuffer*)                     8,469     8,321     3.23        3.21
hold buffers (hold*)                           10,522    12,469    0.75        0.86
port buffers                                   930       945       0.54        0.56
clock gates                                    74        288       0.05        0.14
total (each macro once)                        150,911   152,059   175.83      162.51
=============================================  ========  ========  ==========  ==========

The standard cells draw 26.1 mW against 39.4 mW, a third less; the macros'
136.4 mW are unchanged. The ungated flops and the clock tree give 14.2 mW of
the 13.3 mW saved; the gated flops, the gates, the logic and the hold
buffers take back about 0.9 mW. The tree has 964 buffers more, since each
of the 214 new gates drives a subtree of its own, but draws 2.9 mW less,
because most of it now stops while its gates are closed.

Gated share by unit
~~~~~~~~~~~~~~~~~~~

==========================  ======  ===========  ===========  ============  ============
Unit (both lanes)           Flops   Gated share  Gated share  Ungated (mW)  Ungated (mW)
                                    1.0          1.1          1.0           1.1
==========================  ======  ===========  ===========  ============  ============
template directory          5,762   0.0%         100.0%       6.98          0.00
group path                  4,774   49.0%        86.1%        2.97          0.81
configuration               930     0.0%         97.4%        1.20          0.03
session table side          868     0.0%         0.0%         1.17          1.17
egress buffer               1,340   43.1%        87.6%        0.89          0.20
descriptor fetch            1,522   62.5%        77.1%        0.81          0.48
command ingress             985     65.6%        65.6%        0.68          0.67
lane queue                  4,830   98.7%        98.7%        0.08          0.08
select                      1,466   98.5%        98.5%        0.03          0.03
assembly                    3,244   99.6%        99.6%        0.02          0.02
reset synchronizers         4       0.0%         0.0%         0.00          0.00
byte crossbar, both halves  5,380   100.0%       100.0%       0.00          0.00
total                       31,105  62.2%        91.9%        14.83         3.50
==========================  ======  ===========  ===========  ============  ============

The template directory shows 5,760 of 5,762 flops gated: the two left are
each lane's ``invalidate_q`` row write pulse, which loads on every clock.
Each remaining ungated flop matches a row of the specification's table of
registers without a clock gate (Floorplan and clocking).

Gate enables
~~~~~~~~~~~~

``make gate-enables GATE_STAGE=10_eco GATE_SPEF=...SS.spef`` timed each
gate's enable on this layout with this run's slow-corner parasitics. The
214 gates that release 1.0 did not have (compared by instance name with a
synthesis of ``594fc2a``) have +160.6 ps or more at SS, the worst the
configuration command gate of lane 1 with 162.5 ps of tree below it; the
74 gates of release 1.0 have +111.7 ps or more, the worst a held token
gate of lane 1's fetch. The deepest subtree below a gate is 182.8 ps (the
ingress head gate) and the worst slew below a gate 40.3 ps.

Timing by clock
---------------

From ``make timing-report`` on sign-off's parasitics of this layout
(``runs/excerpts/eighth_signoff_timing_by_clock.rst``; the 20 worst setup
paths of each clock in ``runs/excerpts/eighth_signoff_worst_setup_paths.rst``),
with release 1.0's figures from the sixth sign-off:

=====  ======  ========  ==============  ==============  =============  =============
Mode   Corner  Clock     Setup WNS 1.0   Setup WNS 1.1   Hold WNS 1.0   Hold WNS 1.1
                         (ps)            (ps)            (ps)           (ps)
=====  ======  ========  ==============  ==============  =============  =============
func   SS      core_clk  +53.9           +85.3           +30.4          +31.5
func   SS      mac_clk   +211.9          +247.7          +40.4          +39.5
func   TT      core_clk  +161.7          +192.8          +18.7          +18.5
func   TT      mac_clk   +404.7          +420.9          +25.8          +24.4
func   FF      core_clk  +222.4          +247.6          +9.5           +10.1
func   FF      mac_clk   +483.2          +499.6          +14.8          +14.0
shift  SS      core_clk  +4553.9         +4594.8         +30.4          +31.5
shift  SS      mac_clk   +4529.8         +4512.1         +40.4          +39.5
shift  TT      core_clk  +4661.7         +4692.8         +18.7          +18.5
shift  TT      mac_clk   +4649.7         +4650.9         +25.8          +24.4
shift  FF      core_clk  +4722.4         +4747.6         +9.5           +10.1
shift  FF      mac_clk   +4715.8         +4729.6         +14.8          +13.6
=====  ======  ========  ==============  ==============  =============  =============

Every total negative slack is 0. The worst ``core_clk`` setup path at SS
is lane 1's select base register into the fetch's held count, +85.3 ps in
the report against +84.0 ps in sign-off (25 levels, 100% cell delay, the
capture clock 35 ps early). The reset synchronizer's recovery check, the
worst path of release 1.0, reads +94.8 ps in the report and +93.6 ps in
sign-off, since its flops now stand beside the reset pin. The report reads
both 1.2 to 1.3 ps better than sign-off, as in release 1.0 (1.9 ps). On
the register path the difference comes from one slew (below, Hand-off
views); the recovery check was not compared stage by stage. Hold agrees
with sign-off within 0.1 ps.

Clock trees
-----------

From ``make clock-check`` on sign-off's parasitics
(``runs/excerpts/eighth_signoff_clock_tree.txt``; insertion delay at the
register and macro clock pins, midway between early and late arrival; both
modes read the same), with release 1.0 from the sixth sign-off:

======  ========  ===========  ===========  ===========  ===========  ===========  ===========
Corner  Clock     Worst slew   Worst slew   Mean delay   Mean delay   Skew, flops  Skew, flops
                  1.0 (ps)     1.1 (ps)     1.0 (ps)     1.1 (ps)     1.0 (ps)     1.1 (ps)
======  ========  ===========  ===========  ===========  ===========  ===========  ===========
SS      core_clk  54.7         55.7         328.6        372.4        29.7         30.3
SS      mac_clk   53.0         29.8         141.1        164.4        13.1         5.9
TT      core_clk  50.9         48.6         250.0        282.4        27.7         24.2
TT      mac_clk   37.6         22.7         105.6        122.7        8.8          4.1
FF      core_clk  49.3         45.6         205.8        231.6        27.0         22.4
FF      mac_clk   30.2         20.7         85.9         99.1         8.8          4.3
======  ========  ===========  ===========  ===========  ===========  ===========  ===========

At SS ``core_clk`` reaches its sinks between 356.9 and 412.8 ps (skew over
all pins 55.9 ps) and ``mac_clk`` between 161.4 and 211.0 ps (49.6 ps).
The gates add a level to most paths through the tree, so the mean insertion
delay grew by 44 ps on ``core_clk`` and 23 ps on ``mac_clk`` at SS; the
skew over the flops stayed within 1 ps or fell. The worst slew is at the
input of one ``core_clk`` buffer, 55.7 ps at SS against the 60 ps limit;
no macro clock pin is over 29.5 ps.

Weaknesses seen
---------------

* The worst pin slew is 0.310 ns at a hold buffer's output at SS, against
  the 0.32 ns limit (release 1.0: 0.252 ns), so it has 3% of margin. The
  buffer (``hold13872``, a BUFx2 that hold repair inserted) drives the eight
  write mask pins 32 to 39 of lane 1's egress bank 0 on one net, a load
  that so small a buffer barely carries.
* Coverage fell from 100% to 99.8% of lines and 99.7% of branches. The
  sign-off bench no longer reaches lines 318 and 319 of
  ``rtl/config_unit.sv``, the rule 3 check that breaks the order where a
  root row's source beat wraps from 7 to 0. Sign-off's coverage check on
  release 1.0 (commit ``594fc2a``, run again alone for this record) reached
  every line and branch, while the check pipeline loaded on every clock.
  In release 1.1 that pipeline is gated and holds its values between
  directory commands, so, by that reasoning, only a command that has the
  wrap reaches the line, and the bench has none. The bench is locked, so
  the case stays uncovered by it; coverage still passes its 90% bar. The
  configuration unit's miter against release 1.0, run with line coverage
  (``tests/gating/run_wrap_coverage.sh``), takes the branch 332 times in
  200,000 cycles of random commands with no mismatch.

Hand-off views
--------------

``make handoff THREADS=4`` ran in the same build after the run. It took
sign-off's parasitics of this layout for the SPEF of each corner (checked
against the DEF hash in sign-off's report), wrote a timing view at each
corner in a session of its own, and read back the six constraints files
clean (``handoff check: 6 passed, 0 failed``). Its pin order equals the
committed one byte for byte.

That first read-back gave ``mac_clk`` setup at SS as +240.0 ps, 7.7 ps
below the timing report's +247.7 ps on the same path (lane 1's message
length entry 8 into the egress read side's keep register, under the
crossing's 1 ns bound). The same netlist, parasitics and path read +240.0
ps with the committed constraints in place of the hand-off ones, and with
on-chip-variation analysis, and +247.7 ps once the timer settings of the
timing report (``tools/README.rst``) were applied: by default the layout
tool's timer switches a gate's inputs together, which reads the path's AO
and OA gates slower than sign-off's timer does. Commit ``53f89cc`` applies
those settings in every hand-off step (the timing views, the constraints
and the read-back), and ``make handoff`` was run again on this layout. The
timing views moved by 0.6 ps at most, the constraints files not at all, and
the read-back then gave:

=======  =====  ========  ==========  ==========  ===============================
Corner   Mode   Group     Setup (ps)  Hold (ps)   Against
=======  =====  ========  ==========  ==========  ===============================
SS       func   core_clk  +85.3       +31.5       sign-off +84.0 setup; report
                                                  +85.3 setup, +31.5 hold
SS       func   mac_clk   +247.7      +39.5       report +247.7, +39.5
SS       func   outputs   +169.3      +82.8       sign-off output setup +222.5
TT       func   core_clk  +192.8      +18.5       report +192.8, +18.5
FF       func   core_clk  +247.6      +10.1       sign-off hold +10.1; report
                                                  +247.6, +10.1
FF       func   mac_clk   +499.6      +14.0       report +499.6, +14.0
=======  =====  ========  ==========  ==========  ===============================

Every group now equals the timing report to 0.1 ps, and hold at FF equals
sign-off. Release 1.0's views, on the layout tool's own extraction, read
5.3 ps more ``core_clk`` setup slack than sign-off.

``core_clk`` setup at SS reads 1.3 ps more than sign-off's +84.0 ps on the
same path (lane 1's select base register into the fetch's held count).
Path by path, every stage agrees within 0.1 ps but one: the slew at the
output of the held count flop's scan mux (an AO22x1) is 18.1 ps in
sign-off's report and 14.7 ps in the layout tool's, so the hold buffer that
it drives takes 27.5 ps in sign-off and 26.2 ps here. The mux's delay is
the same in both, so the timers differ in the slew that they carry out of
the gate; sign-off's is the larger, as if it carried the worst slew of any
of the gate's inputs. Which rule each timer applies was not read from
their documentation. The output group reads less than sign-off's output
setup because the hand-off constraints resolve the port budgets into fixed
delays without the clock reconvergence credit, as in release 1.0.

Not run
-------

The record check compared nothing, since the run wrote its figures. The
release run builds the hand-off views again from an empty build.
