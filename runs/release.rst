Release 1.0
===========

Release 1.0 is commit abff3e6. Its layouts are those that the closure
signed off: the partition's of commit 0f6bd94 and the top's of commit
03b00c1, which the RTL, constraints and flow of abff3e6 rebuild unchanged.
The testbench of abff3e6 adds the steps that catch the staging and row
engine survivors (``closure.rst``, sections 3 and 4). The skew schedule is
the signed-off one, every row at 0 ps.

1. Release runs
---------------

The sign-off command ran once at each level with ``--release``, the
partition first, and nothing was open in ``signoff/pending``. Both runs
compare their figures with ``runs/signoff.csv`` (the ``record`` check), which
the whole runs of the closure wrote. The runs end as follows
(``signoff/gdm_channel_release.txt``, ``signoff/gdm_top_release.txt``).

::

    PASS  mutants      2 of 2 items passed, 1660 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gdm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 2347 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Figures against the targets
------------------------------

The following table compares the release runs' figures with the README's
targets table. Every figure that the runs measure equals that of the
closure's whole runs, except the mutant scores, which the new bench steps
raised.

===============================  ==============  ==================  ==================
Figure                           Specification   Closure whole runs  Release runs
===============================  ==============  ==================  ==================
bursts per 1,000 cycles          1000            1000                1000
partition setup / hold           not negative    +23.1 / +3.3 ps     +23.1 / +3.3 ps
partition power, workload        --              52.6 mW             52.6 mW
partition cells (synthesis)      26,000          26,211              26,211
partition mutants, all / control 85% / 70%       28/30, 18/20        29/30, 20/20
top setup / hold                 not negative    +0.3 / +5.0 ps      +0.3 / +5.0 ps
top power, workload              --              373.9 mW            373.9 mW
top IR drop, worst rail         2%              1.68%               1.68%
top mutants, all / control       85% / 70%       26/30, 18/20        29/30, 19/20
===============================  ==============  ==================  ==================

The partition's survivor is mutant 15 of the issue logic (Ohio-GDM
Specification, section 9), and the top's are the two mutants that the
specification argues to be equivalent (29 and 92).

3. Not checked in the release runs
----------------------------------

The project's own checks (flat timing, the clock tree against the skew
schedule, scan shift, reset state, hold-buffer area, SLVT share and the
floorplan) were not run again after the release runs. They passed on the
same layouts in the closure (``closure.rst``), and no file that they read
has changed since. The release runs do not cover the macro clock gates of
``macro_clock_gates.rst``, which are not part of the release.
