Scan order after the clock tree
===============================

Release 1.1 stitches the scan chains once, after the first global placement,
in strips by x that run down and up by y. The clock tree is built later, so
chain neighbours often sit under different leaf buffers and clock gates.
Where their clock paths split near the root, the 5% derates and the skew
fall on a bare QN to SI link, and the hold repair adds buffers to it. Two
flops under one leaf buffer share their whole clock path and need none.

The clock tree stage now stitches the chains again once the tree stands
(``scan_order.tcl``, commit ``d7a66dc``), grouping each clock's flops by
leaf, clock gate and subtree, with the same ports, clocks and chain lengths
(Layout stages, Clock tree, routing and finish). The run below is
``flow/7_cts.tcl`` of that commit on release 1.1's placed database
(``6_place.odb`` built from ``7594ef2``). It is compared with release 1.1's
own tree stage, which the flow of ``e01c232`` reproduces on the same
database to the same ``7_cts.def`` (sha256 ``442319e8``).

Links and wire length
---------------------

The stage logs both orders::

    scan order: stitch core_clk links 30277, same leaf 12404, same gate 2865, other subtree 15008, 90843 um of links, 2184 um to ports
    scan order: stitch mac_clk links 782, same leaf 511, same gate 130, other subtree 141, 1883 um of links, 243 um to ports
    scan order: tree core_clk links 30277, same leaf 28375, same gate 723, other subtree 1179, 87730 um of links, 3130 um to ports
    scan order: tree mac_clk links 782, same leaf 731, same gate 37, other subtree 14, 1584 um of links, 425 um to ports
    scan order: 42 chains stitched again in clock tree order, 60 dead repair cells removed

Lengths are Manhattan distances between flop centres, and the port wires run
from each ``scan_in`` pin to the first flop and from the last flop to the
``scan_out`` pin.

Tree stage
----------

Hold buffers are the ``hold*`` instances. Those on scan links were counted
by a query on each database that follows a hold buffer's output through
further hold buffers to its loads: a buffer counts when the loads it
reaches are SI pins or scan mux ``A2`` pins.

==================================  ==============  ==============
Tree stage                          Release 1.1     Tree order
==================================  ==============  ==============
Links under one leaf buffer         12,915          29,106
Links under one clock gate          2,995           760
Links across subtrees               15,149          1,193
Scan link length                    92,726 um       89,314 um
Scan port wires                     2,427 um        3,555 um
Hold buffers                        7,408           4,491
Hold buffers on scan links only     3,235           280
Hold buffers shared with others     25              2
Setup repair buffers                1,049           1,117
Cells, taps included                156,852         153,776
Standard cell area                  23,717 um2      23,517 um2
Design area                         33,589 um2      33,388 um2
Setup at SS before repair           -50.8 ps        -78.7 ps
Setup at SS                         +59.4 ps        +68.3 ps
Hold at FF                          +10.0 ps        +10.0 ps
==================================  ==============  ==============

The timing summary of the new run::

    cts: setup slow    WNS 68.3 ps TNS 0.0 ps over 0 ends
    cts: hold slow    WNS 24.6 ps TNS 0.0 ps over 0 ends
    cts: setup fast    WNS 237.0 ps TNS 0.0 ps over 0 ends
    cts: hold fast    WNS 10.0 ps TNS 0.0 ps over 0 ends
    cts: hold shift_fast WNS 10.0 ps TNS 0.0 ps over 0 ends

Of the 282 hold buffers left on scan links, 128 are on the 42 links from
the ``scan_in`` ports, whose shift-mode input delay of 0 meets the full tree
latency whatever the order. Another 153 are on 146 of the links across
subtrees, and one is on a link within a leaf.

Setup at SS before the repair is worse than in release 1.1 (59 failing ends
against 24). The new links connect each SI pin straight to the previous
flop's QN net, bypassing the buffers that the placement's repair had put on
the old links, so some functional QN nets carry a longer scan wire. The
worst such end, the clock gate enable of lane 0's select stage, now starts
at a scan mux flop whose QN net carries 7.7 fF and switches in 112.8 ps. The setup repair mends it with
68 more buffers than in release 1.1, and setup ends 8.9 ps better.

Order with spatial bands
------------------------

Grouping by subtree joins leaves that can stand far apart in a strip, which
gives a few long links (111 over 40 um, the longest 188 um). A variant that
also split each subtree and gate group into 40 um bands of y gave 59 links
over 40 um, 82,000 um of links and 2,770 um of port wires, but 1,525 links
across subtrees. At the tree stage it ended with 4,550 hold buffers (379 on
scan links), 966 setup repair buffers, 153,901 cells, 23,521 um2 of cell
area and +70.2 ps of setup at SS. It was not taken, because it keeps more
cells, area and hold buffers than the order above.

Scan shift
----------

A netlist written from the new ``7_cts.odb`` with ``scripts/write_netlist.tcl``
shifted all 42 chains in the new order under ``scripts/scan_sim.py``, with the
new listing and the arguments of ``make scan-sim``::

    scan-sim: 42 of 42 chains pass, 31101 flops
    scan-sim: PASS

``tests/test_scan_sim.py`` on the same netlist and listing passed 4 of 4:
the netlist as built passes, and a chain cut in the middle (chain 5), a
listing one flop longer and a listing with two flops exchanged each fail.
The layout check (``scripts/check_layout.tcl``) passed on the new
``7_cts.def``, the scan chain check included (42 chains, 31,101 flops,
longest 758).

Not run
-------

The layout was not routed, so the gain after routing, the ECO on sign-off's
parasitics and sign-off were not measured. No power estimate was made at
this stage. The 42 ``scan_in`` links keep their hold buffers.
