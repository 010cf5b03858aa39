Release 1.1
===========

The release run ran ``make signoff-release handoff THREADS=4
SIGNOFF_JOBS=6`` in a fresh clone of commit ``7594ef2``, with ``build/``
linked to an empty folder. It synthesized the clock-gated RTL, built the
layout on release 1.0's frozen outline, ran the project's own checks, the
whole sign-off with the release bars (``signoff run ... --release``, under
which nothing may be open), the clock tree check, the timing report by
clock and the clock gating report, and then ``make handoff``. It took 195
minutes: 14 for synthesis and layout, 5 for the own checks before
sign-off, 173 for sign-off (whose routing check ended last), and 4 for the
clock tree check, the timing report, the clock gating report and the
hand-off steps after it. The layout came out equal to the eighth
sign-off's (final DEF sha256 ``b65ab42c``), and ``signoff/pending`` was
empty.

Verdict
-------

::

    SIGNOFF PASS order_encoder: 30 passed; not applicable: frozen, antenna,
    levels, faults

The report marks the run as a release run. The ``record`` check compared
the run's 18 main figures with ``runs/signoff.csv`` of the eighth sign-off
(commit ``596910f``) and found every one equal as printed, each within
its 2% bound (among them ``setup_slack_ns`` 0.083985, ``hold_slack_ns`` 0.01012,
``power_mw`` 162.51, ``synth_cells`` 1.2504e+05, ``cell_area_um2`` 23938,
``wire_length_um`` 1.3533e+06 and ``timed_endpoints`` 1.2936e+05, as the
report prints them). The excerpt is in
``runs/excerpts/release_1_1.txt``, written by ``scripts/report_excerpt.py``
from the run's ``report.json``. The project's own checks in the same
command:

=====================  ===============================================================
Check                  Result
=====================  ===============================================================
scan-sim               42 of 42 chains shift, 31,101 flops
xcheck                 no unknown control output after reset (RTL, synthesized, final)
final-checks           9 of 9, the macro check on all 22 macros included
SLVT share             1.5% synthesized, 0.1% final
clock-check            6 of 6, no clock tree pin over 60 ps, worst 55.7 ps at SS
timing-report          every clock met in both modes at every corner, table below
clock-gating           2 of 2: 91.9% of 31,105 flops behind a gate (at least 80%
                       asked), every ungated flop under a row of the specification
handoff                every view built; 6 of 6 constraints files read back clean
=====================  ===============================================================

The command exited 0. The clock tree check, the timing report, the worst
setup paths and the clock gating report equal the eighth sign-off's
(``runs/excerpts/eighth_signoff_*``) line for line, apart from their build
paths and run times, which is why they are not committed again.

Against release 1.0
-------------------

Release 1.0's figures are from its release run (commit ``594fc2a``, the
run record Release 1.0) and, for power by group and the gated share, from
``make clock-gating`` on that run's outputs (the run record Clock gating on
the release 1.0 layout). This run's are from its own sign-off report,
clock gating report, timing report and clock tree check, whose text equals
the eighth sign-off's excerpts in ``runs/excerpts/`` (``eighth_signoff_*``).

Main figures
~~~~~~~~~~~~

=======================================  ============================  ============================
Figure                                   Release 1.0                   Release 1.1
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
DRC                                      0 in 137 of 682 windows       0 in 137 of 682 windows
LVS                                      pass                          pass
Routing                                  1,298,913 um, 0 violations    1,353,290 um, 0 violations
Cells                                    126,835 synthesized, 150,889  125,036 synthesized, 152,037
                                         final                         final
Cell area                                23,750 um2                    23,938 um2
Flops behind a clock gate                62.2% of 31,105               91.9% of 31,105
Clock gates                              74                            288
Mutants                                  93.3% of 30, 95.0% of 20      96.7% of 30, 100% of 20
Coverage                                 100% of lines and branches    99.8% of lines, 99.7% of
                                                                       branches
=======================================  ============================  ============================

Power by group and cells by kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power of every instance at TT, grouped by ``make clock-gating``
with each flop's clock traced back to a gate or a clock port. The cell
columns are the final netlist's cells by kind; fill and taps are left out.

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

The standard cells draw 26.1 mW against 39.4 mW, a third less, and the
macros' 136.4 mW are unchanged. The ungated flops and the clock tree give
14.2 mW; the gated flops, the gates, the logic and the hold buffers take
back about 0.9 mW. The tree has 964 buffers more, since each new gate
drives a subtree of its own, but draws 2.9 mW less, because most of it
stops while its gates are closed. The final netlist has 1,148 cells more
(152,037 against 150,889; the table's totals add the 22 macros): 1,947
more hold buffers, 964 more tree buffers and 214 more gates, against 1,844
fewer logic cells and 148 fewer repair buffers. The logic was not compared
unit by unit.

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

The template directory's two ungated flops are each lane's ``invalidate_q``
row write pulse, which loads on every clock. Every ungated flop matches a
row of the specification's table of registers without a clock gate
(Floorplan and clocking).

Setup and hold by clock
~~~~~~~~~~~~~~~~~~~~~~~

From ``make timing-report`` on sign-off's parasitics of each release's
layout (release 1.0 from the sixth sign-off's, on the same layout as its
release run):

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

Every total negative slack is 0. Sign-off's own worst setup is +84.0 ps
(lane 1's select base register into the fetch's held count) and its
recovery check +93.6 ps; the report reads them 1.3 and 1.2 ps better
(cause under Hand-off views). Every new gate's enable had +160.6 ps or more
at SS on the eighth sign-off's parasitics of this same layout (``make
gate-enables``, the run record Eighth sign-off, Gate enables); it was not timed again in this
run.

Insertion delay and skew of each tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make clock-check`` on sign-off's parasitics (insertion delay at the
register and macro clock pins, midway between early and late arrival; both
modes read the same):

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

The gates add a level to most paths through the tree, so the mean
insertion delay grew by 44 ps on ``core_clk`` and 23 ps on ``mac_clk`` at
SS, while the skew over the flops stayed within 1 ps or fell. Every clock
tree pin is under the 60 ps limit in both modes at every corner.

Hand-off views
--------------

``make handoff`` built the GDS, the abstract, the netlists with and without
physical-only cells, Liberty and SPEF at SS, TT and FF, the stand-alone
SDC of both modes at each corner and the pin order. The SPEF of each corner
is sign-off's own parasitics of this run's layout, checked against the DEF
hash in sign-off's report, and each timing view was written in a session
of its own, with that corner alone loaded, from the constraints without
driving cells, and with the timer settings of the timing report. The pin
order equals the committed ``doc/pin_order.rst`` byte for byte, and
sign-off's ``rebuilt`` check held it so as well. All six constraints files
read back without an unknown command, an unmatched object or an
unconstrained endpoint (``handoff check: 6 passed, 0 failed``). The
read-back printed, in functional mode:

=======  ========  ==========  ==========  ====================================
Corner   Group     Setup (ps)  Hold (ps)   Sign-off on the same layout
=======  ========  ==========  ==========  ====================================
SS       core_clk  +85.3       +31.5       setup +84.0, hold +31.5
SS       mac_clk   +247.7      +39.5       timing report +247.7, +39.5
SS       inputs    +94.8       +36.1       recovery +93.6
SS       outputs   +169.3      +82.8       output setup +222.5, hold +108.9
TT       core_clk  +192.8      +18.5       hold +18.5
TT       mac_clk   +420.9      +24.4       timing report +420.9, +24.4
FF       core_clk  +247.6      +10.1       hold +10.1
FF       mac_clk   +499.6      +14.0       timing report +499.6, +14.0
FF       outputs   +343.8      +38.2       output hold +53.6
=======  ========  ==========  ==========  ====================================

Every clock group equals the timing report on sign-off's parasitics to
0.1 ps, and hold equals sign-off's at each corner. Release 1.0's views,
on the layout tool's own extraction, had read 5.3 ps more ``core_clk``
setup slack than sign-off; these read 1.3 ps more, on the same path as
sign-off's worst (lane 1's select base register into the fetch's held
count), and 1.2 ps more on the reset synchronizer's recovery check. On the
register path every stage agrees within 0.1 ps but one: the slew out of
the held count flop's scan mux (an AO22x1) is 18.1 ps in sign-off's report
and 14.7 ps in the layout tool's, so the hold buffer that it drives takes
27.5 ps in sign-off and 26.2 ps here (traced on the eighth sign-off's
parasitics of this layout, the run record Eighth sign-off, Hand-off
views). Which rule each
timer applies to the slew out of a gate was not read from their
documentation. The output groups read less setup and hold slack than
sign-off's output checks, because the hand-off constraints resolve the port
budgets into fixed delays without the clock reconvergence credit; an
integrator who times with them is a few picoseconds pessimistic there.
Shift mode gives the same picture.

What the release contains
-------------------------

The RTL, constraints, layout flow, the own checks and scripts at commit
``7594ef2``, and the hand-off views that ``make handoff`` rebuilds from it
(they are build outputs, not committed, apart from ``doc/pin_order.rst``),
with the integration notes (Stitchwort-ENC integration notes). No design file
changed between the eighth sign-off (``fb08fdb``) and the release commit:
the commits between them changed the clock gating report, the hand-off
steps' timer settings, tests, records and documents.

Open after the release
----------------------

* Coverage of the sign-off bench is 99.8% of lines and 99.7% of branches
  (100% in release 1.0): with the configuration unit's check pipeline
  gated, the locked bench no longer reaches the rule 3 check of a root row
  whose source beat wraps from 7 to 0 (``rtl/config_unit.sv`` lines 318
  and 319). The configuration unit's miter against release 1.0 takes that
  branch 332 times with no mismatch (``tests/gating/run_wrap_coverage.sh``).
* The worst pin slew is 0.310 ns at SS, a BUFx2 hold buffer driving eight
  write mask pins of lane 1's egress bank 0, 3% inside the 0.32 ns limit.
* The clock gating review's finding 7 (each template directory entry's
  field flops keep their hold muxes) is open (Stitchwort-ENC design review, Clock gating review).
* The hand-off views read ``core_clk`` setup 1.3 ps above sign-off, for
  the slew difference above.

Not run
-------

No chip-level run has read the hand-off views. The gate enables were not
timed again in this run; their figures are from the eighth sign-off's
parasitics of the same layout. The release run's clock tree, timing and
clock gating reports were compared with the eighth sign-off's by text, not
committed again.
