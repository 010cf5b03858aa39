Third sign-off
==============

The third whole sign-off ran on layout run 7 with the ECO of commit
``215c704`` (scan enable trunk nets split), judged at commit ``9a1c693`` by
``make signoff-record`` (``signoff run signoff/order_encoder.toml -j 4
--record``). It started at 10:44 and ended at 13:21, beside a CI run in a
fresh clone for its first half hour. Its figures are in ``runs/signoff.csv``
and an excerpt of its report is in ``runs/excerpts/third_signoff.txt``.

The layout
----------

Since the second sign-off, which ran on a build from an empty folder at
``a9fbdd3``, only the ECO script and the sign-off configuration have changed
among the design, constraint and flow files. ``make`` therefore kept that
build's stages up to the finished route and ran the ECO and the GDS merge
again. The final DEF came out identical to the candidate that the electrical
check alone had passed before (sha256 ``eb183d27...``, the same in both
folders), so the layout is the one that a clean build of this commit gives.

Results
-------

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record having nothing to judge::

    SIGNOFF PASS order_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    electrical  pass  slew/func/SS: 0 pins over; worst ...u_fetch.u_store.rdata[110]$_DFF_P_/SE 0.3026 ns (at most 0.32)
    slack       pass  setup/func/SS: 0.009399 ns, ...u_select.base_q[1] to ...u_fetch.held_count_q[2]
                      hold/func/FF:  0.009074 ns, ...u_byte_aligner.out_data_q[212] to the next scan flop's SI
    ir          pass  drop/VSS: 0.40971 % (at most 2), 2.87 mV at lane 1's session table regfile
    drc         pass  drc_violations 0, drc_stock_markers 139228
    figures           power_mw 176.85  wire_length_um 1.3344e+06  cell_area_um2 24233

The scan enable trunk, which failed electrical on 18 pins at SS in the second
sign-off (worst 0.4723 ns), now reads no pin over the limit at any corner. The
worst slew at SS is a scan flop's SE pin at 0.3026 ns, 17 ps under the limit.
Setup (+9.4 ps) and hold (+9.1 ps) moved by less than a picosecond.

What the run did not judge
--------------------------

The DRC deck ran on 137 of the die's 682 windows, which sign-off draws by its
seed, so about a fifth of the die was checked against the full deck. The
139,228 markers found there lie in 16 rules that stock blocks break too, and
are not judged. Three more draws of the drc check alone on the same GDS
(``signoff run --only drc --seed N`` for N of 2, 3 and 4, 23 to 33 minutes
each) passed too::

    seed 2  PASS  drc  3 of 3 items passed, 139734 markers in 15 stock-block rules
    seed 3  PASS  drc  3 of 3 items passed, 138949 markers in 15 stock-block rules
    seed 4  PASS  drc  3 of 3 items passed, 137832 markers in 15 stock-block rules

Each draw ran on 137 windows. The draws may overlap, and the command does not
say which windows it drew, so the share of the die that the four draws
covered together is not known. It is at least a fifth and at most 548 of the
682 windows. The SRAM macros have no layout, so DRC and LVS take them as
their LEF pins, and timing, power and IR drop through them rest on their
typical-only views (estimates). Sign-off's mutant run left the same three
survivors as before (``rtl/assembly.sv`` line 73, ``rtl/byte_aligner.sv``
lines 86 and 99), within its bars.

Own checks on the same layout
-----------------------------

``make signoff-checks`` ran first in the same command::

    scan-sim: 42 of 42 chains pass, 31101 flops
    xcheck: rtl: PASS, synthesized: PASS, layout: PASS
    check: macros: FAIL 1 faults ... u_egress.g_bank\[1\].u_regfile.u_regfile has its logic behind it, at x 264.5 um
    layout-check: 8 passed, 1 failed, 0 not listed
    SLVT share 0.0%, within 25%

The macro item stays open in ``signoff/pending``. The block is therefore
signed off by the sign-off command but has one own check open.

Before and after
----------------

=================================  ====================  ====================
Figure                             Second sign-off       Third sign-off
=================================  ====================  ====================
Verdict                            FAIL (electrical)     PASS
Slew pins over the limit at SS     18                    0
Worst slew at SS                   0.4723 ns             0.3026 ns
Setup slack at SS                  +9.3 ps               +9.4 ps
Hold slack at FF                   +9.1 ps               +9.1 ps
Static IR drop                     0.41%                 0.41%
Power, workload at TT              176.9 mW              176.9 mW
Stock-rule DRC markers             139,171               139,228
=================================  ====================  ====================
