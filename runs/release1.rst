Run release1: the release bars on the layout of flow run 28
============================================================

``signoff run signoff/ameland_d2d.toml --release -j 8`` in the working copy at
commit ``f717d6e``, on the layout of flow run 28, with the lock beside the
project. It took 89 minutes. The release bars let no item stay open, and the
project's own row in ``signoff/pending`` (the route gate's notch markers) has a
key of the project's own, which the command does not judge.

The verdict::

    SIGNOFF PASS ameland_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 181 s
    PASS  slack        42 of 42 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  gatesim      18 of 18 items passed, 1275 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  exceptions   3 of 3 items passed, 5316 s
    PASS  sdc          25 of 25 items passed, 5317 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    slack setup/func/SS: 0.022452 ns, u_return.part[1].last_pick[9] to u_return.part[1].above[56]
    ir    1.4389 % VDD, 1.663 % VSS (at most 3)
    power 223.6 mW on the run test=workload,seed=1, mode func, corner TT
    mutants 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20

This is the first whole run on the bench with the far-end fix of run tbfix1,
and the first with the lock check in the working copy since run full4. The
slack, drop and mutant figures equal run full4's. The record check compared the
22 main figures with ``runs/signoff.csv`` and passed, and the run wrote no
record, since the release bars and ``--record`` are not taken together.

Not run here: the project's own checks, which ``make signoff`` adds (run
full5 ran them on the same layout).
