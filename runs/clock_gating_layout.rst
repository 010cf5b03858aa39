Layout of the clock-gated design
================================

Release 1.1 puts every register group that holds its value under an enable
behind a clock gate (specification, Floorplan and clocking, Clock gates).
The synthesized netlist of commit ``4351527`` has 288 gates against
release 1.0's 74, and 28,592 of its 31,105 flops (91.9%) sit behind one,
against 19,336 (62.2%). It has 125,036 cells against 126,113, because the
directory entries and configuration fields lost their hold muxes where the
gate's enable is their only load condition. This record follows the
layout runs that took that netlist onto release 1.0's frozen outline. Each
ran ``make finish`` at four threads. The slacks are the layout tool's own
after the ECO, at SS for setup and the worst of SS, TT and FF for hold.

Reset synchronizer
------------------

The first run gated only the template directory and the configuration
unit. Its worst setup path after the ECO was the recovery check from
``core_rst_n`` at +36.5 ps, against +56.8 ps on release 1.0's layout. The
placer had pulled ``core_clk``'s synchronizer to x = 231 um, 230 um east of
its pin, towards the reset handshake logic at the egress buffers. The
five-stage repeater chain on that wire took 120 ps::

    core_rst_n (in)                         867.0   input delay at the mean clock arrival
    rebuffer64 .. rebuffer10897             979.3   five repeaters
    u_core_reset.second_q/RESETN            987.1
    slack (MET)                              36.5

The synchronized reset had over 200 ps to spare, so the first global
placement now fixes both flops of each synchronizer in the rows beside its
reset port (``flow/4_global_place.tcl``). The recovery check then read
+110.6 ps and the synchronized reset kept +304 ps.

Pins
----

The run with every gate in (``4351527``) failed sign-off's check that the
committed pin order equals the one built: 256 west pins had moved by up
to 10 um. The pin placer follows the netlist, and the gated netlist had
changed it. The outline, keep-out, pins and macros are frozen at release
1.0, so the floorplan now places every signal pin where the committed pin
order (the Stitchwort-ENC pin order document) puts it. The 1,027 signal
pins of the new floorplan equal release 1.0's DEF exactly (layer, shape
and place).

Setup margin
------------

With the pins in place the ECO ended at +24.2 ps, on the egress writer's
phase register into the free count of lane 1, where the capture clock came
51 ps before the launch clock. The goal is +50 ps at SS in sign-off. The
repairs kept 5 ps in hand after the tree and none on the routes, which
suited a goal of 0. Raising the margin of setup repair alone did not help:
on the same placement setup repair ended at +79 ps after the tree, and hold
repair then put three buffers (161 ps) on a descriptor store's address for
the macro's 50 ps hold time, which left +10.7 ps::

    u_ingress.skid_any_q[0]/CLK                                   412.8
    _220963_/Y (AO331x2)                                         1165.4
    hold13690/Y, hold13691/Y, hold13692/Y                         1326.9
    g_lane[1].u_lane.u_fetch.u_store.u_high/addr_in[5]            1327.4
    slack (MET)                                                     10.7

Each setup repair now keeps 55 ps in hand, after the
tree, on the global routes and in the ECO, and each hold repair is told the
same margin so that it may not take it (``setup_margin`` in
``flow/settings.tcl``). The same placement then gave +56.8 ps after the
tree and +86.5 ps after the ECO, with hold at +10.4 ps, no router marker,
and the same cell area within 0.1%.

Gate enables
------------

``make gate-enables`` times every gate's enable at SS against the
insertion delay below the gate. After the tree of the last run the worst
enable of any gate has +62.6 ps (release 1.0's select stage gate), and the
new gates have +126 ps or more. The subtree below a gate is 45 ps to 184 ps
deep. Every gate has a buffer level below it, so the worst clock-pin slew
below a gate is 39.0 ps against the 50 ps build target. On the final
layout with global-route estimates the worst enable has +103.4 ps, the
deepest subtree is 192 ps, and the worst slew below a gate 42.1 ps.

Macro clock copies
------------------

The seventh sign-off (run record Seventh sign-off, on the clock-gated
layout) read 84.6 ps of slew at SS on macro clock pins in the clock tree
check, against the 60 ps limit of the constraints. The tree stage hangs
each macro clock pin on a copy of a nearby leaf buffer, and behind the
clock gates the free tree ends in smaller leaves than in release 1.0, so
several copies were BUFx4 cells driving a 25 fF pin. Each copy is now at
least a BUFx12 (commit ``54613a6``). Run 17 read no clock pin over 50 ps at
SS after the tree, +59.4 ps of setup at SS and +10.0 ps of hold at FF there,
and after the ECO +79.8 ps of setup and +10.4 ps of hold, with no router
marker. Its layout (final DEF sha256 ``b65ab42c``) is the one that the
eighth sign-off built from an empty build.

Runs
----

=====  ========  ================================  ==========  ========  ========  =======  ======
Run    Commit    Change                            Setup (SS)  Hold      Overflow  Markers  Area
=====  ========  ================================  ==========  ========  ========  =======  ======
1.0    594fc2a   release 1.0                       +56.8 ps    +10.0 ps  84        0        51.7%
12     9ea7dc9   directory and configuration       +36.5 ps    +10.0 ps  not kept  0        n/a
                 gated
13     5d1dfca   reset synchronizers at the pins   +53.6 ps    +11.1 ps  not kept  0        n/a
14     4351527   every gate                        +54.1 ps    +9.8 ps   113       0        52.1%
15     5ed258d   pins from the pin order           +24.2 ps    +10.6 ps  not kept  0        51.9%
16     e1a48ba   setup margin of 55 ps             +86.5 ps    +10.4 ps  119       0        52.2%
17     fb08fdb   macro clock copies at least       +79.8 ps    +10.4 ps  140       0        52.1%
                 BUFx12
=====  ========  ================================  ==========  ========  ========  =======  ======

Runs 12 and 13 ran in the working build, whose logs the later runs
replaced, so only the figures noted at the time are left. Run 14's
sign-off was stopped after its pin order failed, and run 15's after its
layout showed +24.2 ps, so neither gave sign-off figures. Run 16's
layout is the one that the seventh sign-off rebuilt from an empty build,
and run 17's the one of the eighth sign-off, which ran it in its own empty
build.
