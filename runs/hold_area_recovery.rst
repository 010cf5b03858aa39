Hold and area recovery
======================

Release 1.1 spent 12,469 of its 152,037 final cells on hold buffers. The
run record Hold buffer baseline found where they went: scan links whose
clocks split near the root (7,091 at the end), the macros' inputs (3,479),
and chains on the D nets that the functional path shares with the scan
path. This record follows the changes that take them back at their causes,
each judged at the clock tree stage against release 1.1's tree stage, and
then the whole flow to the final layout. Sign-off of that layout is in the
run record Ninth sign-off.

Every run below started from a placed database and ran ``flow/7_cts.tcl``
of the commit named, with four threads. The first five steps ran on release
1.1's synthesized netlist (``7594ef2``); the last two on the netlist with the
template directory's field and valid gates (finding 7 of the clock gating
review, merged at ``d098f22``). Figures are from ``make hold-census`` with
``CENSUS_LAYOUT`` set to each run's ``7_cts.odb`` (placement estimates at
SS), from the stage log for setup and the clock-pin slew, and from ``make
power-estimate``, which gives every input the same activity and so only
compares layouts of one netlist.

Tree stage
----------

=========================================  ========  ========  ========  ========  ========  ========
Figure                                     1.1       Macros    Early     Delay     Shift     All, new
                                                     on tree   macros    cells     delay     netlist
=========================================  ========  ========  ========  ========  ========  ========
Commit                                     7594ef2   7dda474   a042e18   f0f8c2f   b1f7db6   903cb0e
Hold buffers                               7,408     7,441     6,341     5,898     4,823     1,907
  on scan inputs alone                     3,243     4,714     4,709     4,467     3,550     170
  on macro inputs                          3,075     1,608     630       872       730       1,276
  on D nets behind scan muxes              38        28        27        29        0         0
  other                                    1,052     1,091     975       530       543       461
Hold buffer area (um2)                     593.2     581.7     491.0     370.3     304.7     135.8
Clock tree buffers                         2,642     1,780     1,778     1,778     2,729     2,152
Cells (no macros, fill or taps)            146,930   146,016   144,898   144,455   144,427   130,452
Cell area (um2)                            23,428.4  23,362.3  23,249.1  23,128.4  23,131.0  22,069.0
Setup at SS (ps)                           +59.4     +63.4     +70.9     +69.9     +71.0     +81.1
Hold at FF (ps)                            +10.0     +10.0     +10.0     +10.0     +9.9      +10.0
Clock pins over 50 ps at SS                0         0         0         0         0         0
Power estimate (mW, one activity)          223.5     221.2     222.8     222.2     221.5     237.8
=========================================  ========  ========  ========  ========  ========  ========

The "Shift delay" column also holds the data slew aim (``8d42129``), and its
run started from a placement that repaired to that aim, so its clock tree
and its scan links differ from the columns before it by placement as much
as by the change. The last column is the whole flow on the gated netlist,
the scan chains ordered in the tree included; the scan order alone, on
release 1.1's netlist, took the tree stage from 7,408 to 4,491 hold buffers
(run record Scan order after the clock tree). Its power estimate is not
comparable with the others, since the netlist differs.

What each change did:

* Leaving the macros' clock pins on their nets lets the tree builder drive
  each from a leaf of its own beside the pin, balanced with the registers.
  The tree came out with 862 buffers fewer, because release 1.1's copies and
  repeaters are gone and the builder clustered the leaves anew. The macros'
  input chains halved, but the new tree's leaves cost as many scan links.
* Feeding a macro's leaf from the net above its parent, where the inputs
  keep 100 ps of setup at SS, clocks it about one buffer stage early. On
  the gated netlist 10 of 24 such leaves put 56 to 77 ps of slew on the net
  above, so the stage puts those back (``903cb0e``) and 14 go early.
* The delay cells give the same delay in smaller cells: 5,427 of the 5,898
  hold cells were delay cells, mostly ``HB1xp67`` on 0.058 um2, and the hold
  cells' area fell from 491.0 to 370.3 um2.
  A delay cell that drives more than 5 fF or a macro pin gets a ``BUFx2``
  behind it (427 at this stage). Swapped for the buffer instead, they lost
  their delay and took 499 more hold buffers.
* Keeping the D nets behind the scan muxes from repair moves the shift
  path's delay onto the scan leg. On release 1.1's placement the worst ten
  functional paths that carried such delay gained 26 to 55 ps of setup at
  SS, and the worst setup path of the tree stage went from +59.4 to
  +77.4 ps.
* Ordering the chains by leaf, gate and subtree after the tree puts 29,495
  of the 31,059 links under one leaf, against 13,248 before, and leaves 170
  hold buffers on scan inputs.

Final layout
------------

``make gds THREADS=4`` at ``903cb0e`` rebuilt every layout stage from the
floorplan on the gated netlist (final DEF sha256 ``816aaafc``). A run of the
same flow without the scan order (``d098f22``, the gated netlist with the
changes up to ``b1f7db6``) is beside it. Figures are from ``make hold-census`` on the
layout tool's extraction and from the stage logs.

=========================================  ====================  ======================  ================
Figure                                     Release 1.1           Without the scan order  Whole flow
=========================================  ====================  ======================  ================
Hold buffers                               12,469                10,598                  3,988
  inserted: tree, routing, ECO             7,408, 3,174, 1,887   6,482, 4,265, 1         1,907, 2,090, 0
  on scan inputs alone                     7,091                 8,313                   468
  on macro inputs                          3,479                 1,312                   1,549
Final cells                                152,037               139,353                 132,709
Cell area (um2)                            23,938.3              22,651.2                22,259.5
Worst slew of any pin at SS (ns)           0.352                 0.220                   0.213
Scan enable tree, worst slew (ns)          0.209                 0.202                   0.213
Setup at SS, layout tool (ps)              +79.8                 +99.7                   +112.3
Hold, worst corner, layout tool (ps)       +10.4                 +6.4                    +11.0
Global route congestion (tracks)           140                   106                     90
Router markers                             0                     0                       0
=========================================  ====================  ======================  ================

Release 1.1's column is the baseline's final table, on sign-off's SS
parasitics. Its ECO padded ends that met the 2 ps hold margin narrowly
(1,887 buffers); the ECO now repairs missing ends alone and added none.
The setup repair at routing takes out some buffers as well (202 in the
whole flow), so the stages' insertions add up to more than the final
count. Routing now adds more hold buffers than the tree stage, mostly on
macro data inputs and on the functional inputs of scan flops, where the
global routes' wires took hold slack that the placement estimate had
shown.

Hold buffers on the macros' inputs, by macro (release 1.1's final layout on sign-off's SS
parasitics, this flow's tree stage and final layout on the layout tool's estimate and extraction):

==========================  ==============  ==============  ==============
Macro                       1.1, final      Tree stage      Final
==========================  ==============  ==============  ==============
lane 0 egress g_bank[0]     122             0               0
lane 0 egress g_bank[1]     94              0               0
lane 0 egress g_bank[2]     138             0               0
lane 0 egress g_bank[3]     152             0               0
lane 0 store u_high         123             20              28
lane 0 store u_low          169             124             124
lane 0 staging g_bank[0]    18              28              28
lane 0 staging g_bank[1]    165             85              132
lane 0 staging g_bank[2]    210             20              68
lane 0 staging g_bank[3]    241             60              98
lane 0 session table        161             14              52
lane 1 egress g_bank[0]     240             135             135
lane 1 egress g_bank[1]     164             132             136
lane 1 egress g_bank[2]     180             124             124
lane 1 egress g_bank[3]     166             122             128
lane 1 store u_high         140             20              60
lane 1 store u_low          199             128             128
lane 1 staging g_bank[0]    8               0               0
lane 1 staging g_bank[1]    71              40              60
lane 1 staging g_bank[2]    231             104             122
lane 1 staging g_bank[3]    290             120             120
lane 1 session table        197             0               6
total                       3,479           1,276           1,549
==========================  ==============  ==============  ==============

Lane 0's egress banks, whose write clocks go one level early, need none.
Lane 1's stay with their registers, because the nets above their leaves
would have passed the tree's slew target, and keep about 130 each. The
descriptor stores stay with their registers by their setup, and their low
halves keep most of theirs.

Not done or open
----------------

* The tree-stage columns ran on placements that differ by the placement's
  own repair, so a column's change and the placement's draw are not
  separated; the per-commit figures in the commit messages say so where it
  matters.
* The tree stage cannot size the scan enable tree, because the placement
  estimate leaves out nets under case analysis (its sizing read 43 ps where
  the census reads 656 ps). The ECO sizes it on the extracted wires.
* The macros that stay with their registers (the descriptor stores, the
  session tables' read clocks and the leaves that would break the slew
  target) still take 1,549 hold buffers on the final layout, most on data
  inputs straight from flops, which need delay for the macros' flat 50 ps
  hold time.
