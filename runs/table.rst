Layout runs
===========

One row for each full layout run. Setup is the worst slack at SS and hold
the worst over SS, TT and FF, both from the layout tool's extraction after
the detailed route. Global route is the demand over the adjusted capacity, in
tracks (no run was short of real tracks). Markers are the router's. Area is
the use of the core after routing, cells, taps and macros together. From run 4
on, and in the ECO rows, hold covers the shift mode as well; run 3's row does
not, and sign-off found it 21 ps short there. Run 10 was stopped after the
clock tree, so its row gives that stage's placement estimates. The second
11 ECO row is the ECO with the spread scan enable leaves strengthened, whose
layout the fifth and sixth sign-offs and the release run rebuilt from
empty folders; the sixth and the release run gave SIGNOFF PASS. Runs 12 to
17 take the clock-gated RTL of release 1.1 onto the frozen outline (run
record Layout of the clock-gated design), run 16's layout is the one
that the seventh sign-off rebuilt, and run 17's the one of the eighth
sign-off and of the release 1.1 run, which rebuilt it from an empty folder
with the same final DEF and gave SIGNOFF PASS with the release bars. Runs 18
and 19 take release 1.2's hold and area recovery onto the same outline (run
record Hold and area recovery). Run 19's layout is the one of the ninth
sign-off, and its area is sign-off's utilization; run 18's is the hold
census's cell area with the macros and the taps of the tree stage. Runs 20
and 21 take the defect repairs onto the same outline (run record Defect
repairs); run 20 placed the clocked reset's first flop away from its pin,
and run 21's layout is the one of the tenth sign-off. Their global route
column says only that the router reported no overflow.

====== ==============  ===========  ======  ========  ============  =======  =======  =================================
Run    Stage reached   Setup (SS)   TNS     Hold      Global route  Markers  Area     Record
====== ==============  ===========  ======  ========  ============  =======  =======  =================================
0      global route    not read     n/a     n/a       stopped       n/a      52%      supply ports buffered, First routes
1      detailed route  +62.6 ps     0       +3.5 ps   2,626         288      52.4%    First routes
2      GDS             +71.5 ps     0       +5.9 ps   1,141         2        52.7%    First routes
3      GDS             +30.0 ps     0       +5.6 ps   1,968         0        52.7%    First routes, First sign-off
3 ECO  GDS             +30.0 ps     0       +8.7 ps   n/a           0        52.9%    First sign-off
4      global route    -59.4 ps     -178    -14.3 ps  1,944         n/a      52.7%    First sign-off, stopped at -50 ps
4      GDS             +56.5 ps     0       +7.1 ps   1,944         0        52.7%    First sign-off
4 ECO  final DEF       +56.6 ps     0       +9.5 ps   n/a           0        n/a      First sign-off
5      GDS             +23.6 ps     0       +8.6 ps   1,779         0        52.8%    First sign-off
6      GDS             +31.7 ps     0       +6.7 ps   267           0        52.5%    Second sign-off, scan enable tree
6 ECO  GDS             +31.7 ps     0       +8.9 ps   n/a           0        52.5%    Second sign-off, scan enable tree
7      GDS             +3.5 ps      0       +6.3 ps   409           0        52.5%    Second sign-off
7 ECO  GDS             +3.7 ps      0       +9.7 ps   n/a           0        52.5%    Second sign-off, tree resized
7 ECO  GDS             +3.9 ps      0       +9.7 ps   n/a           0        52.5%    Third sign-off, trunks split
8      GDS             +54.4 ps     0       +1.3 ps   167           0        52.7%    Egress floorplan
8 ECO  GDS             +54.4 ps     0       +9.3 ps   n/a           0        52.7%    Egress floorplan
9      GDS             +56.0 ps     0       +8.6 ps   87            0        n/a      Clock-path slew, 86.6 ps at SS
9 ECO  GDS             +55.5 ps     0       +10.8 ps  n/a           0        n/a      Clock-path slew
10     clock tree      -13.0 ps     -26     +10.0 ps  n/a           n/a      n/a      Clock-path slew, stopped
11     GDS             +57.3 ps     0       +4.6 ps   84            0        51.7%    Clock-path slew
11 ECO GDS             +56.5 ps     0       +10.0 ps  n/a           0        51.7%    Fourth sign-off, empty build
11 ECO GDS             +56.8 ps     0       +10.0 ps  n/a           0        51.7%    Sixth sign-off, scan enable leaves
11 ECO GDS             +56.8 ps     0       +10.0 ps  n/a           0        51.7%    Release 1.0
12 ECO final DEF       +36.5 ps     0       +10.0 ps  not kept      0        n/a      Clock-gated layout, two units
13 ECO final DEF       +53.6 ps     0       +11.1 ps  not kept      0        n/a      Clock-gated layout, reset
14 ECO GDS             +54.1 ps     0       +9.8 ps   113           0        52.1%    Clock-gated layout, pins moved
15 ECO final DEF       +24.2 ps     0       +10.6 ps  not kept      0        51.9%    Clock-gated layout, pins frozen
16 ECO GDS             +86.5 ps     0       +10.4 ps  119           0        52.2%    Clock-gated layout, setup margin
17 ECO GDS             +79.8 ps     0       +10.4 ps  140           0        52.1%    Clock-gated layout, macro clock copies, Eighth sign-off
17 ECO GDS             +79.8 ps     0       +10.4 ps  140           0        52.1%    Release 1.1
18 ECO GDS             +99.7 ps     0       +6.4 ps   106           0        50.1%    Hold and area recovery, without the scan order
19 ECO GDS             +112.3 ps    0       +11.0 ps  90            0        49.5%    Hold and area recovery, Ninth sign-off
20 ECO GDS             -15.2 ps     -15     +10.3 ps  no overflow   0        n/a      Defect repairs, reset pin path
21 ECO GDS             +58.9 ps     0       +9.7 ps   no overflow   0        51.9%    Defect repairs, Tenth sign-off
21 ECO GDS             +58.9 ps     0       +9.7 ps   no overflow   0        51.9%    Eleventh sign-off, empty build
====== ==============  ===========  ======  ========  ============  =======  =======  =================================
