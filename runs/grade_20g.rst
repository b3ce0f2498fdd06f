===================
The 20 Gb/s grade
===================

1. Grades in the build
======================

The 20 Gb/s grade runs ``ck_core`` at 800.0 ps on the RTL, floorplan and
flow of release 1.1. Each grade builds under ``build/GRADE`` with its own
sign-off configurations, design descriptions, skew schedule and grade file
of constraints (Ohio-GDM Specification, section 10.1). Both grades of
constraints were derived from the same files, so the 18 Gb/s grade was
rebuilt first from a clean ``build/18g`` at six threads. Its synthesized
netlist and the final DEF of both levels came out equal to release 1.1's
(top11, commit 0bb1d10), line for line apart from the header, so the
sign-off runs of release 1.1 stand for the 18 Gb/s layouts of this build.

2. Trial at 800 ps
==================

2.1 Flow
--------

Both levels were synthesized and laid out at 800 ps with the flow of
release 1.1 unchanged and every schedule row at 0 ps. Synthesis put the
partition at 26,374 cells (25,967 at 888.9 ps) and estimated its clock met
with 2 ps to spare, with the read CRC as its latest path. The following
table gives the layout tool's own stage reports at SS (setup) and FF
(hold). They read the tool's extraction and are used only to compare stages
(``tools/README.rst``).

==================  ===============  ===============  ===============  ===============
Stage               Partition 18g    Partition 20g    Top 18g          Top 20g
==================  ===============  ===============  ===============  ===============
placed              +50.1 / -44.9    +25.1 / -44.8    -1.5 / -7.3      -202.4 / -10.8
clock tree          +17.5 / +10.0    +5.2 / +5.1      +41.0 / +10.0    +32.6 / +5.0
global route        +6.7 / -0.3      +10.6 / +1.5     +51.1 / -13.9    +41.1 / +8.1
cells after route   35,779           36,172           77,606           73,461
GR overflow         795              1,039            1,698            9,310
==================  ===============  ===============  ===============  ===============

The placed top's misses at 20 Gb/s were three long wires in the channel
register blocks (status capture to the ``sts_`` counters of ``u_regs_c3``,
-202.4 ps through a chain of 20 buffers) and the row table's ready bit into
``u_ch1`` (-111.5 ps). The clock tree step's repair mended all of them.

A second build of both levels from the inputs of commit 515a222, in a
folder of its own, gave the same final DEF at both levels and the same
partition views, so the figures below stand for that commit.

The ECO step on the routed layouts, which reads OpenROAD's extraction as
sign-off does, ended at +22.9 / +4.3 ps in the partition and +29.1 /
+5.2 ps at the top, with no router violation at either level.

2.2 Path classes
----------------

Every setup endpoint under +88.9 ps at SS was grouped by the buses at its
two ends (``make LEVEL-class-timing``). The following table gives the
classes of the plan's budget and the worst others at global route, setup at
SS with the hold at FF of the same endpoints (``build/GRADE/LEVEL/class_timing_5_1_grt.txt``).

============================================================  ================  ================
Class                                                         18g setup / hold  20g setup / hold
============================================================  ================  ================
partition: merge word into the read CRC registers             +6.7 / +64.7      +13.1 / +60.3
partition: pin data into the write CRC (``crc_delay``)        +16.5 / +42.9     +10.6 / +55.5
partition: staging issue pointer into itself                  +36.1 / +48.3     +18.3 / +30.4
partition: bank timers into the violation count               +25.7 / +72.9     +22.7 / +66.3
top: commit write data into a macro's ``wd_in``               +65.1 / +28.6     +51.3 / +38.7
top: load select into ``wd_in``                               +53.0 / +34.1     +52.9 / +31.9
top: load word into ``wd_in``                                 over +88.9        +57.3 / +52.7
top: capture take into the unload word                        over +88.9        +47.7 / +44.0
top: PHY ports into the partitions                            +60.4 / +112.9    +41.1 / +53.4
============================================================  ================  ================

2.3 Routed levels
-----------------

The sign-off command's slack and electrical checks passed on both routed
levels (``signoff run ... --only slack,electrical``), and the own checks
passed on the same layouts (``make GRADE=20g flat-timing clock-tree checks
check-floorplan-final checks-bad own-checks-bad``). The following table
gives the figures against release 1.1.

=================================  ==================  ==================
Figure                             Release 1.1, 18g    20g trial
=================================  ==================  ==================
partition setup / hold, sign-off   +19.7 / +6.1 ps     +23.2 / +4.3 ps
top setup / hold, sign-off         +29.6 / +6.2 ps     +29.3 / +5.2 ps
flat top setup SS / hold FF        +19.2 / +6.2 ps     +22.9 / +5.2 ps
flat top shift setup / hold        --                  +346.5 / +5.2 ps
ck_core insertion SS / FF          563.0 / 364.9 ps    534.2 / 354.8 ps
ck_core spread SS / FF             84.1 / 65.3 ps      83.2 / 65.1 ps
partition insertion SS             204.9 ps            197.0 ps
hold-buffer area, partition / top  7.34% / 7.06%       7.01% / 6.46%
SLVT share, partition / top        4.85% / 2.27%       7.83% / 2.97%
=================================  ==================  ==================

The hand-off of the 20 Gb/s grade (``make GRADE=20g handoff``) ended
``PASS handoff: 31 files in build/20g/handoff``, with the grade's skew
schedule and grade file of constraints among them.

The flat routed slack of each schedule group (``make GRADE=20g
skew-slack``) is +159.0 / +52.0 ps out / in for RR, +49.6 / +103.4 ps for
STG and +101.6 / +165.6 ps for BANK at SS, with hold at FF of +161.8 /
+18.8, +11.7 / +9.0 and +12.4 / +14.2 ps. Each level's worst path ends at
the partition's read CRC registers (+22.9 ps), which no group launches or
captures, so every row stays at 0 ps.

3. The plan's estimates
=======================

The plan estimated each class at 20 Gb/s as its release 1.1 slack less
88.9 ps, which put the read CRC at -72.8 ps, the write CRC at about -60 ps,
the commit write data at -59.3 ps, the load select at -0.6 ps and STG at
-20.1 / -7.2 ps. None of these fell short in the trial. Synthesis at 800 ps
builds the XOR trees and the compare for the shorter period, and the
flow's repair does the same for the top's wires. The structural changes
that the plan proposed for the CRC trees and the staging compare, and the
RR offset, were therefore not made. Both CRC paths keep about 23 ps at SS
and are the first to watch if the grade is pushed further.

4. Global-route overflow
========================

The 20 Gb/s top's global route ends with 9,310 tracks over capacity (4,676
on M6), against 1,698 at 18 Gb/s, although it has 4,145 fewer cells. The
congestion map (``make GRADE=20g gdm_top-congestion-image``) shows the same
places as at 18 Gb/s, the pin edges of the resident-row macros and the
mouths of the pin channels of partitions 1 and 2, more crowded. The
detailed router cleared it with no violation. The issue asks for no
overflow before detailed routing, so this route was taken as a trial, and
the cause of the rise from 1,698 is not yet read.

A first count points at the scan connections. At the clock-tree stage the
macro band holds 13,602 buffers at 20 Gb/s and 13,348 at 18 Gb/s, about the
same, but 1,344 of the 20 Gb/s ones drive a scan input among their loads,
against 195 at 18 Gb/s, many of them into the unload capture registers in
the pin channels (count of the final loads through each buffer in the
clock-tree stage's netlist and DEF). Setup repair holds the scan enables
low and hold repair frees them, so these buffers come from hold repair of
shift paths or from setup repair of the functional loads beside them. Over
the whole top the scan hops from flip-flop to flip-flop carry 4,140 buffers
and inverters at 20 Gb/s against 2,821 at 18 Gb/s, on 49.4 mm and 47.8 mm of
hop length, which points at hold repair of the shift paths. This was not
followed further.

The pictures ``gdm_top_20g_routed.png`` (``make GRADE=20g
gdm_top-final-image``) and ``gdm_top_congestion_20g.png`` (``make GRADE=20g
gdm_top-congestion-image``, the overflow over the clock-tree stage's
layout) show the routed 20 Gb/s top and its global-route overflow.

5. Whole sign-off runs
======================

Both 20 Gb/s levels passed the whole sign-off command on the trial's
layouts, the partition first. Its first run failed only the record check,
which had no row for the new configuration, and the second, with
``--record``, passed. The top's run was made with ``--record`` and passed,
its ``levels`` check reading the partition's second run. The excerpts are
``runs/signoff/gdm_channel_20g.txt`` and ``runs/signoff/gdm_top_20g.txt``.

::

    SIGNOFF PASS gdm_channel_20g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdm_top_20g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the figures of these runs against release 1.1
and the limits of the 20 Gb/s grade. Power and drop are estimates, since
they rest on the macros' typical-only views.

===============================  ================  ==============  ==============
Figure                           Release 1.1, 18g  20g             20g limit
===============================  ================  ==============  ==============
partition power, workload, TT    31.29 mW          33.96 mW        36.5 mW
partition drop, VDD / VSS        0.30% / 0.28%     0.32% / 0.30%   1.0%
top power, workload, TT          246.2 mW          259.4 mW        287 mW
top drop, VDD / VSS              1.00% / 0.98%     1.39% / 1.52%   2.0%
top mutants, all / control       28/30, 19/20      28/30, 19/20    85%, 70%
partition mutants                29/30, 20/20      29/30, 20/20    85%, 70%
throughput, lowest channel       1000 / kcycle     1000 / kcycle   1000 / kcycle
===============================  ================  ==============  ==============

The partition's power divides into 2.62 mW of clock tree, 6.93 mW of
flip-flops, 3.11 mW of combinational logic and 21.31 mW of staging macros
(2.33, 6.20, 2.71 and 20.05 mW in release 1.1), each with its leakage, and
scales with the clock as expected (31.29 mW times 1.111 is 34.8 mW). The
top's own logic draws 18.4 mW (4.38 mW clock, 3.96 mW flip-flops, 10.06 mW
combinational), and its macros and partitions 241.0 mW. The top's drop
rose from 1.00% to 1.52%, more than the current, at a clock buffer in the
middle of the macro band, and its cause was not read. The mutant
survivors are those of release 1.1 (16, 29 and 92 at the top, 15 in the
partition).

6. Open
=======

- ``make signoff GRADE=20g`` and ``GRADE=18g`` from a clean checkout, and
  the release runs of all four levels. The 18 Gb/s levels were not run
  whole under the configurations of this revision; their layouts are those
  of release 1.1, and their own checks pass on them.
- The global-route overflow of both grades' tops.
- The clock tree step applies a row as the mean of SS and FF at both grades.
  Every row is 0 ps, so this does not matter yet, but a non-zero 20 Gb/s row
  needs the step to aim at its SS value.
