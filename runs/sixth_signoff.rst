Sixth sign-off, from an empty build: SIGNOFF PASS
=================================================

The sixth whole sign-off ran ``make signoff-record THREADS=4
SIGNOFF_JOBS=6`` in a fresh clone of commit ``a49a2fc``, with ``build/``
linked to an empty folder. It synthesized the frozen RTL, built the layout
with the stacked egress banks, the clock tree built to 50 ps and the ECO that
strengthens the spread scan enable leaves, ran the project's own checks, the
whole sign-off in both modes at every corner, the clock tree check and the
timing report by clock. It took 179 minutes (about 21 for synthesis, layout
and the own checks, 157 for sign-off, whose routing, timing and power checks
ran longest). The layout came out equal to the one of the ECO fix and of
the fifth run (final DEF sha256 ``041e21a9``), so the flow repeats from an
empty folder. ``signoff/pending`` was empty.

Verdict
-------

::

    SIGNOFF PASS order_encoder: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``frozen``, ``levels`` and ``faults`` have nothing to judge in this flat
block with no frozen netlist or planted faults, ``antenna`` has no rules in
the kit, and ``record`` wrote the run's figures to ``runs/signoff.csv``
(committed at ``594fc2a``) instead of comparing them. The excerpt is in
``runs/excerpts/sixth_signoff.txt``, written by ``scripts/report_excerpt.py``
from the run's ``report.json``. The project's own checks in the same command
all passed:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
scan-sim               42 of 42 chains shift, 31,101 flops
xcheck                 no unknown control output after reset (RTL, synthesized, final)
final-checks           9 of 9, the macro check on all 22 macros included
SLVT share             1.1% synthesized, 0.1% final
clock-check            6 of 6, no clock tree pin over 60 ps, worst 54.7 ps at SS
timing-report          every clock met in both modes at every corner, table below
=====================  ==============================================================

Main figures
------------

From sign-off's report of this run:

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
Setup at SS                              +52.0 ps (``core_rst_n`` recovery at the
                                         reset synchronizer); +66.2 ps register to
                                         register
Hold                                     +9.5 ps at FF (a scan shift path inside
                                         lane 0's assembly, both modes)
Slew and capacitance                     worst 0.252 ns (scan enable inverter at
                                         SS, against 0.32 ns), 13.3 fF
Power on the workload at TT              175.8 mW (136.4 mW of it in the macros,
                                         Liberty and stated figures only)
Static IR drop                           0.40% VDD (2.82 mV), 0.39% VSS
DRC                                      0 against the deck in the 137 of 682
                                         windows that it ran on; 139,138 markers
                                         of 15 rules that stock blocks break too,
                                         not judged
LVS (metal traced to the cells' pins)    0 shorts, 0 of 154,606 nets open
Routing                                  1,298,913 um of wire, 0 violations
Cells                                    126,835 synthesized, 150,889 placed
Die                                      66,631 um2, width over height 1.40
Mutants                                  93.3% of 30, 95.0% of 20 in control logic
Coverage                                 100% of lines and of branches
=======================================  ==========================================

Against the fourth sign-off (the same flow before the scan enable leaf fix),
setup at SS moved from +52.1 to +52.0 ps, hold at FF from +9.9 to +9.5 ps,
and the worst slew from 0.4095 ns (failed) to 0.252 ns.

Timing by clock
---------------

From ``make timing-report`` on sign-off's parasitics of this layout
(``runs/excerpts/sixth_signoff_timing_by_clock.rst``; the 20 worst setup
paths of each clock in ``runs/excerpts/sixth_signoff_worst_setup_paths.rst``):

=====  ======  ========  ==============  ==============  =============  =============
Mode   Corner  Clock     Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=====  ======  ========  ==============  ==============  =============  =============
func   SS      core_clk  +53.9           0.0             +30.4          0.0
func   SS      mac_clk   +211.9          0.0             +40.4          0.0
func   TT      core_clk  +161.7          0.0             +18.7          0.0
func   TT      mac_clk   +404.7          0.0             +25.8          0.0
func   FF      core_clk  +222.4          0.0             +9.5           0.0
func   FF      mac_clk   +483.2          0.0             +14.8          0.0
shift  SS      core_clk  +4553.9         0.0             +30.4          0.0
shift  SS      mac_clk   +4529.8         0.0             +40.4          0.0
shift  TT      core_clk  +4661.7         0.0             +18.7          0.0
shift  TT      mac_clk   +4649.7         0.0             +25.8          0.0
shift  FF      core_clk  +4722.4         0.0             +9.5           0.0
shift  FF      mac_clk   +4715.8         0.0             +14.8          0.0
=====  ======  ========  ==============  ==============  =============  =============

The report's worst ``core_clk`` setup at SS is the same recovery check that
sign-off reports, at +53.9 ps against sign-off's +52.0 ps. Hold in both
modes at every corner and functional setup at TT and FF agree with sign-off's
within 0.2 ps, and shift mode's setup, which does not bind, within 1.2 ps.
The 1.9 ps on the recovery check was not traced to its cause.

The 20 worst ``core_clk`` paths at SS are those of the fourth sign-off:
the two recovery checks (five inverters and buffers over 231 um), lane 0's
egress writer phase register into the egress write side's free count
(+65.8 ps and up, 22 levels of cell delay from a DFFASRHQNx1 driving 21
loads), lane 1's select base register into the fetch's held count and clock
gate enables, and the ingress skid register into lane 0's fetch over 227 to
237 um. Cell delay is 96 to 100% of each. The 20 worst ``mac_clk`` paths are
the egress buffer's crossings from ``core_clk`` under their 1 ns bound, at
+211.9 ps and more.

Clock trees
-----------

From ``make clock-check`` on sign-off's parasitics
(``runs/excerpts/sixth_signoff_clock_tree.txt``; insertion delay at the
register and macro clock pins, midway between early and late arrival; both
modes read the same):

======  ========  =========  ==========  =========  ==========  ============  ===========
Corner  Clock     Worst      Min (ps)    Mean (ps)  Max (ps)    Skew, all     Skew, flops
                  slew (ps)                                     pins (ps)     (ps)
======  ========  =========  ==========  =========  ==========  ============  ===========
SS      core_clk  54.7       317.1       328.6      374.7       57.6          29.7
SS      mac_clk   53.0       137.1       141.1      191.7       54.6          13.1
TT      core_clk  50.9       239.7       250.0      283.5       43.9          27.7
TT      mac_clk   37.6       102.8       105.6      141.6       38.8          8.8
FF      core_clk  49.3       195.4       205.8      231.2       35.7          27.0
FF      mac_clk   30.2       83.2        85.9       115.4       32.2          8.8
======  ========  =========  ==========  =========  ==========  ============  ===========

The worst slew at every corner is at the input of one leaf buffer of the
``core_clk`` tree (``clkbuf_3_0__f__032536_/A``), 54.7 ps at SS against the
60 ps limit.

Not run
-------

The record check compared nothing, since the run wrote its figures. The
hand-off views were not built in this run; the release run builds them.
