Mutant survivors
================

Sign-off's mutant run leaves three mutants alive, all in lane 1 and all
within its bars. For each one the consumers of the changed signal were
followed to the ports. None of the three can be seen in port behaviour that
the specification defines, so the bench gets no new case for them. Each one
is instead proved invisible on its unit by ``make survivor-proofs``
(``scripts/survivors.py`` with the jobs in ``tests/formal``), which CI runs.
Each mutated RTL was also run through all nine bench runs in Verilator, and
every run passed, as it does on the real RTL.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 28 36 30

   * - Mutant
     - Change
     - Why no legal test can see it
     - Proof
   * - 3
     - ``rtl/assembly.sv`` line 73: bit 2 of ``pass_offset[30]`` stuck at
       0 in the value byte sum of destination byte 30 (bit 152 is element
       30, bit 2).
     - The value byte is read only when byte 30 takes a sequence number or
       timestamp. Its offset is then ``0 - dst[4:0]``, and template rules 2
       and 5 (``len`` = 8, ``dst[4:0] + len <= 32``) leave ``dst[4:0]`` at
       23 or 24, which gives 9 or 8. Bit 2 is 0 in both. The template check
       refuses every other row, so the mutant is unreachable from any input.
     - ``value_byte_offset``: on the select stage, every used slot held to
       the check's slot rules, byte 30 in sequence or timestamp mode never
       has offset bit 2 set (k-induction). Both modes are reached, and
       without the rules the bit is set at once.
   * - 16
     - ``rtl/byte_aligner.sv`` line 86: bit 2 of ``32'hffff_ffff`` inverted
       in ``end_bytes``.
     - For an end offset ``o`` of 1 to 29, the flush mask gains byte
       ``o + 2``. The flush writes the message's last beat at ``o``, the
       message length modulo 32, so that byte lies past the last valid
       byte, where ``eg_tkeep`` is low. Its value is undefined (interface
       guide, Egress streams), and the mutant only writes a 0 there in
       place of what the buffer held.
     - ``aligner_end_bytes``: the aligner against its mutated copy. Valid,
       final, index and data agree, and the masks differ only in bytes at or
       above the end offset of a final beat (k-induction). A final beat
       whose masks differ is reached.
   * - 111
     - ``rtl/byte_aligner.sv`` line 99: ``produce`` held true as the load
       condition of ``out_index_q``, ``out_data_q`` and ``out_mask_q``.
     - Those registers then load in idle cycles too. Every cycle with
       ``beat_valid`` high follows a ``produce``, where both versions load
       the same values. With ``beat_valid`` low the egress writer drives
       ``wr_valid`` low, so only the egress buffer's address, data and mask
       pins move while its write enable is low. ``wr_ready`` follows
       ``wr_index``, but the writer reads it only while it collects or
       starts a drain, when ``wr_index`` does not come from the aligner.
     - ``aligner_produce``: the aligner against its mutated copy. Valid and
       final agree, and index, data and mask agree whenever ``beat_valid``
       is high (k-induction). Outputs that differ while ``beat_valid`` is
       low are reached.

   * - 24
     - ``rtl/sync_cell.sv`` line 21: bit 0 of the reset value of the
       second stage of ``u_beat_read_sync`` in ``rtl/egress_write.sv``
       set (the beat read pointer seen as 1 in reset).
     - The stale value reaches only ``beat_read_q``, then ``free_q``, and
       each holds it for one cycle, so it is gone four edges after the
       reset ends. The write side takes nothing before ``write_up_q``
       rises, at the fifth edge at the earliest, because the
       acknowledgement passes its own four stages, which the reset
       cleared too. ``wr_ready`` is therefore low while ``free_q`` is
       wrong.
     - ``egress_write_beat_reset``: the write side against its mutated
       copy from any state, every output compared in every cycle
       (k-induction, smtbmc with z3). A state in which ``free_q`` differs
       is reached.

Runs
----

``python3 scripts/survivors.py rtl --mutant NAME --out DIR`` wrote each
mutated copy of the RTL. The copies change both lanes, which is the stricter
test because the lanes share no data path past the ingress. Each was built
in Verilator as sign-off builds the bench and run with every plusargs entry
of the design file.

============================  ==========================  ===================
RTL                           Bench runs                  Proof
============================  ==========================  ===================
as written                    9 passed, 0 failed
mutant 3 (``value_byte``)     9 passed, 0 failed          pass, k-induction
mutant 16 (``end_bytes``)     9 passed, 0 failed          pass, k-induction
mutant 111 (``produce``)      9 passed, 0 failed          pass, k-induction
============================  ==========================  ===================

The proofs are seen to fail on bad inputs (``tests/test_survivors.py``, in
``make test``): the end-mask job with the whole mask compared fails at its
first final beat, so the proof does see the mask, and the offset job with the
template check's slot rules dropped fails at once.

``signoff run signoff/order_encoder.toml --only bench,mutants -j 4`` on the
same sources gave::

    PASS  bench        13 of 13 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 561 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The same three mutants survive there. Sign-off does not decide them on the
whole block, so they stay on record as proved unseen rather than killed.

Release 1.1
-----------

The clock gating of release 1.1 rewrote the aligner's output and
accumulator registers behind gates, so the two aligner mutants moved. The
end-mask change now sits at ``rtl/byte_aligner.sv`` line 99, and the
output load condition held true became the output gate's enable held true
(line 113, ``.enable(1'b1)``). ``scripts/survivors.py`` and the aligner
jobs in ``tests/formal`` follow them, and the jobs read the clock gate and
a model of its cell with the clock as a signal (multiclock) and doubled
depths. ``make survivor-proofs`` proves all three on the gated RTL, and
``tests/test_survivors.py`` still sees the weakened end-mask proof fail.

Sign-off draws its mutants from the design, so the gated RTL got another
draw. In the seventh sign-off (commit ``e1a48ba``) the mutant check passed
with 29 of 30 caught and one proved equivalent in all logic, and 20 of 20
caught in control logic with one proved equivalent. Mutant 3 was the only
survivor. The two aligner mutants were not drawn, and six of the drawn
mutants changed a clock gate's enable or clock, all of them caught.

Release 1.2
-----------

On the sources of release 1.2 the mutant check left two survivors beside
mutant 3.

Mutant 90 inverted ``!rst_n`` in the enable of the directory valid gate
(``rtl/template_directory.sv`` line 93). The gate then stays shut in a core
reset, so every entry keeps its valid bit, while the specification says that
each entry is invalid after reset and a record that names an invalid entry is
discarded. Every reset in the bench was followed by a full reload, so it
never sent a record for a template loaded only before the reset. The resets
case now does that after a core reset alone and after both resets. The first
record after each reset names such a template, and records for all three
stale templates follow on each lane beside a reloaded one. The mutant
encodes the first of them with the rows and session table that outlive the
reset::

    BENCH FAIL [7554291] core cycle 7554: lane 0 message 118 beat 0 mismatch

Mutant 24 is unseen at the ports and is proved so (table above). The proof
test swaps in the same reset change on the acknowledgement synchronizer's
last stage, which opens the write side early. That proof fails at step 1
on the copies' control state, and a copy of the job that keeps only the
output comparisons fails on ``core_up`` at step 3.

=============================  ==========================  ===================
RTL                            Bench runs, Verilator       Proof
=============================  ==========================  ===================
as written                     11 passed, 0 failed
mutant 90 (``valid_reset``)    10 passed, 1 failed         none, caught
                               (resets)
mutant 24 (``beat_reset``)     11 passed, 0 failed         pass, k-induction
=============================  ==========================  ===================

``signoff run signoff/order_encoder.toml --only mutants -j 4`` with the
new resets case gave::

    PASS  mutants      2 of 2 items passed, 470 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Mutant 90 is caught by the resets run there. Mutants 3 and 24 still
survive, because sign-off does not decide them on the whole block, and they
stay on record as proved unseen.

The four-state simulator (``make bench-sim``) fails the resets run on
mutant 90 both from reset and from a random start, and passes it on the RTL
as written. Its random run from reset still fails the egress read
assertion ``hold_while_stalled``, as before this change.
