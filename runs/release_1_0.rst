Release 1.0
===========

The release run ran ``make signoff-release handoff THREADS=4
SIGNOFF_JOBS=6`` in a fresh clone of commit ``594fc2a``, with ``build/``
linked to an empty folder. It synthesized the frozen RTL, built the layout,
ran the project's own checks, the whole sign-off with the release bars
(``signoff run ... --release``, under which nothing may be open), the clock
tree check, the timing report by clock, and then ``make handoff``. It took
178 minutes (about 16 for synthesis and layout, 157 for sign-off, 5 for the
clock, timing and hand-off steps). The layout came out equal to the sixth
sign-off's (final DEF sha256 ``041e21a9``), and ``signoff/pending`` was
empty.

Verdict
-------

::

    SIGNOFF PASS order_encoder: 30 passed; not applicable: frozen, antenna,
    levels, faults

The report marks the run as a release run. The ``record`` check compared
the run's 18 main figures with ``runs/signoff.csv`` of the sixth sign-off
and found every one equal within its 2% bound (setup +52.0 ps at SS, hold
+9.5 ps at FF, 175.83 mW against 175.84, the rest equal as printed). The
excerpt is in ``runs/excerpts/release_1_0.txt``, written by
``scripts/report_excerpt.py`` from the run's ``report.json``. The project's
own checks in the same command all passed: scan-sim (42 of 42 chains),
xcheck (RTL, synthesized and final netlists), final-checks (9 of 9, the
macro check on all 22 macros included), the SLVT share (1.1% synthesized,
0.1% final), clock-check (6 of 6, worst 54.7 ps at SS) and the timing
report, whose figures by clock equal the sixth sign-off's to the tenth of a
picosecond (``runs/sixth_signoff.rst``, Timing by clock).

Hand-off views
--------------

``make handoff`` built the GDS, the abstract, the netlists with and without
physical-only cells, Liberty and SPEF at SS, TT and FF (each timing view in a
session of its own, from the constraints without driving cells), the
stand-alone SDC of both modes at each corner and the pin order. Its pin
order equals the committed ``doc/pin_order.rst`` byte for byte, and
sign-off's ``rebuilt`` check held it so as well. All six constraints files
read back without an unknown command, an unmatched object or an
unconstrained endpoint (``handoff check: 6 passed, 0 failed``). The
read-back printed, on the hand-off parasitics:

=======  =====  ========  ===========  ==========
Corner   Mode   Group     Setup (ps)   Hold (ps)
=======  =====  ========  ===========  ==========
SS       func   core_clk  +57.3        +30.1
SS       func   mac_clk   +200.3       +40.5
SS       func   outputs   +193.4       +88.9
TT       func   core_clk  +166.3       +18.9
TT       func   mac_clk   +390.3       +25.8
FF       func   core_clk  +226.4       +10.0
FF       func   mac_clk   +472.1       +14.9
FF       func   outputs   +359.1       +39.1
=======  =====  ========  ===========  ==========

Against sign-off on the same layout: setup at SS reads +57.3 ps for
``core_clk`` against sign-off's +52.0 ps (the reset synchronizer's recovery
check) and the timing report's +53.9 ps on sign-off's parasitics, and hold
at FF reads +10.0 ps against +9.5 ps. ``mac_clk`` setup at SS reads
+200.3 ps against the timing report's +211.9 ps. The hand-off parasitics
come from the layout tool's extraction with the kit's one rules file, not
from sign-off's extraction, so the hand-off views read up to 5.3 ps more
core_clk setup slack and 0.5 ps more hold slack than sign-off, and 11.6 ps
less ``mac_clk`` setup slack. An integrator who times with these views has
that much less margin than the views show on ``core_clk``; the differences
were not traced within the extractors. Shift mode and TT give the same
picture.

What the release contains
-------------------------

The RTL, constraints, layout flow, the own checks and scripts at commit
``594fc2a``, and the hand-off views that ``make handoff`` rebuilds from it
(they are build outputs, not committed, apart from ``doc/pin_order.rst``),
with the integration notes (``doc/integration.rst``). No frozen design file
changed between the sixth sign-off and the release.

Not run
-------

No chip-level run has read the hand-off views. The hand-off read-back on
sign-off's own parasitics (``HANDOFF_SPEF``), run on an earlier layout
(``runs/handoff.rst``), was not repeated on this one.
