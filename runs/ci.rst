CI time
=======

CI runs ``make test``: the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, and the partition's flow through global
placement with its own checks. It took about 30 minutes against an aim of
20. Three runs of ``.ci/run`` were made in the development work tree, each
from an empty build folder and under ``nice -n 10``, on a machine that other
builds shared. The load averages in section 3 count this CI and that other
work alike, and the figures carry up to a minute of noise from it.

1. Where the time goes
----------------------

The first run, with ``make test`` as in release 1.0 (two function runs at 5
cores and the flow at 4 threads, started together), took 37.0 minutes. The
flow ended after 4.2 minutes, and the rest was the two function runs. Each
of the bench, coverage and mutant checks builds its own Verilator model of
the top's bench, the partition's too, since the partition is tested inside
the top. A model has about 100 C++ files, and all but one are compiled in
the first minute. The last, ``Vbench_gdm_tb__0.cpp`` at 10.4 MB, keeps one
compiler busy for 14 to 15 minutes. One sign-off run builds only two models
at a time, and the third starts when one of them ends. In a trial at
``-j 8`` the third had still not started after two minutes. The machine
meanwhile had cores to spare (load average 5.8 over the run).

The partition's function run ended as follows in the first run. Each
check's seconds count from the start of the run, and the bench, whose model
came third, ended last.

::

    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  bench        15 of 15 items passed, 1769 s

The following table gives the first run's steps in minutes from its start,
read from the times of the files in ``build/signoff/*.function``.

==============================  ====================  ====================
Step                            gdm_channel           gdm_top
==============================  ====================  ====================
first two models                0.3 to 15.6           0.3 to 15.8
                                (coverage, mutants)   (coverage, bench)
third model                     15.0 to 29.5          16.2 to 30.4
                                (bench)               (mutants)
mutant simulations              15.0 to 23.0          30.4 to 37.0
coverage and bench simulations  under a minute        under a minute
end of the run                  29.5                  37.0
==============================  ====================  ====================

The simulations themselves are short. After their models the mutant checks
spend 8.0 minutes (partition) and 6.6 minutes (top) in them, the bench and
coverage checks under a minute. Two builds in a row put the top's mutant
check at the end of CI.

2. Change
---------

Each level's function checks now run as three sign-off runs of their own
(``--only lock,design,bench``, ``--only coverage`` and ``--only mutants``),
so all six models build at once, each on its own core. The six runs and the
flow start together, the mutant runs first. The cores are split as follows.

======================  ======================  ======================
Job                     Second run (d50395b)    Third run (fcca4ae)
======================  ======================  ======================
top mutants             6                       9
partition mutants       6                       5
four bench and          2 each                  2 each
coverage runs
partition flow          4 threads               4 threads
======================  ======================  ======================

No check was dropped and the bench is unchanged. Every run passed every
check, with the same figures: lines and branches covered 100% at both
levels, mutants caught 29 of 30 and 20 of 20 in the partition and 29 of 30
and 19 of 20 at the top.

3. Result
---------

The following table gives the three runs in minutes. A level's function
checks end with the last of its runs.

===================================  ==========  ==========  ==========
Figure                               First       Second      Third
                                     (04763ac)   (d50395b)   (fcca4ae)
===================================  ==========  ==========  ==========
``.ci/run``, whole                   37.0        21.6        21.9
partition flow and its checks        4.2         5.4         4.7
gdm_channel function checks          29.5        17.0        18.1
gdm_top function checks              37.0        21.6        21.9
top mutant model, start              16.2        1.7         1.7
top mutant model, end                30.4        16.0        16.7
top mutant simulations               6.6         5.6         5.1
load average over the run            5.8         13.3        18.6
===================================  ==========  ==========  ==========

The third run's output ends with the two mutant runs::

    1085 signoff run signoff/gdm_channel.toml -j 5 --only mutants --out build/signoff/gdm_channel.mutants
    1085 PASS  mutants      2 of 2 items passed, 1081 s
    1312 signoff run signoff/gdm_top.toml -j 9 --only mutants --out build/signoff/gdm_top.mutants
    1312 PASS  mutants      2 of 2 items passed, 1308 s

The first column is seconds from the start of ``.ci/run``. The top's mutant
run now sets the length of CI: 1.7 minutes before its build
starts, about 14.5 minutes of build and 5 to 6 minutes of simulations. The
nine cores of the third run shortened its simulations by half a minute,
which the busier machine took back in the build.

4. On the landed commit
-----------------------

The project's CI, on a clean checkout of main at the landing of commit
4b6fac4 (the change above, merged), passed in 1,209 s, or 20.2 minutes,
on this machine. That figure is the CI service's own record of the run;
its output was not kept, so the split of the time was not read.

5. The 20 Gb/s levels
---------------------

Release 2.0 adds the early sign-off run of both 20 Gb/s levels and the
check that their design descriptions follow the 18 Gb/s ones
(``ci-early-20g`` and ``ci-grade-designs`` in ``ci-flow``). The 20 Gb/s
partition is synthesized and placed in its own build folder, after the
18 Gb/s early runs, so that the two flows do not share the cores. One run of
``.ci/run`` on a fresh clone of commit 4e00a71 beside the lock, with an
empty environment and HOME, passed in about 25 minutes while a whole
sign-off run at eight cores shared the machine. The following table gives
the times of its steps in minutes from the start, read from the times of
the reports in ``build/signoff``.

=====================================  ==========
Step                                   End
=====================================  ==========
18 Gb/s partition placed               0.9
18 Gb/s early runs                     5.3
20 Gb/s early runs                     8.4
gdm_channel function checks            18.1
gdm_top function checks                21.0
``.ci/run``, whole                     about 25
=====================================  ==========

The 20 Gb/s early runs add about three minutes to the flow's branch, which
ends long before the top's mutant run, so the length of CI is still set by
that run. A second run, on a fresh clone of commit 33258e9 in the same way
with the machine otherwise idle, passed in 18.4 minutes: the 20 Gb/s early
runs ended at 6.7 minutes, the partition's function checks at 15.3 and the
top's mutant run, the last step, at 18.4.

CI builds the bench a second time at a staging depth of 64 (``make
bench-deep``) from commit 4d789f9 on. A fresh clone of commit cd0f34f with
an empty HOME passed ``.ci/run`` in 20.6 minutes (``real 20m34.7s``) while
nothing else ran, and the depth-64 build ended before the top's mutant run.

From commit 013c1d4 on, CI also builds the bench at the delivered depth for
the chase runs (``make bench-chase``). A fresh clone of commit 2b8c9bf with
an empty HOME passed ``.ci/run`` in 32.8 minutes (``real 32m49.5s``) while
nothing else ran. The two bench builds ended after the top's mutant run and
now set the length of CI, 13 minutes over the aim of 20. The run before it,
on commit 5ef80dc, failed the floorplan check on the partition's starting
utilization, which commit 2b8c9bf lists as a miss (``fold_chase.rst``,
section 6).

6. Not checked
--------------

No run was made on an idle machine, nor in a fresh clone with the shared
folder beside it, where the lock check has a lock to compare (here it was
not applicable). The 30 minutes quoted for earlier CI were not reproduced,
and the first run here took 37. The aim of 20 minutes was missed by about
two minutes in the runs of section 3 and by 0.2 minutes on the landed commit.
The top's mutant run cannot end before its preparation and build, about 16
minutes, and the build is the sign-off command's own step.
