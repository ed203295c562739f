CI rehearsal
============

Overlapped checks
-----------------

The CI test of f709e11 took 22 min 46 s, and most of it was waiting. Its
one function run shared four cores among three bench builds (bench,
coverage and mutants) of about three minutes each, so they ran one after
another and the first mutant ran about nine minutes in. On the flow side,
placement took 17 minutes and early sign-off and the floorplan check then
ran one after the other. The same script from fd60cce took 27 min 29 s on
a busier machine, with placement at 22 minutes.

``scripts/ci.sh`` now starts two function runs at once: lock, design,
bench and coverage on two cores, and the mutants on three, so the mutants'
bench is built right away. Placement keeps eight threads, and early
sign-off (four cores) and the floorplan check (two threads) run side by
side on the placed database. The checks are the ones listed below for
a0cddf7, and each of the four jobs counts in the closing line. ``.ci/run``
also installs Debian's ``time``, which the Makefile now calls for every
stage.

Each run was made in a fresh clone with an empty build folder, an empty
HOME and a bare environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and CI),
on 15 cores shared with other flow jobs. The load is the one-minute load
average sampled every 30 s, our own jobs included. The f709e11 figures come
from the file times of that run, whose lock check read N/A because no
locked files stood beside the clone. The new script ran over each commit
before it was itself committed, and the e353d9f run also had the new
``.ci/run``. Its run on fd60cce was a trial with four threads for
floorplan and placement. Commit e353d9f changes FRONT's clock gating, so
its placement figures differ a little (WNS +10.1 ps, 97,143 cells).

===================  ============  ============  ============  ============  ============
Part                 f709e11       fd60cce       fd60cce       6c095e1       e353d9f
                     (old script)  (old script)  (trial)       (new script)  (new script)
===================  ============  ============  ============  ============  ============
synthesis            102 s         118 s         101 s         103 s         107 s
floorplan            43 s          39 s          39 s          39 s          42 s
placement            1,018 s       1,315 s       1,042 s       923 s         823 s
early sign-off       188 s         164 s         181 s         128 s         145 s
floorplan check      12 s, after   13 s, after   12 s, beside  8 s, beside   10 s, beside
bench, coverage      346, 507 s    417, 422 s    386, 391 s    356, 363 s    367, 372 s
mutants              968 s         1,223 s       804 s         730 s         777 s
wall time            22 min 46 s   27 min 29 s   22 min 43 s   19 min 55 s   18 min 38 s
CPU time             94 min        97 min        76 min        81 min        81 min
load, mean (range)   not logged    15 (3-22)     15 (11-20)    11 (4-19)     8 (4-12)
closing line         2 passed      2 passed      4 passed      4 passed      4 passed
===================  ============  ============  ============  ============  ============

The function runs now end three to six minutes before placement does, so
the wall time is the flow's: synthesis, floorplan, placement and early
sign-off, in that order. Placement is about three quarters of it. In its
Nesterov passes it kept three to four cores busy on eight threads and about
two on four threads, and its repair_design passes and the repairs after
global placement ran mostly on one core. We keep eight threads because the
four-thread trial was no faster. The two trials ran at different loads, so
the gap between them is not a measure of the thread count alone. On
fd60cce the four-thread placement has the same report figures as the
eight-thread one (WNS +10.5 ps, worst hold -14.6 ps, TNS 0, 97,115 cells)
and places 3 of 105,838 instances differently.

The jobs hold up to 13 threads during placement (2, 3 and 8), 11 once
bench and coverage end, 8 once the mutants end, and 6 for early sign-off
and the floorplan check. Staying under 20 minutes depends on the load. At a
mean load of 15 the flow path alone took 22 to 27 minutes, and no run was
made on an idle machine.

Rehearsal of bc2d15c (release 1.1)
----------------------------------

``scripts/ci.sh`` now runs a fifth job: release 1.1's patched copy
(``make eco-src``) and the ECO configuration's lock, design and bench
checks on two cores, beside the others. ``.ci/run`` was run in a fresh
clone of bc2d15c with an empty build folder, an empty HOME and a bare
environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and CI), on a new
machine of 15 cores, beside run16's synthesis, placement and clock stages
(12 threads). It ended ``ci: 5 passed, 0 failed`` in 775 s (12 min 55 s)
at a mean one-minute load of 9.0 (3.4 to 17.0), sampled every 30 s::

    synthesis 74 s, floorplan 28 s, placement 565 s (ended at 667 s)
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 106 s
    PASS  exceptions   3 of 3 items passed, 106 s
    PASS  sdc          22 of 22 items passed, 106 s
    early sign-off and floorplan check ended at 774 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 242 s
    PASS  coverage     11 of 11 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  design       14 of 14 items passed, 6 s      (aisle_demod_eco)
    PASS  bench        17 of 17 items passed, 125 s    (aisle_demod_eco)
    ci: 5 passed, 0 failed

The lock check read N/A in each run, because no locked files stood
beside the clone. This machine's placement was faster than the earlier
machine's (565 s against 823 to 1,315 s), so the margin under 20 minutes
is partly the machine's.

Rehearsal of f709e11
--------------------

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

Rehearsal of fa15023 (release 1.1 with the held route)
------------------------------------------------------

``.ci/run`` in a fresh clone of fa15023 with an empty build folder, an
empty HOME and a bare environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT
and CI), on 15 cores, beside one ECO trial route of 8 threads for part of
its time (load not sampled this time). It ended ``ci: 5 passed, 0 failed``
in 836 s (13 min 56 s, GNU time)::

    synthesis 69 s, floorplan 26 s, placement 626 s (ended at 721 s)
    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 112 s
    PASS  sdc          22 of 22 items passed, 113 s
    early sign-off and floorplan check ended at 835 s
    PASS  design 14 of 14, bench 17 of 17, coverage 11 of 11, mutants 2 of 2
    release 1.1: PASS design 14 of 14, bench 17 of 17

Release 1.2
-----------

``.ci/run`` at 0fbbc79, in a fresh clone with an empty build folder, an
empty HOME and a bare environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT
and CI), with nothing else running on the 15 cores: 665.9 s (11 min 6 s,
GNU time, 2.36 GB peak), ending ``ci: 5 passed, 0 failed``. The five jobs
are the function checks (lock N/A beside a clone, design, bench,
coverage), the mutants (28 of 30 and 18 of 20 caught), the model's cases
against the committed ``tests/cases`` (no difference), the flow through
placement with the floorplan check, and the early sign-off on the
placed database.

Release 1.3 attempt
-------------------

``.ci/run`` at 50dedf7, in a fresh clone with an empty build folder, an
empty HOME and a bare environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT
and CI): 977.6 s (16 min 18 s, GNU time, 2.34 GB peak), ending
``ci: 5 passed, 0 failed``. Three runs of the sign-off command's
equivalence check on run24's stage databases and a layout picture ran
beside it for most of that time, so the figure is not one of an idle
machine.

Release 1.2.1
-------------

``.ci/run`` at e6d9e8b, in a fresh clone with an empty build folder, an
empty HOME and a bare environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT
and CI), at nice 5: 816 s (13 min 36 s), ending ``ci: 5 passed, 0
failed``. The release run's finish stage, views and sign-off ran beside
it, so the figure is not one of an idle machine. The function checks
passed design, bench (17 of 17) and coverage (11 of 11), the mutants
caught 27 of 30 and 18 of 20, the cases matched ``tests/cases``, and the
flow through placement passed the floorplan check and the early sign-off.

``.ci/run`` at 3e6abff, in a fresh clone with an empty build folder, an
empty HOME and a bare environment (PATH only; FLOW_HOME and PYTHON_EXE
from the script's defaults), on an otherwise idle machine: 887 s (14 min
47 s), ending ``ci: 5 passed, 0 failed``.

``.ci/run`` at 8f56419 (the side step and the ``alias`` case), in a fresh
clone with an empty build folder, an empty HOME and a bare environment
(PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and CI): 991 s (16 min 31 s),
ending ``ci: 5 passed, 0 failed``. Run27's finish stage and views and the
first 16 minutes of its sign-off ran beside it, so the figure is not one
of an idle machine.

``.ci/run`` at e660778 (synthesis with the SAT pass on registers), in a
fresh clone with an empty build folder, an empty HOME and a bare
environment (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and CI): 1,070 s (17
min 50 s), ending ``ci: 5 passed, 0 failed``. Run28's detailed route (8
threads) ran beside it, so the figure is not one of an idle machine. The
placement read +10.9 ps and 97,577 cells with 8 threads, as run28's did
with 12, and the floorplan check read a starting utilization of 56.3%.

``.ci/run`` at 1ac9dd6 (the leakage test), in a fresh clone with an empty
build folder, an empty HOME and a bare environment (PATH, FLOW_HOME,
PYTHON_EXE, PDK_ROOT and CI): 1,310 s (21 min 50 s), ending ``ci: 5
passed, 0 failed``. Run29's detailed route (8 threads) and a mutant run
of the sign-off command (2 jobs) ran beside it, so the figure is not one
of an idle machine. The placement read +10.7 ps and 98,322 cells with 8
threads, as run29's did with 12, and the floorplan check read a starting
utilization of 56.5% (56.43% to two places in the own utilization
script).

``.ci/run`` at 3a69ae2 (the clock stage's SRAM reference), in a fresh
clone with an empty build folder, an empty HOME and a bare environment
(PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and CI): 1,087 s (18 min 7 s),
ending ``ci: 5 passed, 0 failed``. Run30's global and detailed routes
(12 and 8 threads) ran beside it, so the figure is not one of an idle
machine. The change lies after placement, so the placement read
+10.7 ps and 98,322 cells with 8 threads, as at 1ac9dd6, and the
floorplan check read a starting utilization of 56.5%.

``.ci/run`` at adba3d7 (records of release 1.2.3), on a replaced machine,
in a fresh clone with an empty build folder, an empty HOME and a bare
environment (PATH, FLOW_HOME, PDK_ROOT; PYTHON_EXE from the script's
default): 1,093 s (18 min 13 s), ending ``ci: 5 passed, 0 failed``.
Run31's detailed route (8 threads) ran beside it, so the figure is not
one of an idle machine. The placement read +10.7 ps and 98,322 cells
with 8 threads, as at 3a69ae2, and the floorplan check read a starting
utilization of 56.5%. The mutants caught all but the same six
survivors.
