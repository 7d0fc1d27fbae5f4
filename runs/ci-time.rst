CI time
=======

``make ci`` ran its checks one after another: the model self-test, sign-off's function checks on
4 cores, the gate check, the flow through placement and the spares, equivalence, the early sign-off,
the floorplan checks, the reset simulations and the pin check. On the code of release 2.0 it took
30.8 to 32.5 minutes against the 20 minutes that CI aims at. A timed run from a fresh clone (run
ci-serial, commit 94e3aaf, with four DRC draws of 2 cores each beside it) showed where the time
went::

      1 s  model-test
   1513 s  function: lock, design, bench, coverage and mutants at -j 4
     11 s  gate-check, twelve runs
    313 s  workload, synthesis, placement, equivalence, early sign-off, floorplan checks
      2 s  xsim, xsim-bad, pin check
   1847 s  in all

The function checks are most of it, and most of those are the bench models' C++ builds, which run
on 4 cores each whatever the job count: the bench and coverage builds took 14.5 minutes side by side
with the draws, and the mutant draw's build then took another 7.

Fix
---

The ci target now starts three lines of work side by side: the function checks on ``CI_JOBS``
cores, the flow with its pinned 4 threads in one make of its own (the equivalence check picks the
placed netlist when it starts, so the flow's targets must run in order), and the short simulations.
The function checks alone at -j 10 took 545 s (run ci-function-10). With ``CI_JOBS`` at 8 the whole
of CI took 969 s (run ci-parallel-8): sign-off held the mutant draw back for 6.5 minutes until the
bench and coverage builds had finished. At 10 the mutant draw starts beside them.

Run ci-parallel-10, ``CI=true bash .ci/run`` with an empty HOME from a fresh clone of commit
8348b07 on an otherwise idle machine::

     26 s  model-test, gate-check, xsim, xsim-bad
    337 s  flow line: through placement, equivalence, early sign-off, floorplan and pin checks
    484 s  bench and coverage
    605 s  mutants
    606 s  ci: PASS

The same run on commit c80af26 (run ci-head), with one core busy beside it, took 489 s: the flow
line 4.7 minutes, bench and coverage 6.3 and mutants 8.1. CI now takes 8 to 10 minutes. The
function line uses up to 12 cores while all three builds run and the flow 4 more for its first
5 minutes, so for that time the machine's 15 cores are slightly oversubscribed. The checks and their results are those of the serial target, and sign-off's
figures from the function line (coverage, mutant survivors 7 and 109, retire interval 512) were
the same in every run.

A failed line still fails CI. With ``make ci CI_JOBS=bad`` sign-off refused the core count at once,
the other two lines ran to their end and passed, and the target closed with ``ci: FAIL: function``
and a non-zero exit.

On the code of release 3.0 (commit d58a660, the compact outline) ``CI=true bash .ci/run`` with an
empty HOME from a fresh clone passed in 9.3 minutes (run ci-compact), with two DRC draws of 2 cores
each running beside it.
After the stage stamps took in each stage's database (commit e7f41c2), the same command passed in
8.9 minutes (run ci-compact-stamps), and its placed DEF equalled that of the development build.
