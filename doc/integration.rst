Stitchwort-ENC integration notes
================================

``order_encoder`` is one flat hard block on ASAP7, delivered as a set of
hand-off views. The chip carries four instances of it, each between the
inline risk gate on its west side and the TCP offload engines on its east
side. An instance takes the command stream and the timestamp on ``core_clk``
at its west edge and sends its two egress streams on ``mac_clk`` at its east
edge. Its scan and test pins are on the north edge, and its south edge has
no pins. The views are all you need to place, supply, clock, reset and test
the block, and none of them needs the sign-off command.

Each measured figure names the run or the layout that gave it. Where a
figure rests on the macros' typical-only models it is marked as an estimate.
The released views are those of release 1.1, built by its release run from
an empty build at commit ``7594ef2`` (the run record Release 1.1). That run
rebuilt the layout of the eighth sign-off (commit ``fb08fdb``) with the
same final DEF (sha256 ``b65ab42c``) and the same sign-off figures, so a
figure that names the eighth sign-off or commit ``fb08fdb`` holds for the
released layout.

Outline and keep-out
--------------------

The outline was fixed at RTL freeze from the synthesized areas at 48%
starting utilization and an aspect ratio of 1.4.

=======================  =====================================================
Item                     Size
=======================  =====================================================
Die                      305.424 um by 218.160 um, origin at the south-west
                         corner
Core                     303.264 um by 216.000 um, 1.08 um inside every die
                         edge
Keep-out                 25 um by 25 um at the south-west corner of the die,
                         from (0, 0) to (25, 25) um
Utilization at the       47.98% of the core, cells and macros
floorplan
=======================  =====================================================

The keep-out is reserved for the chip's process and thermal monitor. It
holds no cells, macros or rows, a placement blockage covers it, and routing
blockages keep every block wire on M1 to M4 out of it. The block's supply
straps on M5 and M6 and the M8 and M9 mesh do cross it, and signal wires may
cross it on M5 to M7. Your monitor and its wiring must therefore stay on M1
to M4. The keep-out touches the west and south edges of the outline, so you
can reach it from outside the block on those layers. ``make final-checks``
found no cell, macro or M1 to M4 shape in it on the layout of the eighth
sign-off (commit ``fb08fdb``, final DEF sha256 ``b65ab42c``), as on release
1.0's.

Orientation and abutment
------------------------

The command and timestamp pins must face the risk gate and the egress pins
the offload engines, so every instance keeps its west edge to the west. Two
orientations do that.

===========  =======================  ======================================
Orientation  Allowed                  Effect
===========  =======================  ======================================
R0 (N)       yes                      as delivered
MX (FS)      yes                      flipped north to south
MY (FN)      no                       command pins face the offload engines
R180 (S)     no                       command pins face the offload engines
===========  =======================  ======================================

Flipping north to south (MX) keeps every west and east pin on its edge but
reverses the order along it, so lane 1's egress stream then lies south of
lane 0's. The scan and test pins move to the south edge and the keep-out
moves to the north-west corner, which matters if your monitor must stand at
a south-west corner. The M9 straps keep their x positions and their nets.
The M8 straps land on the same tracks but exchange nets, so an MX instance
has VSS where an R0 instance has VDD, and the reverse. Mirroring about the y
axis (MY) or turning the block (R180) would put the command and timestamp
pins on the east edge, the egress pins on the west edge and the keep-out on
the east side. It would also move the M9 straps to other x positions than
those of an R0 neighbour. Neither is allowed.

The west and east edges carry dense pin groups that need their own routing
to the neighbours, so instances can only abut along their north and south
edges. A south edge has no pins and can meet another pinless edge with no
gap. An MX instance placed directly south of an R0 instance does that, since
its north edge is the block's south edge. Two scan edges must never meet,
because the abstract obstructs M1 to M7 up to the outline, so the pins on
one would be unreachable. Between them you must leave a channel wide enough
for the 86 scan and test wires of each instance. For four instances in one
column this gives, from south to north: MX and R0 abutted, a scan channel,
MX and R0 abutted.

Along an abutted edge the M9 straps of both instances stand on the same x
positions with the same nets. Each strap ends 1.071 um inside its own
outline, so you join them track by track across a 2.142 um gap on M9, or
feed each instance from its own bumps. The M8 straps run parallel to that
edge and need no joining. The two keep-outs meet at the west end of the
shared edge and form one area 25 um wide and 50 um tall, clear on M1 to M4.
No DRC or LVS has been run on two abutted instances.

Pins
----

The floorplan sets the pin sides and regions (``flow/pin_sides.tcl``) and
the pin layers (``flow/settings.tcl``).
Within those regions the pin placer orders the pins for the shortest wires,
so the bits of a bus are not in bit order and every layout can move them.
Take each pin's position from the pin order file of the same hand-off
(``pin_order.csv``), never from an earlier one.

Every signal pin is a 0.024 um by 0.084 um rectangle on the outline, with
its long side across the edge. West and east pins are on M4, north pins on
M5, and neighbouring pins are at least 0.096 um apart, centre to centre (two
tracks of the 0.048 um pitch). The table gives the spans measured in the DEF
PINS section of the final layout of commit ``8b39eb1``, which the hand-off's
``pin_order.csv`` matches pin for pin. Release 1.1 places every signal pin
where the committed pin order puts it, so its pins are the same.

=====================  ===========================  =====  =====  ============  ========================
Interface              Ports                        Edge   Layer  Pins          Span along the edge (um)
=====================  ===========================  =====  =====  ============  ========================
Timestamp              ``ts_value[63:0]``           west   M4     64            y 92.940 to 101.292
Command stream         ``cmd_tvalid``,              west   M4     259           y 100.044 to 125.196
                       ``cmd_tready``,
                       ``cmd_tlast``,
                       ``cmd_tdata[255:0]``
Command byte           ``cmd_tkeep[31:0]``          west   M4     32            y 27.084 to 28.332 (14),
qualifiers                                                                      212.748 to 216.108 (18)
Core clock and reset   ``core_clk``,                west   M4     2             y 41.964 and 125.292
                       ``core_rst_n``
Egress lane 0          ``eg_tdata[255:0]``,         east   M4     291           y 72.396 to 100.716
                       ``eg_tkeep[31:0]``, bit 0
                       of ``eg_tvalid``,
                       ``eg_tready``, ``eg_tlast``
MAC clock and reset    ``mac_clk``, ``mac_rst_n``   east   M4     2             y 109.164 and 110.988
Egress lane 1          ``eg_tdata[511:256]``,       east   M4     291           y 117.324 to 145.836
                       ``eg_tkeep[63:32]``, bit 1
                       of ``eg_tvalid``,
                       ``eg_tready``, ``eg_tlast``
Scan chains            ``scan_in[41:0]``,           north  M5     84            x 2.316 to 296.556
                       ``scan_out[41:0]``
Test controls          ``scan_en``, ``test_mode``   north  M5     2             x 152.460 and 236.748
=====================  ===========================  =====  =====  ============  ========================

The script keeps the west pins between y 27 um and 216.16 um, above the
keep-out. On the east edge it places each egress lane between the macro rows
in its own half, lane 0 to the south, with ``mac_clk`` and ``mac_rst_n``
within 2 um of the middle (y 109.08 um). Within a pin group the pins stand
mostly at the 0.096 um minimum, so each egress lane takes about 28 um of
edge and the command stream about 25 um. The timestamp and command groups
share the edge between y 100.044 and 101.292 um, where two ``ts_value`` pins
lie among the lowest ``cmd_tdata`` pins. The pins of ``cmd_tkeep``, which
changes no result, lie at the two ends of the edge.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``, at
0.63 V at the slow corner and 0.70 V at the typical corner. The grid has M1
and M2 rails under the rows, M5 and M6 straps, and a mesh of 1.6 um straps
on M8 and M9, joined by via stacks. Over the macro rows, M5 straps of 0.312
um every 2.16 um join the macros' M4 supply pins. Signals never use M8 or
M9. The supply pins of the DEF are the M9 straps, and the abstract adds the
M8 straps. Both are given below in the die's coordinates, as built by
``flow/2_power_grid.tcl`` with the settings of ``flow/settings.tcl`` and
read from the final layout of commit ``8b39eb1`` (DEF SPECIALNETS, and the
same in the hand-off abstract).

=====  =====  ===========  ======  ===========  ======================  ======================
Net    Layer  Direction    Straps  Pitch a net  Strap centres (um)      Extent (um)
=====  =====  ===========  ======  ===========  ======================  ======================
VSS    M9     north-south  38      8.0 um       x 3.08 to 299.08        y 1.071 to 217.089
VDD    M9     north-south  38      8.0 um       x 7.08 to 303.08        y 1.071 to 217.089
VSS    M8     east-west    27      8.0 um       y 3.08 to 211.08        x 1.56 to 304.08
VDD    M8     east-west    27      8.0 um       y 7.08 to 215.08        x 2.64 to 303.88
=====  =====  ===========  ======  ===========  ======================  ======================

Every strap is 1.6 um wide. You connect the chip's grid or bumps to the M9
straps. Over the block, M8 and M9 hold only the block's mesh, so any wire of
yours there must be a supply wire that lands on straps of its own net.

Power
~~~~~

Sign-off puts the block's power on its workload (the sign-off bench's
``workload`` run, both clocks at their periods, functional mode) at TT at
163.76 mW (tenth sign-off, layout of commit ``707638f``). Release 1.1 drew
162.5 mW and release 1.0 175.8 mW on the same workload. By group, from
``make clock-gating`` on sign-off's power of every instance:

=============================================  ========  ==========
Group                                          Cells     mW at TT
=============================================  ========  ==========
macros, from their Liberty                     22        84.41
macros, the stated figures that sign-off adds  22        52.00
flops with no clock gate above them            2,524     3.61
flops behind a clock gate                      31,182    7.51
clock tree buffers                             2,212     6.99
logic                                          89,378    5.14
repair buffers                                 8,401     3.24
hold buffers                                   5,800     0.26
port buffers                                   903       0.45
clock gates                                    300       0.15
total (each macro once)                        140,722   163.76
=============================================  ========  ==========

The hold buffer group counts the hold repair's delay cells (5,800). The
366 buffers that drive a loaded net behind them fall under logic here, and
the hold census counts both (6,166).

The macros' 136.4 mW are estimates: their typical Liberty power plus a
stated figure per macro (3 mW for each ``fakeram_256x64``, 2 mW for each
128x64 macro). The figure leaves out glitch power, since the activity comes
from a simulation without cell delays, and it is at TT only; leakage at SS
is several times that at TT. A workload that keeps more of the gates open
draws more: with every gate open, the flops behind gates and the gated
subtrees would draw about what ungated ones do.

Static drop
~~~~~~~~~~~

The block's limit is a static drop of 2% of the supply on each rail. Two
analyses were run, and they feed the grid differently.

=============================  ===================================  ===========================  =============
Run                            Feed                                 Power                        Worst drop
=============================  ===================================  ===========================  =============
Static drop at the first       16 um pads 50 um apart on each       66 mW of logic at a flat     0.68% (VDD),
full-size floorplan, before    rail, fed at the M9 strap nodes      activity of 0.2, plus the    1.24% (VSS),
the egress stacks              under each pad                       macros' stated power         4.74 mV and
(``make ir-estimate``)                                                                           8.68 mV
Sixth sign-off, layout of      every M9 strap along its whole       175.8 mW, simulated          0.40% (VDD),
commit ``a49a2fc``             length                               workload at TT               0.39% (VSS),
(release 1.0)                                                                                    2.82 mV and
                                                                                                 2.75 mV
Eighth sign-off, layout of     every M9 strap along its whole       162.5 mW, simulated          0.40% (VDD),
commit ``fb08fdb``             length                               workload at TT               0.39% (VSS),
(release 1.1)                                                                                    2.82 mV and
                                                                                                 2.75 mV
=============================  ===================================  ===========================  =============

The bump model is set by ``bump_pitch`` (50 um), ``bump_size`` (16 um) and
``bump_origin`` in ``flow/settings.tcl``. VDD pads are centred at (25 + 50i,
25 + 50j) um and VSS pads at (50 + 50i, 50 + 50j) um in block coordinates,
keeping only the pads that lie wholly inside the die, which gives 24 VDD
pads and 20 VSS pads. The worst pin in that estimate is the egress bank at
the east end of each lane, about 50 um from the nearest VSS pad. The
estimate was not repeated on the floorplan with the egress banks in two
stacks. The macros drew 3 mW for each ``fakeram_256x64`` and 2 mW for each
128x64 macro, on top of their Liberty power (estimates).

In both sign-offs the worst pins are a session table macro of lane 0 (VDD)
and a descriptor store macro of lane 1 (VSS), whose stated power does not
change with clock gating, so the drop stayed where it was. The sign-off figure assumes an ideal supply at every
M9 strap, so the drop of your grid and bumps down to those straps adds to
it, and the 2% limit must be shared between the two. Your bumps should be no
farther apart than 50 um on each rail over the block. A coarser bump grid
was not analysed, and neither was the bump model run at the workload's
power.

Clocks
------

``core_clk`` (1.000 ns) enters on the west edge and ``mac_clk`` (1.280 ns,
781.25 MHz) on the east edge. The two clocks are asynchronous. They meet
only at the egress buffer of each lane, through Gray-coded pointers and
reset flags in synchronizers of two to five stages, and the block bounds
those paths itself. No path from a port crosses between them, so you can
declare the two clocks asynchronous at the chip level, and the block needs
no phase relation between them. If you time the block flat from its
netlist, keep the block's own bounds on the crossing paths (the
``set_max_delay -ignore_clock_latency`` lines of the hand-off SDC) rather
than a clock group, which would remove them.

Each clock has one tree built from LVT buffers, with wires on M5 to M7, and
its clock gates are ``ICGx3_ASAP7_75t_L`` cells (300 on the final layout,
292 on ``core_clk`` and 8 on ``mac_clk``).
The clock-pin slew limit is 60 ps at every corner in both modes, stated in
each mode's constraints as ``set_max_transition -clock_path``, and the tree
is built to 50 ps to leave room for routing and extraction. Every input, the
clock ports included, is timed as driven by a ``BUFx4_ASAP7_75t_L``, so your
clock driver must give a slew at the port no worse than that cell would.

Every register group that holds its value under an enable is clocked
through a clock gate, and the gates pass every edge while ``scan_en`` is
high. The specification (Floorplan and clocking, Clock gates) lists each
gate with its enable, and each ungated register group with its reason.
Because a gate sits at the root of its own subtree, the flops below it are
clocked later than the gate by that subtree's insertion delay. That is
part of the figures below, so you need not allow for it at the chip level.

Each macro clock pin is driven alone by a leaf buffer of the register
tree, placed beside the pin, and the tree builder balances it with the
registers. Where a macro's inputs keep at least 100 ps of setup at SS after
the tree, its leaf is fed one level higher, so that the macro is clocked
about one buffer stage ahead of the registers that drive it. In release 1.1
the pins hung on copies of the nearest leaf, and
the 20 that were more than 20 um from it were clocked about one stage after
their registers.

The table gives each tree's insertion delay from its clock port to the
register and macro clock pins, and its skew as the spread between the
earliest and the latest of them. Each pin's delay is taken midway between
its early and late arrival, without the derate. The sinks are the flops
(30,319 on ``core_clk``, 786 on ``mac_clk``) and the macro clock pins (24
and 8). The mean is over all those pins, and the last column gives the skew
over the flops alone. The figures are from ``make clock-check`` in the
eighth sign-off, on the layout of commit ``fb08fdb`` (final DEF sha256
``b65ab42c``) with sign-off's parasitics of that layout.

=========  ======  =========  ==========  =========  =========  ===========
Clock      Corner  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)  Skew, flops
                                                                (ps)
=========  ======  =========  ==========  =========  =========  ===========
core_clk   SS      356.9      372.4       412.8      55.9       30.3
core_clk   TT      271.0      282.4       312.4      41.4       24.2
core_clk   FF      221.0      231.6       257.7      36.7       22.4
mac_clk    SS      161.4      164.4       211.0      49.6       5.9
mac_clk    TT      121.0      122.7       157.9      36.9       4.1
mac_clk    FF      97.1       99.1        127.5      30.4       4.3
=========  ======  =========  ==========  =========  =========  ===========

The clock gates put a level of the tree between most flops and their clock
port, so the mean insertion delay at SS is 44 ps longer on ``core_clk`` and
23 ps longer on ``mac_clk`` than in release 1.0 (328.6 ps and 141.1 ps). The
latest sinks of each clock are macro clock pins behind a repeater (for
``mac_clk`` the read clocks of the egress banks), which is why the skew over
all pins is well above that over the flops alone. The insertion delay moves
with every clock tree, so take the figures of the layout that you receive.

Port budgets
------------

Every command, timestamp and egress port is registered at the boundary with
no logic between the port and its flop, except ``eg_tready``, which steers
the egress output register in the same cycle. Each budget is the share of
the clock period that lies outside the block. It is counted from the mean
arrival of the clock edge at the block's registers, not from the clock port.
At SS the mean arrival of ``core_clk`` is 372.4 ps (eighth sign-off, table
above), so data on a command input with its 450 ps budget must reach the
port within 822.4 ps of the edge at the ``core_clk`` port.

=========================================  =====  ========  ==========  ==========
Ports                                      Dir    Clock     Max (ps)    Min (ps)
=========================================  =====  ========  ==========  ==========
``cmd_tvalid``, ``cmd_tdata``,             in     core_clk  450         0
``cmd_tkeep``, ``cmd_tlast``
``cmd_tready``                             out    core_clk  450         0
``ts_value``                               in     core_clk  550         0
``eg_tready``                              in     mac_clk   510         0
``eg_tvalid``, ``eg_tdata``,               out    mac_clk   510         0
``eg_tkeep``, ``eg_tlast``
``core_rst_n``                             in     core_clk  500         0
``mac_rst_n``                              in     mac_clk   640         0
``scan_en``, ``test_mode``                 in     both      500, 640    0
``scan_in``, ``scan_out``, chains 0 to 39  in,    core_clk  500         0
                                           out
``scan_in``, ``scan_out``, chains 40, 41   in,    mac_clk   640         0
                                           out
=========================================  =====  ========  ==========  ==========

For an input, your data must reach the port no later than the maximum after
the edge reaches the block's registers, and must not change before that
edge arrives. For an output, the port is valid no later than the period
less the maximum after the launching edge at the block's registers (550 ps
for ``cmd_tready``, 770 ps for the egress outputs). Your path from the port
to the capturing register, with its setup, must then fit within the maximum,
with the capturing edge taken at the block's mean arrival. Every output is
timed into a 10 fF load. In the shift mode every port has half of its
clock's 10 ns period.

The specification gives each port a budget counted from the mean clock
arrival at the block's registers: 450 ps for the command inputs and
``cmd_tready``, 550 ps for ``ts_value``, 510 ps for ``eg_tready`` and the
egress outputs, and half the period for every other port and for every port
in shift mode. The committed constraints set these against the register
whose clock arrival lies nearest that mean at every corner.

A hand-off constraints file gives the same budgets as plain delays from the
clock ports, so that it stands alone. Each port delay is the budget shifted
by the reference register's clock arrival at that corner, with the
on-chip-variation derates applied:

==================  ======================================
Delay               Value in the file
==================  ======================================
input, ``-max``     budget + late arrival
input, ``-min``     0 + early arrival
output, ``-max``    budget - early arrival
output, ``-min``    0 - late arrival
==================  ======================================

The head of each file names the reference register of each clock and its
early and late arrival. In the SS file of the hand-off from the layout of
commit ``fb08fdb`` (release 1.1), ``core_clk`` arrives at its reference
register between 346.358 ps and 398.501 ps, so the command inputs get
``-max`` 848.501 ps and ``-min`` 346.358 ps, and ``cmd_tready`` gets
``-max`` 103.642 ps and ``-min`` -398.501 ps (release 1.0's layout: 301.117
ps and 352.292 ps). At the top, count these delays from the clock edge at
the block's clock port. Because the arrivals differ by corner, use the file
of the corner that you time, with that corner's timing view and parasitics.

The clock periods, uncertainties, case analysis, derates, driving cells,
loads and timing exceptions are those of the committed constraints, and each
exception keeps the comment that gives its reason. The file ends by setting
every clock propagated, because the block's tree is built.

A delay from the clock port shares no clock path with the register that
launches an output, so the output paths lose the clock reconvergence credit
that they had against the reference register. The hand-off files are
therefore a few picoseconds pessimistic on outputs. On the hand-off from the
layout of commit ``8b39eb1``, the worst output slack is 14.1 ps of setup and
5.1 ps of hold lower at SS than with the committed constraints (9.1 ps and
2.6 ps at FF). Inputs and the paths inside the block time exactly as with
the committed constraints.

``make handoff`` reads each file back with ``order_encoder.v``, the kit's
Liberty and the parasitics of its corner, and stops on any warning while the
file is read (an unknown command, or a name that matches nothing), on an
unconstrained endpoint, and on any slack that is better than with the
committed constraints or worse by more than the reference register's spread
between early and late arrival. It then prints the worst setup and hold
slack of each clock and of the port paths at each corner and mode.
``make handoff-test`` shows the read-back failing on a file with an unknown
command, on one with a port name that matches nothing, and on one without
the output delay of ``cmd_tready``, and the abstract stopping on a layout
without the keep-out's routing blockages. Inputs that drive nothing inside the
block (``cmd_tkeep``, which the specification leaves unread) are listed and
not counted as open endpoints.

The two reset ports are asserted asynchronously and reach only their
synchronizers. Each is bounded to one period of its own clock from the port,
and its hold check is dropped, so you can drive them from any clock or from
none. ``scan_en`` and ``test_mode`` are held constant in each mode.

Resets
------

Each clock domain has its own active-low reset, ``core_rst_n`` and
``mac_rst_n``. ``mac_rst_n`` acts at once when asserted and is released
through a two-flop synchronizer, so the ``mac_clk`` logic leaves reset at
the second ``mac_clk`` edge after the port rises. ``core_rst_n`` acts at
once only on ``cmd_tready`` and the handshake flags ``core_up`` and
``core_ack``; the rest of the core logic clears at the fourth ``core_clk``
edge after the port falls and leaves reset at the third ``core_clk`` edge
after it rises. While ``test_mode`` is 1 both synchronized resets are held
released.

You must follow these rules:

* At power-up, assert both resets so that they overlap, with both clocks
  running, each for at least 4 cycles of the slower clock (5.12 ns with
  ``mac_clk`` at 1.280 ns). They can be released in either order.
* Afterwards, either reset can be asserted alone at any time, for at least
  the same length. Both clocks must keep running through a reset of either
  domain.
* The resets can overlap in any way, and either can be asserted again while
  the block is still recovering from the other.

A reset clears every control register of its domain. Data registers and the
memories have no reset, so the descriptor store and the session table are
undefined after power-up until configuration packets write them. Every
template directory entry is invalid after a ``core_clk`` reset. The
specification (Resets) derives the minimum length and gives the handshake
that clears each lane's egress buffer on both sides.

=====================  ==================================  ==================================
Port                   Reset of core_clk                   Reset of mac_clk
=====================  ==================================  ==================================
``cmd_tready``         low during the reset and until      unchanged until a lane closes,
                       every lane opens                    then low until it opens
command inputs,        ignored while ``cmd_tready`` is     ignored while ``cmd_tready`` is
``ts_value``           low                                 low
``eg_tvalid``          high through a started message to   low during the reset, then low
                       its end, then low until a new       until a new message is published
                       message is published
``eg_tdata``           as ``eg_tvalid``                    undefined during the reset and
                                                           until the next message
``eg_tkeep``,          as ``eg_tvalid``                    low during the reset
``eg_tlast``
``eg_tready``          takes the started message           no effect during the reset
``scan_out``           low                                 low
=====================  ==================================  ==================================

After a ``core_clk`` reset alone, the lanes open about 9 core cycles after
the port is released if the egress is idle. Otherwise they wait until the
started message's last beat has been read from the buffer (up to two beats
can still wait on the port). After a ``mac_clk`` reset alone, or both
resets, an idle lane opens about 14 core cycles after the later release. A
``core_clk`` reset loses the records in the lanes and every message
published but not yet started. A ``mac_clk`` reset cuts off the message on
the port and loses every message published but not sent, and the message
being written.

Scan
----

Every flop except the four reset synchronizer flops that the reset ports
clear is on a scan chain, and no chain mixes the clocks. The chains are
numbered from west to east, every ``core_clk`` chain ahead of the
``mac_clk`` chains. The figures are from the stitch of the layout of commit
``707638f``, which the tenth sign-off judged (final DEF sha256
``122f1fef``).

========  ========  ==================================  ======
Chains    Clock     Flops a chain                       Flops
========  ========  ==================================  ======
0 to 39   core_clk  823 (822 in chains 0 and 20)        32,918
40, 41    mac_clk   392                                 784
========  ========  ==================================  ======

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
100 MHz. A full load takes 823 shift cycles. The reset ports may take any
value while ``test_mode`` is 1. The scan flops have only an inverted output,
so each bit is inverted once at every flop. A chain of even length returns
the bit that entered it, and the chains of 823 flops return it inverted. Each ``scan_out`` is the chain's last flop gated by ``scan_en``,
so it is low whenever ``scan_en`` is low. ``scan_en`` reaches the flops and
the clock gates through a buffer tree, and every clock gate passes the clock
while it is high.

Chip-level test generation reads the chain order from ``scan_chains.txt``
in the hand-off (``build/handoff/scan_chains.txt``). The chains are stitched
by location after the first placement and ordered again once the clock tree
is built, so that neighbours share a leaf buffer of the tree wherever the
placement allows. The clock tree stage writes the final order to
``build/pnr/scan_chains.txt``, and no later stage changes the chains.
``make handoff`` copies that file beside the netlist, and stops if it is
newer than the final layout, because it would then belong to a layout that
was not finished. Release 1.1's hand-off does not carry the file, so for
that release you take it from the build that made the hand-off.

Each chain starts with a line ``chain N CLOCK FLOPS scan_in[N]
scan_out[N]`` and lists its flops below it, one a line, in shift order: the
first flop takes ``scan_in[N]`` and the last drives ``scan_out[N]``. A flop
is named as in the layout database, with a backslash before each bracket
(``g_lane\[1\].u_lane.u_directory.version_q\[359\]$_DFFE_PP_``). Drop the
backslashes to find it in the hand-off netlist. Where a flop has a scan mux
in front of it (the asynchronous-reset flops), the mux's ``A2`` input takes
the scan data. The order changes with every layout, so use only the file of
the hand-off whose netlist you have.

On the clock tree stage of commit ``d7a66dc``, run on release 1.1's placed
layout, 29,106 of the 31,059 links join two flops under the same leaf
buffer, against 12,915 in release 1.1's order, and ``make scan-sim``
shifted all 42 chains in the new order on a netlist written from that
stage.

In the tenth sign-off, ``make scan-sim`` shifted all 42 chains (33,702
flops) through on the final netlist of the layout of commit ``707638f``, in
the simulator, and checked each chain's length and order against the file.
Capture was not simulated and no pattern set or fault coverage exists. No
mode times a change of ``scan_en`` or ``test_mode``, because each mode holds
them constant. You must therefore change them only while the clocks are
stopped or slow enough for the scan enable tree to settle.

Memories
--------

Each lane holds 11 SRAM macros, 22 in the block, all of the current memory
release. Lane 0's macros stand along the south edge and lane 1's along the
north edge, in data-flow order from west to east. The four egress banks of
each lane stand in two stacks of two at its east end. The west stack faces
east and the east stack faces west, so that every bank's pins face the
channel between them.

=================  ========================  =====  ===================  ==========================
Use                Macro                     Count  Size (um)            Clocks
=================  ========================  =====  ===================  ==========================
Descriptor store   ``fakeram7_128x64``       4      16.720 by 21.600     ``clk`` on core_clk
Staging            ``fakeram_256x64``        8      16.720 by 42.000     ``clk`` on core_clk
Session table      ``fakeregfile_128x64``    2      8.360 by 33.600      ``wclk``, ``rclk`` on
                                                                         core_clk
Egress buffer      ``fakeregfile_128x64``    8      8.360 by 33.600      ``wclk`` on core_clk,
                                                                         ``rclk`` on mac_clk
=================  ========================  =====  ===================  ==========================

The macros have no layout in the block's GDS. Each stays an empty cell of its
own name, which you fill from the memory release's views when you merge the
chip's GDS.

The configuration spaces are written only by configuration packets on the
command stream (template ID 255) and cannot be read back. The staging and
egress buffers have no address outside the block.

=====================  ============  ========  ==========================================
Space                  Addresses     Width     Storage
=====================  ============  ========  ==========================================
Descriptor store       rows 0-127    128       two ``fakeram7_128x64``, slots 0 and 1 in
                                               the first, slots 2 and 3 in the second
Template directory     0-63          44 bits   flops
Session table          0-127         64        one ``fakeregfile_128x64``
=====================  ============  ========  ==========================================

Each lane has its own copy of every space, selected by the session ID of the
configuration packet. The packet formats are in the specification
(Configuration packets).

Technology set-up
~~~~~~~~~~~~~~~~~

The memory release withdraws the ``fakeram7_256x256`` shape. The set-up
script ``scripts/setup_kit.py`` copies the ASAP7 views that the flow reads
into a folder of their own, without that shape, and records each file's
source and checksum in ``manifest.json``. Every later step reads only that
copy. You run it, with the staging check that follows, by::

    make kit

which runs ``scripts/setup_kit.py --out build/kit`` and then
``scripts/check_staging.py --kit build/kit``. The script takes the kit from
``$FLOW_HOME/platforms/asap7`` unless you give ``--platform``. Note that it
deletes the output folder before it copies, so never point ``--out`` at a
folder of your own.

The set-up stops with an exit status of 1 and one of these messages:

* ``setup_kit: no ASAP7 platform at PATH``, when the kit's technology LEF is
  missing,
* ``setup_kit: the kit lacks FILES``, when a view that the flow needs is
  missing,
* ``setup_kit: withdrawn view PATH in the copy``, when the withdrawn shape
  reaches the copy.

The staging check then fails with ``check_staging: FAIL`` if the copy or its
manifest holds the withdrawn shape, if the staging macro's LEF and Liberty
disagree or are not 256 words of 64 bits, if the RTL names the withdrawn
shape or a staging buffer is not four ``fakeram_256x64`` banks, or if a flow
file names a macro that the copy does not hold. ``tests/test_check_staging.py``
shows it failing on a withdrawn view in the copy, on the withdrawn shape in
the RTL or in a macro list, and on a staging buffer of three banks or of
another shape.

Hand-off views
--------------

In the names below, ``CORNER`` is one of the kit's corners ``SS``, ``TT``
and ``FF``, and ``MODE`` is ``func`` or ``shift``.

===========================================  ==================================================
File                                         Contents
===========================================  ==================================================
``order_encoder.gds``                        layout of the block, the cell layouts merged in
                                             (the SRAM macros are empty cells)
``order_encoder.lef``                        abstract: outline, pins, obstructions, supply pins
``order_encoder.v``                          netlist of the final layout, for timing and
                                             simulation, without fill and tap cells
``order_encoder.physical.v``                 the same netlist with the fill and tap cells, for
                                             LVS
``order_encoder.CORNER.lib``                 timing view of the functional mode
``order_encoder.CORNER.rcx_patterns.spef``   sign-off's parasitics of the routed wires
``order_encoder.CORNER.MODE.sdc``            stand-alone constraints of the mode at the corner
``pin_order.csv``, ``pin_order.rst``         every signal pin with its edge, position, layer
                                             and width (also the Stitchwort-ENC pin order
                                             document)
``scan_chains.txt``                          scan chain order: each chain's clock, length and
                                             ports, and its flops in shift order (Scan)
===========================================  ==================================================

``build/handoff/work`` holds the logs of each step. The technology set-up is
``scripts/setup_kit.py``, and the memory map is in the specification
(Configuration packets).

Pin order
---------

The Stitchwort-ENC pin order document lists every signal pin by name and by
edge. It is generated from the final layout, and sign-off holds the
committed copy equal to the one that ``make handoff`` builds, so it changes
with every layout change that moves a pin.

Abstract
--------

The outline is the die of the specification (Floorplan and clocking). The
block's footprint is that rectangle without the 25 um by 25 um keep-out at
its south-west corner, given as two rectangles on the ``OVERLAP`` layer in an
``OBS`` statement of their own, so that you can place the monitor's cells in
the corner.

Pins sit on M4 on the west and east edges and on M5 on the north edge, and
none lies in the keep-out. Signals of the block use M1 to M7, so each of
those layers is obstructed over the block except a 1 um ring along the
edges, where the abstract keeps the block's own shapes so that the pins can
be reached from outside. The block has no cell and no shape on M1 to M4 in
the keep-out, and the abstract leaves those layers open there, so you can
wire the monitor in the corner and reach it from the west and south edges.
M5 to M7 stay obstructed over the keep-out, because the block's M5 and M6
straps, its supply via stacks and its signal wires cross it. ``make
handoff`` stops if any pin or shape of the block on M1 to M4 lies in the
keep-out.

===========  ==================================  ===========================
Layers       Over the block                      Over the keep-out
===========  ==================================  ===========================
``OVERLAP``  footprint                           not covered
M1 to M4     obstructed inside the 1 um ring     open
M5 to M7     obstructed inside the 1 um ring     obstructed
M8, M9       supply pins (the mesh straps)       supply pins
===========  ==================================  ===========================

The ASAP7 technology LEF leaves the ``OVERLAP`` layer commented out, so you
must define it in yours (``LAYER OVERLAP`` with ``TYPE OVERLAP``) to use the
corner. Without it, OpenROAD drops the footprint with a warning and takes
the block as the full rectangle, but keeps every obstruction on the signal
layers. Note also that not every legalizer reads the footprint.
OpenROAD's detailed placement keeps cells in the corner, while the
legalizer of the layout tool that built the block moves them out of it, so
check where your monitor's cells end up, or place them fixed.

``make handoff-test`` reads the abstract back in OpenROAD with a copy of the
technology LEF that defines ``OVERLAP``, places it as a fixed block in a
small die, legalizes two inverters in its keep-out and wires them there on
M2 and M3 with no routing violation. It also reads the abstract with the
kit's own technology LEF and checks that every signal layer keeps its
obstructions. Both cases passed on the layout of the ninth sign-off (final
DEF sha256 ``816aaafc``), where the final DEF and the GDS also hold no shape
on M1 to M4 or on the vias below M5 in the keep-out (the run record Abstract
keep-out).

The supply pins ``VDD`` and ``VSS`` are the straps of the block's mesh,
1.6 um wide every 8 um for each supply, on M8 (east to west) and on M9 (north
to south). The chip's grid must connect to them, because the block's own
grid stops there. The block's static drop was computed with each rail fed at
bumps 50 um apart, each a 16 um pad over the M9 straps. Feed the block at
least that well.

Estimates
---------

The kit gives each macro a typical Liberty view only. Every timing figure
through a macro, at SS and FF as at TT, rests on that view, with the derate
on the macros widened to 10% to cover it. The SS and FF timing views of the
block and the block's power and drop figures are therefore estimates where
they involve the macros.

The kit has one RC rules file, so the three SPEF files come from the same
extraction and differ only a little. They are not slow and fast RC corners.

The macros' power in the drop analyses is the stated figure per macro on
top of the typical Liberty power, which is itself an estimate.

The SPEF files are sign-off's own parasitics of the released layout,
extracted with that rules file and sign-off's via resistances, and the
timing views are written on them. The hand-off checks that sign-off's
report names the same final DEF before it takes them. Release 1.0's views
came from an extraction of their own that left out the via resistances,
and read up to 5.3 ps more ``core_clk`` setup slack at SS than sign-off.
On release 1.1's layout (release run) the views, written and read back
with the timer settings that match sign-off's timer, read ``core_clk`` setup
at SS 1.3 ps above sign-off and hold equal to it at every corner.

What was not run
----------------

The release run of 1.1 (the run record Release 1.1, from an empty build at
commit ``7594ef2``) gave SIGNOFF PASS with the release bars and nothing
pending, on the clock-gated layout (final DEF sha256 ``b65ab42c``), and
``make handoff`` built the views on that layout in the same build, with
sign-off's parasitics, and read back all six constraints files clean.
Release 1.0's views still build from commit ``594fc2a`` (the run record
Release 1.0). These points stay open or were not checked:

* The east egress stack's read data still run round the macro to the
  ``mac_clk`` output registers, which the placement puts east of the stack.
  The macro check passed on all 22 macros in the release run.
* Sign-off ran the full DRC deck on 137 of the die's 682 windows, drawn by
  its seed, so part of the die may never have been checked against the deck.
* The macros have no layout, so DRC and LVS saw them only as their LEF pins.
* The drop was not analysed at the chip's real bumps, nor at the workload's
  power with a bump model. Sign-off does not judge current density.
* Hold at FF has about 10 ps of margin (+10.1 ps in the eighth sign-off).
  Timing across the block's ports with the chip's own paths is left to you.
* The worst slew of any pin is 0.310 ns at SS, against the 0.32 ns limit.
* Capture in scan mode, pattern generation and fault coverage were not run.
* No chip-level run has read the hand-off views yet. Their read-back reads
  ``core_clk`` setup at SS 1.3 ps above sign-off, from a slew that the two
  timers carry differently out of one gate (the run record Release 1.1,
  Hand-off views).
* The slews of the scan enable tree are seen only by sign-off's electrical
  check, because both modes hold ``scan_en`` constant.
