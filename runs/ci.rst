CI rehearsal
============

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
