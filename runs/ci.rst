CI rehearsal
============

Latest rehearsal
----------------

``.ci/run`` was run in a fresh clone of commit f709e11 (hold margin of
15 ps at global route, no ECO route stage, the clock study record) with
an empty build folder, an empty HOME and a bare environment (PATH,
FLOW_HOME and PYTHON_EXE only), beside run12's sign-off run (four
cores). It ended ``ci: 2 passed, 0 failed`` in
1,366 s (22 min 46 s), with the same checks as listed below for a0cddf7.

Rehearsal of 10349fd and ed9e342
--------------------------------

``.ci/run`` was run in fresh clones of commit 10349fd (the sixth route's
clock and ECO stages) and of commit ed9e342 (its swap stage and records)
in the same way: with an empty build folder, an empty HOME and a bare
environment. Both ended ``ci: 2 passed, 0 failed``, in 920 s (15 min
20 s) and 1,289 s (21 min 29 s); the second ran beside nothing heavy,
the first beside trials of the swap stage on eight threads. The checks and their
results are those listed below for a0cddf7.

Earlier rehearsal
-----------------

``.ci/run`` was run in a fresh clone of commit a0cddf7 (the ECO stage in
two sessions, ``test_mode`` buffered at placement, the corrected
crossings entry), with an empty build folder, an empty HOME and a bare
environment (PATH, FLOW_HOME and PYTHON_EXE only), beside a sign-off
timing run of 8 cores. It passed in 19 min 53 s::

    PASS  placement    2 of 2 items passed, 15 s
    PASS  constrained  19 of 19 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          22 of 22 items passed, 140 s
    FLOORPLAN CHECK PASSED
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 296 s
    PASS  coverage     11 of 11 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 913 s
    ci: 2 passed, 0 failed

Rehearsal of 5f2e547
--------------------

``.ci/run`` was run in a fresh clone of commit 5f2e547 (new synthesis,
port buffers, rebuilt clock stage and grid stacks), with an empty build
folder, an empty HOME and a bare environment (PATH, FLOW_HOME and
PYTHON_EXE only), while a detailed route of 10 threads ran beside it on
the same 15 cores. It passed in 24 min 12 s of wall time (88 min of CPU),
over the 20 minutes aimed at, because it shared the machine::

    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 188 s
    PASS  constrained  19 of 19 items passed, 189 s
    PASS  sdc          22 of 22 items passed, 189 s
    FLOORPLAN CHECK PASSED (19,396 of 19,396 scan flops on a chain)
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 349 s
    PASS  coverage     11 of 11 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 952 s
    ci: 2 passed, 0 failed

Rehearsal of 31b6107
--------------------

``.ci/run`` was run in a fresh clone of commit 31b6107 in /tmp, with an empty
build folder, HOME in /tmp and a bare environment (PATH, FLOW_HOME,
PYTHON_EXE and PDK_ROOT only). No locked files stood beside that clone,
so the lock check read N/A there; it passes in the working repository
(run function1). The function checks now include coverage. It passed in
15 min 27 s of wall time (66 min of CPU), inside the 20 minutes aimed
at::

    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  constrained  19 of 19 items passed, 121 s
    PASS  sdc          22 of 22 items passed, 121 s
    FLOORPLAN CHECK PASSED
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 328 s
    PASS  coverage     11 of 11 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 890 s
    ci: 2 passed, 0 failed

The mutants (about 15 minutes) set the wall time; the flow to the placed
database now takes about 13 minutes on 8 threads.

First rehearsal
---------------

``.ci/run`` was run as CI runs it: in a fresh clone of commit 9a0bc86
with a copy of the locked files beside it, an empty build folder, HOME in
/tmp and CI set. It passed in 28 min 48 s of wall time (89 min of CPU),
over the 20 minutes aimed at and well inside the limit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        17 of 17 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 896 s
    ...
    PASS  placement    2 of 2 items passed, 22 s
    PASS  exceptions   3 of 3 items passed, 218 s
    PASS  constrained  19 of 19 items passed, 218 s
    PASS  sdc          22 of 22 items passed, 219 s
    FLOORPLAN CHECK PASSED
    ci: 2 passed, 0 failed

The function checks (about 18 minutes, most of it the mutants) run beside
the flow (24 minutes to the placed database); early sign-off and the
floorplan check follow the flow. The placement is the same as place6:
WNS +10.1 ps, TNS 0, 96,901 standard cells, SLVT 0.3%.
