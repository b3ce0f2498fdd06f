Closure on the commit-first staging
===================================

The staging and macro-port rules changed after RTL freeze (Ohio-GDM
Interface Specification, section 5.5, and design review rows R2-6 and R3-1
to R3-9): a commit takes its macro ahead of a load or unload access, the
claim limit is 3 in any 16 cycles, and due entries that are retired or
poisoned are passed in one cycle. Both levels were rebuilt from that RTL on
the top's new grid (``gdm_top_ir.rst``), with every stage reading the
committed constraints. This record gives what broke on the way to sign-off,
the fix of each, and the figures of the final layouts. The partition's
layout is that of commit 0f6bd94 and the top's that of commit 03b00c1.

1. Partition
------------

The first routed partition on the new RTL failed the electrical check:
16 scan-enable pins at SS had a slew of 0.353 ns against 0.32 ns. Their
driver was an ``INVx2`` that placement's repair had put into the scan
enable tree, which the tree's own buffers then fed. Setup repair after the
clock tree also rebuffered the tree, because the scan enables were freed of
their case analysis for hold repair and the tree then lay on functional
paths of 889 ps. Setup repair now runs with the scan enables held low, hold
repair with them free, and every driver of the tree is sized to at least
drive strength 4 (288 drivers) and held from later repair.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures are setup +23.1 ps, hold +3.3 ps, 52.6 mW on the
workload, and a drop of 0.62% on VDD and 0.58% on VSS against the
partition's share of 1%. The mutant check caught 28 of 30 (all) and 18 of
20 (control). The four survivors all lie in the new issue logic of
``gdm_staging``.

2. Top
------

Four faults were found and fixed in turn, each judged on the routed top
with the sign-off command's slack and electrical checks alone.

- Global-route repair did not end on the new partition views. Setup and
  hold repair, alternating inside one call, undid each other: the hold
  misses grew from 23 ps to 347 ps in three rounds. Each now runs once,
  setup with the scan enables held low.
- With LVT clock buffers the ``ck_core`` insertion came to 607.8 ps at SS on
  the new grid, over the limit of 600 ps. The tree now takes SLVT buffers
  (697 cells), which gave 551.3 ps, a spread of 88.4 ps and the
  resident-row macros within 0.4 ps of the mean. Repair keeps to the other
  flavors.
- On that tree the read of ``u_rr_c3_g1`` into ``u_regs_c3.unload_word``
  missed setup by 4.8 ps at sign-off and three scan-enable pins broke the
  slew limit. An ECO setup margin of 15 ps was tried: it rerouted 808 nets
  and took 35 ps from the macro write data, so it was dropped.
- The ECO step now judges slew against 85% of the cells' limit and sizes
  up, without new buffers, the paths within twice its setup margin.

The following table gives the figures on the routed top before and after
the last two fixes. The column of the LVT tree comes from two builds with
the same tree settings: its sign-off figures from the first rebuild of the
top, its clock and flat figures from the build just before the change of
tree.

==========================================  ===============  ==============
Figure                                      LVT tree         final
==========================================  ===============  ==============
``ck_core`` insertion, SS (own check)       607.8 ps         527.9 ps
spread outside the schedule, SS             92.2 ps          78.1 ps
setup, sign-off ``slack``                   +4.5 ps          +0.3 ps
hold, sign-off ``slack``                    +6.3 ps          +5.0 ps
slew misses, sign-off ``electrical``        1 pin            none
flat setup, ``func``, SS (own check)        +12.7 ps         +18.8 ps
==========================================  ===============  ==============

Global routing ended with 8,868 tracks of congestion after repair and the
router with no violations.

The flat timing check first read the layout tool's own extraction of each
level and missed setup by 4.7 ps at SS on the same read path, 7.3 ps slower
than the sign-off command timed it. The macro's output net ``_11575_`` had
4.37 fF in that extraction against 3.87 fF in the sign-off command's, on the
same routes and rules. OpenROAD's extractor, which the sign-off command
uses, gives 3.87 fF from the final DEF, so the final parasitics of each
level are now extracted that way (``flow/extract.tcl``). The flat checks
then give the figures of the table above and of section 9 of the
specification: +18.8 ps setup at SS and +6.0 ps hold at FF at the top, with
527.9 ps of insertion and 78.1 ps of spread. The column of the LVT tree
and the clock figures in the list of fixes come from the layout tool's
extraction.

3. Whole run of the top
-----------------------

The first whole sign-off run of the top on its final layout, after the
partition's passing run, ended as follows.

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL gdm_top (not signed off): 28 passed; failed: mutants

The drop is 1.68% on VDD and 1.35% on VSS against the top's share of 2%,
and the power 373.9 mW on the workload. Of the seven survivors, two are the
equivalent mutants of the specification, section 9, four lie in the staging
issue logic that changed after freeze, and one sets the reset value of the
row engine's load request. The earlier bench caught that one only through
the commits that a load request starved, which the commit-first macro port
no longer allows.

A later step of the staging run, due drops across the wrap of the staging,
catches survivor 24 (``u_ch0.u_staging.lower_index``). A run of the mutant
check alone (``--only lock,design,bench,mutants``) on the same RTL with that
bench then passes: 26 of 30 caught (86.7%) and 18 of 20 (90%). No whole run
of the top had been made with that bench at that point.

The whole run was then made again at commit 6afbc53, with that bench, on
the same layouts and after the partition's passing run. It ends as follows
(``runs/signoff/gdm_top.txt``).

::

    PASS  slack        42 of 42 items passed, 320 s
    PASS  ir           2 of 2 items passed, 2356 s
    PASS  mutants      2 of 2 items passed, 2376 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the first whole run (setup +0.3 ps, hold
+5.0 ps, 373.9 mW), and the mutant check catches 26 of 30 and 18 of 20.
The survivors are 12 (the reset value of the row engine's load request),
20, 25 and 95 in the staging issue logic, and the two equivalent mutants
29 and 92 of the specification, section 9.

4. Staging survivors
--------------------

The survivors in the new issue logic need a due range that covers nearly
all of staging, or a retire in the very cycle that the issue pointer passes
its source. The runs of 29 drops of the wrap step do not hold their clean
entry, whose window closes 35 cycles after its command, before their first
read hit at 31 cycles. Two steps were added at the end of the staging run,
each swept over all 48 entries. Due drops around all of staging holds a
clean entry with read hits from the 28th cycle on, while drops and a chain
of WRMs that retire one another fill the other 47 places. Fold sources
retired as they are passed place a WR's retire in the cycle after a held
entry's commit, and WRMs and reads to the source's bank group then keep
that group's macro busy while staging fills up to the source's place.

Each mutant was applied by hand to a scratch copy of ``gdm_staging`` (the
top's mutants in their own channel only) and failed the staging run as the
following table gives. Mutant 15 of the partition is reached on every
channel and shows nothing (Ohio-GDM Specification, section 9).

=============  ================================  ==========================================
Mutant         Step                              Outcome
=============  ================================  ==========================================
partition 14   due drops around all of staging   BENCH FAIL, 40 read errors
partition 15   due drops around all of staging   BENCH PASS
top 20         due drops around all of staging   BENCH FAIL, ``OVERFLOW`` of ch3 at 28
top 25         fold sources retired as passed    BENCH FAIL, 9 read errors on ch2
top 95         due drops around all of staging   BENCH FAIL, 40 read errors
=============  ================================  ==========================================

The partition's mutant check alone on that bench
(``--only lock,design,bench,mutants``) then gives the following.

::

    PASS  bench        15 of 15 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 1542 s
            note: survivor 15 (all): rtl/gdm_staging.sv:515: bit 2 of a constant inverted in 'if (clean_due[i] && 6'(i) < issue_index) begin', in the logic of u_staging.lower_index

It catches 29 of 30 mutants (96.7%, one more set aside by the command's
rule) and 20 of 20 in the control draw. The staging run grows from 73,830
to 96,690 cycles and the whole bench from 395,374 to 418,234, 17.1 s of
simulation in all. A step of the host reset run catches the row engine's
survivor 12 (Ohio-GDM Specification, section 9). With both, the release
runs of commit abff3e6 catch 29 of 30 and 20 of 20 in the partition and 29
of 30 and 19 of 20 at the top, whose survivors are then only the two
equivalent mutants (``release.rst``).

5. Not checked
--------------

The trunk of section 6.1 of the specification was not built again on the
SLVT tree. No offset of the skew schedule was tried after the change of
tree; the groups' slacks on the final layout are those of ``make
skew-slack``. The sign-off command's via resistances were tried in the ECO
step's extraction and changed nothing in its result, so they were taken out
again.
