Hold buffer baseline
====================

Release 1.1 spends 8.2% of its final cells on hold buffers, and release 1.2
is to recover that area at its causes. ``make hold-census`` measures where
the hold buffers go, and this record is its baseline on release 1.1's own
layout (commit ``7594ef2``, the release run's build), taken at two stages:
after the clock tree (``7_cts.odb``) and final (``final.def``, sha256
``b65ab42c``). Hold buffers are added at each stage on different parasitics
and margins: 7,408 after the tree on placement estimates with a 10 ps margin,
3,174 more at routing on global-route estimates with 10 ps, and 1,887 more in
the ECO on the layout tool's extraction with 2 ps. Compare a tree-stage run
with the tree-stage table while you work, and a final layout with the final
table.

The census ran at commit ``fb02869`` of this branch, on copies of the
release run's ``7_cts.odb``, ``final.def``, ``scan_chains.txt`` and
sign-off's ``SS.spef`` in ``build/``, with::

    make hold-census CENSUS_LAYOUT=build/pnr/7_cts.odb
    make hold-census CENSUS_PARASITICS=spef CENSUS_BOUNDS=1

Each command times the layout in three sessions of the layout tool at SS,
one for each mode's constraints and one with the functional constraints
less their case analysis on ``scan_en`` and ``test_mode``
(``unset_case_analysis`` after ``read_sdc``), because both modes hold the
scan enable tree constant and give it no slew. The tree stage is timed on
the placement estimate, the final layout on sign-off's SS parasitics, which
the script checks against the layout (one SPEF net for every routed net, no
routed net without parasitics). Each command took under a minute, with at
most 1.5 GB a session.
The tables below are taken from the two reports
(``build/hold_census/STAGE/report.rst``).

Cells and area by kind
----------------------

The census counts the final cells as sign-off does: every instance but the
macros, fill and taps, tie cells included. On the final layout that gives
152,037 cells on 23,938.3 um2, equal to sign-off's ``placed_cells`` and
``cell_area_um2`` (23,938.26). The hold buffers are exactly the ``hold*``
cells. Their counts at the three stages match the numbers that the stages'
logs report as inserted, so no hold buffer was taken out later, and hold
repair made no cell of another name. Clock tree buffers and gated flops are
found by tracing every clock pin back to its port, and agree with the run
record Release 1.1. The record's logic row (96,267) also held the scan enable
tree, the scan muxes and the scan output gates, which the census counts
apart. Repair buffers include the inverter pairs that repair names
``rebuffer*``.

===================================  ================  ===========  =====================  ================  ================================
Kind                                 Tree stage cells  Final cells  Tree stage area (um2)  Final area (um2)  Release 1.1 record (cells)
===================================  ================  ===========  =====================  ================  ================================
flops with no clock gate above them             2,513        2,513                  924.2             924.6  2,513
flops behind a clock gate                      28,592       28,592               10,447.4          10,451.7  28,592
clock tree buffers                              2,642        2,642                  499.2             499.2  2,642
clock gates                                       288          288                   84.0              84.0  288
logic                                          93,539       93,498                9,854.9           9,866.9  96,267 with the three rows below
scan enable tree                                1,561        1,571                  127.0             194.5
scan muxes                                      1,156        1,156                  151.8             151.9
scan output gates                                  42           42                    3.7               3.7
repair buffers (``rebuffer*``)                  8,244        8,321                  646.6             685.5  8,321
hold buffers (``hold*``)                        7,408       12,469                  593.2             980.0  12,469
port buffers                                      945          945                   96.4              96.4  945
final cells                                   146,930      152,037               23,428.4          23,938.3  152,037
===================================  ================  ===========  =====================  ================  ================================

The 22 macros (9,871.5 um2) stand outside the count, as do 9,900 taps at
the tree stage and 1,022,262 fill and tap cells on the final layout.

Hold buffers by the path they serve
-----------------------------------

A chain is a run of hold buffers in series, repair buffers and inverters
between them included. The pins that its last buffers drive, seen through
buffers and inverters, give its class. A chain that serves pins of several
classes counts under the class of the pins behind the most of its buffers,
and where they tie, in the order macro, crossing, reset, shared D net,
other, scan. On the final layout 269 chains serve mixed pins, 200 of them
a macro input together with other logic or a scan input.

=======================================  ===========  ============  ============  =============  ===============  ================
Path served                              Chains tree  Chains final  Buffers tree  Buffers final  Area (um2) tree  Area (um2) final
=======================================  ===========  ============  ============  =============  ===============  ================
scan input only (SI pin)                       3,007         5,679         3,240          7,085            246.8             542.2
scan input only (scan mux's scan leg)              2             5             3              6              0.2               0.5
D net shared, scan mux to its flop's D            33            93            38            109              2.9               8.2
macro input, data in                           1,067         1,228         2,931          3,255            246.6             272.0
macro input, address, enables and masks           89           130           144            224             11.3              17.4
synchronizer or crossing                           0             0             0              0              0.0               0.0
reset                                              0             0             0              0              0.0               0.0
other, D of a flop from an input port            225           232           606            754             50.5              61.3
other, functional D of a scan flop               196           775           197            791             14.4              58.0
other, logic input                               105           107           249            245             20.5              20.3
total                                          4,724         8,249         7,408         12,469            593.2             980.0
=======================================  ===========  ============  ============  =============  ===============  ================

Scan inputs take more than half of the final hold buffers (7,091), and
their share grows from 44% after the tree to 57% final, because routing
and the ECO add 3,848 of them. The macros' data inputs take another 3,255,
most of them behind chains of two to five buffers. No hold buffer serves a
synchronizer, a crossing or a reset at either stage. The 754 buffers on
flop inputs from ports are the command ingress registers behind
``cmd_tdata`` and ``ts_value``, whose minimum input delay is 0.

Of the 1,156 flops behind a separate scan mux, 98 have hold buffers on the
final layout, and 93 of those sit after the mux, on the D net that the
functional path shares, against 5 on the scan leg and none on the
functional leg. In 91 of the 93 the chain's previous flop hangs on another
leaf buffer, so the delay serves the shift path. The tree stage shows the
same pattern (33 after the mux, 2 on the scan leg).

Hold buffers on macro inputs by macro, summed over pin groups
(``build/hold_census/STAGE/report.rst`` splits each by pin group):

============================================================================  ===========  ============  ============  =============  ==============
Macro                                                                         Chains tree  Chains final  Buffers tree  Buffers final  Data in, final
============================================================================  ===========  ============  ============  =============  ==============
``g_lane[1].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[3].u_ram``           68            70           288            290             278
``g_lane[0].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[3].u_ram``           64            65           221            241             240
``g_lane[1].u_lane.u_egress.g_bank[0].u_regfile.u_regfile``                            77            84           232            240             207
``g_lane[1].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[2].u_ram``           63            64           219            231             231
``g_lane[0].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[2].u_ram``           58            61           203            210             210
``g_lane[1].u_lane.u_fetch.u_store.u_low``                                             63            64           197            199             199
``g_lane[1].u_lane.u_sessions.u_table.u_regfile``                                      78            78           194            197             169
``g_lane[1].u_lane.u_egress.g_bank[2].u_regfile.u_regfile``                            65            76           160            180             152
``g_lane[0].u_lane.u_fetch.u_store.u_low``                                             64            64           169            169             169
``g_lane[1].u_lane.u_egress.g_bank[3].u_regfile.u_regfile``                            58            69           147            166             141
``g_lane[0].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[1].u_ram``           58            64           112            165             165
``g_lane[1].u_lane.u_egress.g_bank[1].u_regfile.u_regfile``                            63            69           157            164             156
``g_lane[0].u_lane.u_sessions.u_table.u_regfile``                                      74            74           160            161             142
``g_lane[0].u_lane.u_egress.g_bank[3].u_regfile.u_regfile``                            62            70           142            152             133
``g_lane[1].u_lane.u_fetch.u_store.u_high``                                            43            65            94            140             138
``g_lane[0].u_lane.u_egress.g_bank[2].u_regfile.u_regfile``                            55            66           118            138             117
``g_lane[0].u_lane.u_fetch.u_store.u_high``                                            27            63            50            123             123
``g_lane[0].u_lane.u_egress.g_bank[0].u_regfile.u_regfile``                            55            63           105            122              98
``g_lane[0].u_lane.u_egress.g_bank[1].u_regfile.u_regfile``                            52            57            89             94              90
``g_lane[1].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[1].u_ram``            9            51            18             71              71
``g_lane[0].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[0].u_ram``            0            16             0             18              18
``g_lane[1].u_lane.u_group.u_staging_control.u_staging_ram.g_bank[0].u_ram``            0             5             0              8               8
total                                                                               1,156         1,358         3,075          3,479           3,255
============================================================================  ===========  ============  ============  =============  ==============

Scan links and the clock tree
-----------------------------

The census traces the 42 chains from ``scan_in`` to ``scan_out`` through the
netlist (31,101 flops, 31,059 links between them) and finds them equal, flop
by flop, to ``scan_chains.txt``. Each link from one flop's QN to the next
flop's scan pin is sorted by where the two clock pins part: on the same
leaf net, under the same nearest clock gate, or in other subtrees.

=============  ======  =============================  ==============================  =================  ==================
Clock split     Links  Links with hold buffers, tree  Links with hold buffers, final  Hold buffers tree  Hold buffers final
=============  ======  =============================  ==============================  =================  ==================
same leaf      12,915                              2                               2                  4                   4
same gate       2,995                              6                              16                 12                  26
other subtree  15,149                          2,987                           5,652              3,138               6,946
total          31,059                          2,995                           5,670              3,154               6,976
=============  ======  =============================  ==============================  =================  ==================

Links on one leaf need no delay, and links under one gate almost none,
while 37% of the links that cross subtrees carry hold buffers on the final
layout. The scan input chains hold 115 buffers more than the links (7,091
against 6,976), because 167 of their buffers sit between a ``scan_in`` port
and its chain's first flop, while the links also carry 52 buffers of mixed
chains counted as macro inputs or other.

Slew at SS
----------

Every pin's slew is the worse of the two modes, and for the scan enable
and test mode trees that of the lifted constraints.

================  ===============  ================  =================  ==================  =================  ==================
Pins              Worst (ns) tree  Worst (ns) final  Over 0.25 ns tree  Over 0.25 ns final  Over 0.32 ns tree  Over 0.32 ns final
================  ===============  ================  =================  ==================  =================  ==================
every pin                   0.656             0.352                845                  32                204                   1
scan enable tree            0.656             0.209                799                   0                198                   0
test mode tree              0.190             0.233                  0                   0                  0                   0
hold buffers                0.309             0.310                 26                  25                  0                   0
macro pins                  0.361             0.307                 18                   5                  6                   0
================  ===============  ================  =================  ==================  =================  ==================

On the final layout the worst pin is not the hold buffer that sign-off's
electrical check names (``hold13872/Y``, 0.310 ns, driving eight write mask
pins of lane 1's egress bank 0), but ``_182387_/Y`` at 0.352 ns, an
OR2x2 that drives the ``ce_in`` pins of lane 1's four staging banks
(53.1 fF, 33.1 fF of it wire). Its output pin has no transition limit of
its own and takes its library's default of 4 ns, where the buffer
library's default is 0.32 ns, so a check that ranks pins by slack against
their limit lists the hold buffer first.
OpenROAD's timer reads 0.351 ns at that pin on the same DEF, Liberty and
SPEF. The 0.25 ns target therefore starts from 0.352 ns, not 0.310 ns. Of the
32 pins over 0.25 ns, 25 are hold buffers into write mask pins, 2 are logic
outputs (this OR2x2 and an AND3x2 at 0.269 ns) and 5 are macro pins.

At the tree stage the scan enable tree reaches 0.656 ns at the inputs of
its second level, which the ECO strengthens and splits later, and it ends
at 0.209 ns on the final layout. Release 1.0's worst pin, a scan enable
inverter at 0.252 ns, had come from sign-off, which times that tree. No
driver is over its Liberty load limit at either stage. The nearest to its
limit is an AOI21x1 output, at 11.7 fF after the tree and 11.3 fF final,
against 23.04 fF.

Checks and bounds
-----------------

Both stages pass the delay cell check (no HB cell is used at all) and the
scan listing check. With ``CENSUS_BOUNDS=1`` the final layout fails all
three bounds, as expected of release 1.1::

    check: hold_buffers: FAIL 12,469 hold buffers, at most 6,000
    check: cells: FAIL 152,037 final cells, at most 142,000
    check: slew: FAIL worst slew 0.352 ns at _182387_/Y, at most 0.25 ns

A delay cell that is a hold buffer but drives more than 5 fF or a macro
pin is listed as a warning, not a failure, because the harm it can do is a
slow edge, which the 0.25 ns slew bound and sign-off's electrical and
timing checks already judge. A delay cell that is not a hold buffer fails,
because no other check would catch slew or setup repair using it as a
repeater. ``tests/test_hold_census.py`` (in ``make test``) shows each check
failing on a bad input.

Not checked
-----------

The census does not hold pins to their own Liberty transition limits. On
the final layout 207 macro input pins are over the macros' default limit of
0.227 ns, the last index of their timing tables (200 write mask pins behind
hold buffers, 4 ``ce_in`` and 3 ``addr_in`` pins), which sign-off's
electrical check does not report.

In ``make signoff`` the census runs among the own checks before sign-off
has extracted the new layout, so it reads sign-off's SPEF only where an
earlier run left one for this same layout, and otherwise the layout tool's
extraction, which read the two worst pins 0.9 and 7.9 ps higher than
sign-off's SPEF here.

The class of a chain follows from the pins that it serves, not from the
hold check that asked for it, so the census cannot tell which mode or
corner needed a chain. Where a chain serves pins of several classes, the
rule above picks one, and the mixed chains are listed in the report.
