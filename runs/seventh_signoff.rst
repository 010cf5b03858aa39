Seventh sign-off, on the clock-gated layout: stopped
====================================================

The seventh whole sign-off ran ``make signoff-record THREADS=4
SIGNOFF_JOBS=6`` in a fresh clone of commit ``e1a48ba``, with ``build/``
linked to an empty folder. It rebuilt the layout of layout run 16 exactly
(final DEF sha256 ``8a0e17d6``, the same as in the working build), ran the
project's own checks and most of sign-off, and was then ended by a shutdown
of the machine while sign-off's power check ran. Sign-off writes its report
only at the end of a run, so no ``report.json`` and no recorded figures are
left; the build folder was lost with the machine. What is written here was
read from the run's log while it ran.

What was seen
-------------

The project's own checks all passed: scan shift (42 of 42 chains), the
unknown-output check, the final layout checks (9 of 9, the macro check on
all 22 macros included) and the rebuilt pin order.

Sign-off printed a pass for lock, rebuilt, size, design, bench, structure,
coverage, equiv, rtl, placement, gatesim, mutants, lvs, drc, grid,
parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc. Among its figures:

==================================  =================================================
Figure                              Value
==================================  =================================================
Setup at SS                         +91.9 ps (``core_rst_n`` recovery at the reset
                                    synchronizer), +92.0 ps register to register
Hold at FF                          +10.1 ps
Enables of the new clock gates      +181 ps or more at SS; any gate +128.7 ps or more
Mutants                             29 of 30 caught and one equivalent; 20 of 20 in
                                    control logic and one equivalent
Cells                               125,036 synthesized, 152,546 final
Cell area                           23,982 um2
==================================  =================================================

Two checks failed:

* ``crossings``: the qualified crossing of the message length entries into
  ``mac_clk`` still named the entries ``entry_bytes``, which the gated
  egress write side had renamed to ``g_entry[*].entry_q``, so sign-off
  found 15,904 crossings that no entry listed. Commit ``8f005d0`` names the
  new registers, and ``signoff run --only crossings`` on this layout then
  passed 5 of 5.
* The clock tree check (``make clock-check``, run early on the layout's own
  parasitics while sign-off ran) read 84.6 ps of slew at SS on macro clock
  pins, with 8 pins over the 60 ps limit. Behind the clock gates the free
  tree ends in small leaves, and the copy that the tree stage puts beside
  each macro clock pin copies its leaf's buffer, here a BUFx4. Commit
  ``54613a6`` makes every copy at least a BUFx12; the clock tree stage then
  read no macro clock pin over 50 ps (layout run 17).

Not seen
--------

Sign-off's power, IR drop, macro, routing and goals checks had not reported
when the run was ended, nor had the clock tree check and the timing report
on sign-off's parasitics. The eighth sign-off repeats the whole run on the
layout with both fixes.
