Abstract keep-out
=================

The requirements reserve the 25 um by 25 um south-west corner for the chip's
process and thermal monitor, with no cell or macro of the block and no block
routing on M1 to M4. The layout keeps that corner clear, but the abstract
that ``make handoff`` wrote closed it to the chip as well. The hand-off
obstructed M1 to M7 over the whole die except a 1 um ring, added the
keep-out's own M1 to M4 blockages on top, and kept the full rectangle as the
footprint. A chip built from that abstract could neither place the monitor
in the corner nor wire it there on M1 to M4.

The ring copy made it worse. The layout's keep-out blockages were still in
the database when the raw abstract was written, so the writer merged them
with the block's M2 rails and the M4 pads of the supply via stacks west of
x 25 um. The copy kept 47 such pieces, 45 of them M4 rectangles that ran
from y 0 to y 217 um along the west edge.

Change
------

``flow/11_handoff.tcl`` now checks the keep-out's blockages on each of M1 to
M4, takes them off the loaded layout before the raw abstract is written, and
stops if any pin or shape of the block on M1 to M4 then lies in the corner.
M1 to M4 are obstructed inside the ring everywhere but over the keep-out,
and M5 to M7 inside the whole ring, because the block's straps, via stacks
and wires cross the corner on those layers. The footprint is the die
without the keep-out, as two rectangles on the ``OVERLAP`` layer in an
``OBS`` statement of their own. A first version put them in the one ``OBS``
with the signal layers, and OpenROAD, reading it with the kit's technology
LEF that lacks ``OVERLAP``, dropped every obstruction of the block, M1 to M7
included. The hand-off test now reads the abstract that way too, and that
case failed on the first version and passes on the separate statement.

The run
-------

The abstract step ran on the layout of the ninth sign-off, rebuilt by
``make gds THREADS=4`` at commit ``00f2f08`` (final DEF sha256
``816aaafc``), once with the script of that commit and once with the new
one, each in about 5 s. Before::

    handoff: wrote order_encoder.lef, M1 M2 M3 M4 M5 M6 M7 closed inside a 1.0 um ring with 1674 shapes in it, keep-out on M1 M2 M3 M4

After::

    handoff: wrote order_encoder.lef, M1 M2 M3 M4 M5 M6 M7 closed inside a 1.0 um ring with 1627 shapes in it, M1 M2 M3 M4 open over the 25.0 um keep-out, footprint without it

The 47 ring shapes that differ are the merged pieces above. The pins, the
size and every shape on M5 to M7 are the same in both files.

The abstract cases of ``tests/test_handoff_check.py`` (``--only abstract``,
about 17 s) gave, on the abstract of ``00f2f08``::

    hand-off abstract leaves the keep-out open on M1 to M4 and out of its footprint:
      2 obstruction shapes on M1 in the keep-out, first (1.0, 1.0, 304.424, 217.16)
      47 obstruction shapes on M4 in the keep-out, first (1.0, 1.0, 304.424, 217.16)
      no OVERLAP footprint: the chip sees the full rectangle
    hand-off abstract in a small die, cells placed and wired in its keep-out:
      monitor_a left the keep-out for (19.764, 28.08, 19.98, 28.35)
      monitor_b left the keep-out for (19.764, 35.91, 19.98, 36.18)

With the script of ``00f2f08`` in place, the case of a block wire in the
keep-out also failed, because that script wrote the abstract anyway (2
passed, 3 failed). With the new script all five cases passed.

====================================  ==========================  ==========================
Abstract                              Before (``00f2f08``)        After
====================================  ==========================  ==========================
M1 to M4 obstructed in the keep-out   all 625 um2                 none
M5 to M7 obstructed in the keep-out   inside the ring             inside the ring
Footprint                             66,631.3 um2, rectangle     66,006.3 um2, L shape
Shapes kept in the edge ring          1,674                       1,627
Two cells legalized in the keep-out   moved west of the block     stayed, wired on M2 and M3
Router violations in the small die    not reached                 0
Abstract cases of the hand-off test   2 passed, 3 failed          5 passed, 0 failed
====================================  ==========================  ==========================

Other views
-----------

The final DEF holds no cell, row, supply shape or routed wire on M1 to M4
in the corner (``scripts/check_layout.tcl``, ``keepout_empty: PASS 0
objects``), and its routing and placement blockages cover it. The GDS holds
no shape on M1 to M4 (layers 19, 20, 30 and 40, with their pin and label
datatypes) or on V0 to V4 in the corner. It does hold M5 to M9 with their
vias, the die outline on 235/0 over the whole rectangle, and one 25 um
square on 31/0, the DEF's placement blockage under the number that the GDS
merge gave its layer. The lowest west pin stands at y 27.084 um, so no pin
is in the corner.

Not run
-------

The constraints and timing view cases of the hand-off test and the whole
``make handoff`` need sign-off's parasitics of this layout, and no sign-off
ran, so those cases were not run and count as failed. No chip-level
placement, DRC or LVS with a monitor in the corner was run, the small die
used the R0 orientation only, and the GDS check was a one-off KLayout script
that is not part of the flow.
