CI steps side by side
=====================

A CI run from a fresh clone took about 30 minutes, against an aim of 20.
``make ci`` ran its twelve steps one after another, the multi-threaded tools
among them at 4 threads, so the sign-off function checks (mostly the mutants) and the early sign-off on the
placed layout, at about 9 and 11 minutes, were added up with the rest. None
of the steps depends on the function checks, and the early sign-off needs
only the placed layout, which the flow reaches in about a minute and a half.

The steps now run side by side under ``make -j 4``, each as its own make call
at a pinned thread count, with its output in ``build/ci/steps``. The kit copy,
the synthesized netlist and the placed layout with its netlist are each
written by one step, and every step that reads them waits for it. The three
script tests became steps of their own. Sign-off's function checks and the
early sign-off got 6 threads. The early sign-off times two modes at three
corners, one session each, so 6 runs them all at once, where 4 ran them in
two rounds of about three minutes. Synthesis, the layout and the
equivalence jobs keep their 4 threads, so they do the same work as before.

Times
-----

Before, each step was run alone in a fresh clone of ``0d23de6``, one after
another as ``make ci`` ran them. After is one run of ``.ci/run`` in a fresh
clone of ``9d425f0`` with an empty home folder. The machine has 15 cores and
was shared with other jobs. Its one-minute load was 12 to 18 during the steps
before, and during the run after it was 2.2 at the start, 19.7 at its peak
(this run's own steps, mostly) and 6.6 at the end. Before, the placement step
left the placed netlist to the equivalence step, and the script tests were
one step.

=================  ==============  ============  =========  ==========
Step               Before (s)      After (s)     Threads    Threads
                                                 before     after
=================  ==============  ============  =========  ==========
kit                5               4             1          1
test               31              30            1          1
model-test         1               1             1          1
survivor-proofs    4               6             1          1
ci-function        550             483           4          6
synth              28              25            4          4
place              44              42            4          4
place-checks       5               6             4          4
layout-check       28              30            1          1
equiv              36              35            4          4
equiv-placed       43              36            4          4
test-place-checks  467 together    11            4          4
test-layout-check                  299           1          1
test-equiv-placed                  276           4          4
ci-early           644             523           4          6
Wall time          1,886 (sum)     597           n/a        n/a
=================  ==============  ============  =========  ==========

The kit copy, the tests, the model, the survivor proofs and both layout
checks give no tool a thread count and run one process at a time, before and
after. The longest chain is now the kit copy, synthesis, placement and the early
sign-off (594 s). Within the early sign-off the six timing sessions took
4.0 minutes side by side, then two audit sessions at the slow corner took
4.4 minutes, with the other four cores idle. The function checks ended
40 s before it. The closing lines of the run were::

    ci: ci-early PASS, 523 s
    ci: wall time 9.9 min
    ci: 15 passed, 0 failed

An earlier trial of the same make file, under more load from other jobs
(20 to 24), took 11.1 minutes. The peak memory of the whole run, read every
5 s over its processes, was 14.7 GB.

To see the smaller runner, a fresh clone of ``b463641`` ran with its
processes held to 8 of the 15 cores (``taskset -c 0-7``). Every step passed
in 13.1 minutes (787 s with the package installs), with the early sign-off
at 676 s, the function checks at 615 s and a peak memory of 14.3 GB. The
one-minute load of the whole machine was 4.8 at the start and 20.9 at its
peak.

A failing step
--------------

In a scratch clone of ``d250f55``, the synthesis script was made to read a
word that the command line does not give, so synthesis stopped with an
error. The step failed, the nine steps that need its netlist did not run, the
rest ran to the end, and ``.ci/run`` exited 2::

    ci: synth FAIL (exit 2), log in build/ci/steps/synth.log, 0 s
    synth              FAIL (exit 2)           0  4
    place              not run
    ci: 5 passed, 10 failed (9 not run)

The clock-gated design
----------------------

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``fb08fdb``, while
a whole sign-off ran on the same machine, failed one of its 15 steps in 8.4
minutes: the layout check's test caught 6 of 7 bad inputs, because the
floorplan now places the pins FIXED from the committed pin order and the
test's pin move looked only for PLACED, so its bad layout was the good one.
Commit ``3e72d01`` moves the pin in either form and stops if the move
changed nothing. A fresh clone of ``596910f`` then passed all 15 steps in
12.5 minutes, with the hand-off views and timing probes running beside it;
the early sign-off took 656 s and the function checks 396 s.

Not checked
-----------

No run was made on a runner of its own with 8 or 16 cores. The 8-core run
shared those cores with other jobs of the machine. The times before and after come from different loads on
a shared machine and vary by a minute or more between runs.
