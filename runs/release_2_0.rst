=============
Release 2.0
=============

Release 2.0 mends two RTL defects that lost writes under traffic that keeps
every documented rule, and is laid out again at both speed grades and
signed off at 18 Gb/s. The testbench, which was locked since release 1.0,
gains a case for each defect.

1. RTL changes
==============

The following table lists the changes. Each is in one module, and no port,
register or latency in cycles changed.

==================  ==========================================  ================
Module              Change                                      Commits
==================  ==========================================  ================
``gdm_staging``     a fold retires its source at any distance   02afbc9
                    from the issue pointer, where the retire
                    term had left out the three entries next
                    to issue
``gdm_row_table``   between swaps the pointer moves to the      02afbc9,
                    first bank in need at or after it, in       b2053ba
                    place of one bank a cycle, so a swap no
                    longer waits up to 63 cycles for the scan
comments            the partition's reset stage and the shift   02afbc9
                    constraints' clock gates
==================  ==========================================  ================

The first form of the row table's search covered all 64 banks in one
cycle. Synthesis built it as a chain, and on the routed 20 Gb/s top the
path from a bank's state to the pointer missed setup by 22.9 ps in the
sign-off command's slack check (-77.0 ps at global route), with the ECO
unable to mend it. Commit b2053ba reads a registered copy of the banks'
need and searches in groups of eight, so a swap starts two cycles after its
bank's need. The ACT-to-ready times of section 3 did not change with it.

2. Testbench cases
==================

The sign-off command's design check refuses a testbench that reaches inside
the design, so every case observes the top's ports and registers. The
following table gives the cases and their results on the RTL of release
1.1 (commit 5d654a5) and of this release, in Verilator at both periods.

=========================================  ========  ========================  ======
Case                                       Run       Release 1.1 RTL           2.0
=========================================  ========  ========================  ======
claimed folds at the head of staging,      staging   stopped by the staging    PASS
W = 8, fold distances 10 and 12                      occupancy assertion
claimed folds at the head of staging,      overflow  FAIL, 88 overflows on     PASS
W = 32, fold distance 36                             every channel, 40 errors
row misses at the tRCD cover: a clean      rows      FAIL at seeds 1 to 6,     PASS
swap and six dirty ones of ch0 bank 6,               three to five swaps not
a RD at ACT+1200                                     ready
=========================================  ========  ========================  ======

The dirty swaps are placed from the emulator's last load beat of the swap
before, three cycles apart, so that the need of the bank rises at the point
where a scan that steps one bank a cycle has just passed it. On release
1.1's RTL the last load beat of those swaps came 1,181 to 1,202 cycles after
the ACT and the RD at ACT+1200 returned error data, against 1,122 to 1,139
on this release. The fold streams and their sweep over every fold distance
from W-2 to W+10 at windows 8 to 32 are recorded in ``fold_sweep.rst``:
occupancy peaks at W+15, nothing overflows, and the commit delay is 13
cycles to the commit write and 16 to the free at every window.

Every sign-off run of the bench passes at 0.8889 ns, and at 0.8 ns except
reset_core (section 7).

3. Swap times and the tRCD cover
================================

A probe of the first form of the search measured ACT to ``row_ready`` of
ch0 bank 6 over 48 seeds at each period, with tRP 2, W = 32, the emulator
answering within two ``ck_host`` cycles and no other traffic to the group.
The committed case on this release gives the same figures where it
overlaps (clean 554 to 558 and dirty 1,145 to 1,146 cycles at 18 Gb/s,
dirty 1,154 at 20 Gb/s, seeds 1 to 48).

=========  =============  ==============  ======================
Grade      Clean swap     Dirty swap      Dirty, release 1.1 RTL
=========  =============  ==============  ======================
18 Gb/s    553 to 557     1,144 to 1,147  1,160 to 1,210
20 Gb/s    557 to 560     1,152 to 1,155  1,169 to 1,218
=========  =============  ==============  ======================

In the dirty swap the last old-row entry is freed 39 cycles after the ACT,
the need rises at 41, the UNLOAD header leaves at about 60, UNLOAD_END at
about 582, the load request at about 615 and the last load beat at 1,124 to
1,141. An unload and a load take about 520 cycles each, and a load beat
costs 4 core cycles at 20 Gb/s against 3.6 at 18 Gb/s. The old-row drain
may take 6 cycles more under the bound of W+16 at W = 32, so one
outstanding swap needs a tRCD of 1,153 at 18 Gb/s and 1,161 at 20 Gb/s, and
the reset value of 1,200 covers it at both grades (Ohio-GDM integration
notes, section 5).

4. Layouts
==========

Both levels of both grades were laid out from the flow of release 1.1 at
six threads. The following table gives the layout tool's own stage reports
at SS (setup) and FF (hold) in ps. They read the tool's extraction and are
used only to compare stages (``tools/README.rst``).

==================  ===============  ===============  ===============  ===============  ===============
Stage               Partition 18g    Partition 20g    Top 18g          Top 18g, second  Top 20g
==================  ===============  ===============  ===============  ===============  ===============
placed              +41.5 / -44.9    +21.0 / -46.5    -75.1 / -4.9     -75.1 / -4.9     -95.5 / -1.8
clock tree          +21.2 / +0.5     +15.5 / +10.0    +33.3 / +6.1     +26.1 / +10.1    -128.5 / +3.5
global route        +28.4 / +2.1     +12.3 / +1.3     -0.1 / -2.5      -2.6 / +9.7      -88.4 / -0.1
routed              +75.2 / -10.1    +49.8 / -14.7    +35.8 / -32.1    +9.3 / -15.4     +10.9 / -22.2
cells after route   35,597           36,031           81,040           77,138           80,837
GR overflow         272              860              9,594            11,807           2,967
==================  ===============  ===============  ===============  ===============  ===============

The second 18 Gb/s top is the layout of the flow of commit bdd17ea, which
changes the top's clock-tree step only (section 6), on the same placement.

The 20 Gb/s top's misses after the tree were the partitions' commit write
data into the resident-row macros (``u_ch2`` into ``u_rr_c2_g2``, -128.5 ps)
and the status capture of ``u_regs_c0``, which the repair at global route
and the ECO on the extracted routes mended. The ECO ended its rounds at
+3.9 ps setup and +6.4 ps hold at the 20 Gb/s top. The router left no
violation at any level. Global routing of both tops still ends over
capacity, 9,594 tracks at 18 Gb/s (1,718 with the first form of the
search, 11,807 on the second layout) and 2,967 at 20 Gb/s (8,105 with it),
so the overflow moves with small netlist changes and its cause is still not
found. The router reports every edge over its adjusted capacity as still
having free tracks, and the detailed router leaves no violation.

5. First sign-off run
=====================

``make signoff GRADE=18g SIGNOFF_RUN_ARGS=--record`` ran from a clean clone
of commit 8964c08 (the build folder held only that clone's layouts of the
same build inputs, from an earlier start of the same target). Its first
start, with ``--record --release``, stopped at once with the sign-off
command's message that a record must be written in a run of its own. The
partition passed and the top did not::

    SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gdm_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are ``signoff/gdm_channel_2_0.txt`` and
``signoff/gdm_top_2_0.txt``, and both runs' figures are recorded in
``signoff.csv``. The following table gives the figures against release
1.1. Power and drop are estimates, since they rest on the macros'
typical-only views.

=================================  ================  ================  ============
Figure                             Release 1.1, 18g  Release 2.0, 18g  Limit
=================================  ================  ================  ============
partition setup / hold             +19.7 / +6.1 ps   +42.7 / +6.3 ps   not negative
partition power, workload, TT      31.29 mW          31.78 mW          33 mW
partition drop, VDD / VSS          0.30% / 0.28%     0.31% / 0.29%     1%
partition mutants, all / control   29/30, 20/20      29/30, 20/20      85%, 70%
top setup / hold                   +29.6 / +6.2 ps   +13.6 / +5.2 ps   not negative
top power, workload, TT            246.2 mW          249.7 mW          260 mW
top drop, VDD / VSS                1.00% / 0.98%     2.35% / 2.39%     2%
top clock slew at TT, worst        within 60 ps      69.7 ps           60 ps
top mutants, all / control         28/30, 19/20      28/30, 19/20      85%, 70%
=================================  ================  ================  ============

The top fails two checks. The supply drop peaks at 16.5 mV on VDD at
``gate_feed_25`` (212.4, 94.2 um) and 16.7 mV on VSS at the ``ck_core``
buffer ``clkbuf_6_0_0_ck_core`` beside it, in the macro band. The clock
slew at TT exceeds 60 ps on 291 of 9,665 clock pins, the worst at
``u_receive_fifo.g_entry[7].entry[62]``, whose gated ``ck_host`` branch
runs from an ``ICGx1`` through a ``BUFx4`` to ``BUFx12`` leaves of about 22
flip-flops. Among the own checks the top's ``ck_core`` spread at SS is
113.7 ps against 100 ps, from 463.3 ps at the unload capture of
``u_regs_c3`` to 577.0 ps at the row table's resident-row registers, which
sit behind the row table's per-bank clock gates. The same top has 81,040
cells after routing against 77,606 in release 1.1, 9,594 tracks of
global-route overflow against 1,698, and 8.50% of its area in hold buffers
against 7.06%. Section 6 gives the cause of the three misses and the
second layout of the top.

Every other own check passed on the same layouts: flat timing of both
levels in both modes at SS and FF (top +22.4 ps setup at SS, +5.1 ps hold at
FF), the partition's clock tree (208.8 ps insertion, 28.2 ps spread at SS),
the top's insertion (577.0 ps at SS, 373.4 at FF) and spread at FF
(71.5 ps), scan shift, reset state, hold-buffer area (6.65% and 8.50%),
SLVT share (7.39% and 2.10%), the floorplan check, and the refusal of every
bad input. The command exited 2 for the top's failures.

At 20 Gb/s both levels of this RTL pass the sign-off command's slack check
(partition setup +14.3 ps and hold +4.9 ps, top +4.2 ps and +6.4 ps). The
own clock-tree check of the 20 Gb/s top reads the STG offset at -5.0 ps at
SS against its tolerance of 5 ps and fails on it, with the spread at
87.6 ps and the insertion at 538.5 ps. The whole sign-off runs of the
20 Gb/s levels on this RTL are given below.

The 20 Gb/s partition's whole run, with ``--record`` in the same clone,
failed only through run reset_core, which the sign-off command runs at the
grade's period of 0.8 ns, where seed 1 meets the defect of section 7::

    SIGNOFF FAIL gdm_channel_20g (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench and gate-level checks fail on that run alone, and coverage and
mutants fail with it. Its slack, electrical, drop (within 1%), DRC, LVS and
every other check passed. The excerpt is ``signoff/gdm_channel_20g_2_0.txt``.
The 20 Gb/s top was not run whole.

6. The top's clock tree and the second run
==========================================

The top keeps its flip-flops in regions: the south strip, one region by
each partition and one in each macro pair's pin channel. A region keeps out
every cell that is not its member, and the tree builder's buffers joined
none, so the legalizer of the clock-tree step pushed each buffer that the
tree builder had placed among a region's flip-flops out over the region's
edge. On the first layout the receive FIFO's gated ``ck_host`` leaves stood
at (209, 51) um, 40 um north of the strip and 45 um west of their
flip-flops at (252, 11) um, behind a ``BUFx4`` at (291, 48) um, and the
gated branch of a row-table bank's resident-row registers hung on a buffer
43 um east of them. The long leaf wires gave the clock slew of 69.7 ps at TT
and the late row-table sinks of the spread. The gate balance then hung 11
of its ``BUFx8`` feeders, with 9 ``BUFx2`` trims in front of them, on one
upper buffer of the tree in the pin channel at x 200 to 214 um, where they
stood within 5 um of it on a few rows, and the drop peaked there. These were read from the routed database
and the sign-off command's drop report of the first run.

Commit bdd17ea changes the flow only (``flow/gdm_top/region_clock_buffers.tcl``
and ``flow/gdm_top/gate_balance.tcl``). After the macro gates are hung on
the tree, a tree buffer whose sinks all lie in one region, directly or
through other such buffers, joins that region at the mean of its sinks,
from the leaves up, and the legalizer finds it a site inside: 419 buffers
joined the strip and 4 to 11 each channel and pair region. Each feeder and
trim of the gate balance is padded by four sites on either side. The top
was laid out again from the clock-tree step at six threads, and the
partition's layout is the one of section 5. The following table gives the
two layouts of the 18 Gb/s top. Sign-off figures of the second layout come
from the runs below, own-check figures from ``make checks``,
``check-floorplan-final``, ``flat-timing``, ``clock-tree``, ``checks-bad``
and ``own-checks-bad`` on the same layouts at commit bdd17ea, all of which
passed.

=================================  ====================  ====================  ============
Figure                             First layout          Second layout         Limit
=================================  ====================  ====================  ============
setup / hold, sign-off             +13.6 / +5.2 ps       +23.1 / +7.0 ps       not negative
drop, VDD / VSS                    2.35% / 2.39%         1.49% / 1.60%         2%
clock slew at TT, worst            69.7 ps               30.3 ps               60 ps
power, workload, TT                249.7 mW              249.5 mW              260 mW
flat setup SS / hold FF            +22.4 / +5.1 ps       +29.2 / +7.0 ps       not negative
``ck_core`` insertion, SS / FF     577.0 / 373.4 ps      558.3 / 372.3 ps      600 ps
``ck_core`` spread, SS / FF        113.7 / 71.5 ps       87.2 / 85.3 ps        100 ps
schedule RR / STG / BANK, FF       +5.4 / -0.2 / +2.7    +11.7 / -0.2 / +2.7   25 ps
hold-buffer area                   8.50%                 5.85%                 under 10%
SLVT share                         2.10%                 1.77%                 at most 28%
mutants, all / control             28/30, 19/20          28/30, 19/20          85%, 70%
cells after routing                81,040                77,138                --
=================================  ====================  ====================  ============

The drop now peaks at 10.4 mV on VDD at ``gate_feed_20`` (211.6, 94.2 um),
in the same pin channel as before, and 11.2 mV on VSS at ``gate_trim_32``
(534.5, 94.0 um). The latest ``ck_core`` sink is
``u_regs_c3.load_select[10]`` at 558.3 ps and the earliest
``u_transmit_fifo.g_entry[4].entry[29]`` at 471.0 ps, at SS.

The first whole run of the top at commit bdd17ea, with ``--record``, used
the partition's run of section 5, copied from the clean clone's build. It
failed only the check ``levels``, since the partition's GDS of this build
has another digest than the clone's (the DEFs are the same, and the GDS
carries the date it was written), so no run of the partition had judged
it, and its power left the partitions out (122.3 mW). The partition was
then run whole on this build, and the top after it, both with
``--record``::

    SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are ``signoff/gdm_channel_2_0_run2.txt`` and
``signoff/gdm_top_2_0_run2.txt``, and the figures are recorded in
``signoff.csv``. The partition's figures are those of
section 5 (setup +42.7 ps, hold +6.3 ps, 31.78 mW). The top run took
58 minutes at 13 jobs, and its check ``drc`` passed on the deck's 258
rules.

The 20 Gb/s top was laid out again with the same flow at commit bdd17ea on
the partition of section 5, and run in the sign-off command's slack,
clocks and ir checks alone. Slack and clocks passed (setup +6.4 ps, hold
+7.7 ps), and ir failed at 2.14% on VDD and 2.31% on VSS, at
``gate_feed_26`` and ``gate_feed_29`` (459.9, 94.2 um): eleven feeders
stand on 4.2 um of three rows in the pin channel under ``u_ch2``, ten of
them upsized by repair to ``BUFx24``, so the padding of four sites is not
enough there.
The own clock check of that top fails the STG and RR offsets at SS,
-5.0 ps and -6.6 ps against the 5 ps tolerance, with the spread at 71.7 ps
and the insertion at 542.9 ps. Cells after routing are 78,340, and global
routing ends 2,152 tracks over capacity.

7. Defect found after the second run
=====================================

In run reset_core, step "APB write across a short core reset", the APB
write of 33 to ``WINDOW`` is performed after a core reset of 2 cycles for
some phases of ``ck_apb`` against ``ck_core``, and the later read returns
0x21 where the reset value 0x10 is expected. It fails on the RTL of release
1.1 as well, at seed 4 at 0.8889 ns and at seeds 2 and 5 to 9 at 0.8 ns, and
on the RTL of commit bdd17ea at seeds 2 and 8 at 0.8889 ns and seed 1 at
0.8 ns. The sign-off runs use seed 1 at 0.8889 ns, which passes. Reading
the RTL, the APB side raises its request one ``ck_apb`` cycle after the
setup phase and drops it only once its own copy of the core reset, two
``ck_apb`` edges late, shows the core in reset. A core reset that starts
inside that cycle and ends within it lets the core leave reset, see the
request low, and then take the request that rises next, so the write is
performed after the reset and the access ends with ``apb_pslverr``. This
breaks the rule of the Ohio-GDM Interface Specification, section 8.1, that
a request raised before a core reset is never performed after it. Section 8
gives the mend.

8. The core-register mend and the third top layout
==================================================

The mend is in ``gdm_core_regs`` and its port in ``gdm_top`` (commit
cd3369c); the partition does not change. After a reset the core registers
take no request until they have seen the APB side's copy of the core reset
(the output of the ``ck_apb`` reset synchronizer of ``rst_core_n``), through
a new two-stage synchronizer, low and then high again. The APB side answers
every waiting access with an error while that copy is low and drops the
request; the copy stays low until the fourth ``ck_apb`` edge after the
reset ends and rises two edges before the first request of a new access,
so no latency in cycles changes.

Run reset_core gains a last step (commits cd3369c and a1e0bb7): a write of
``TRCD`` whose setup phase is sampled at one ``ck_apb`` edge, and a core
reset of 1 to 4 ``ck_core`` cycles that falls at each falling ``ck_core``
edge after that setup edge where the pulse still ends before the next
``ck_apb`` edge, 44 cases, each followed by a read of ``TRCD`` once the link
has restarted, and at the end a write that must be performed. The sweep
was first a run of its own, which the sign-off command's design check
refused, since it allows 12 runs. The following table gives the results in
Verilator.

==========================================  ===================  ==============
Run and seeds                               RTL before the mend  Mended RTL
==========================================  ===================  ==============
reset_core, default seed, 0.8889 ns         FAIL, 25 of 44       PASS
reset_core, seeds 1 to 30, 0.8889 ns        FAIL at all 30       PASS at all 30
reset_core, seeds 1 to 10, 0.8 ns           FAIL at all 10       PASS at all 10
all 12 sign-off runs, 0.8889 ns             --                   PASS
==========================================  ===================  ==============

The top was then laid out again from synthesis with the flow of commit
bdd17ea, on the partition of section 5 (first layout below). The sign-off
command's slack check passed it, but its electrical check failed 5 clock
pins over the 0.32 ns slew limit at SS, and the own clock check read a
``ck_core`` spread of 106.1 ps at SS. Read from the routed database: the
placer had put each register clock gate beside its enable logic, a
row-table gate 176 um east of its flip-flops, so its ``ICGx1`` drove that
wire at 0.44 ns; such gates came late, and the gate balance fed 65 of them
from upper tree buffers up to 320 um away, twelve of them from one buffer
in the pin channel under ``u_ch2``, with slews of 0.27 to 0.39 ns on the
feed wires.

Commit 2c12626 changes the flow's clock-tree and ECO steps: each register
gate moves to the first buffer of its gated tree before the gate balance
(100 gates, the farthest 185 um), a feed wire longer than 100 um gets
repeaters (12), and on the first extraction of the routes a ``ck_core``
gate whose registers start more than 88 ps before the top's latest register
takes a ``BUFx2`` in front of it while its own latest stays before the
top's latest (6 gates). The gate balance then fed 19 gates, with the worst
41 ps from the ungated mean, in place of 65 and 128 ps. The second layout
has the first two changes, the third all three; both were laid out from the
clock-tree step at eight threads.

=================================  ==============  ==============  ==============  ============
Figure                             First layout    Second layout   Third layout    Limit
=================================  ==============  ==============  ==============  ============
setup / hold, sign-off             +17.2 / +5.0    +29.7 / +7.6    +29.7 / +7.2    not negative
slew misses, sign-off, SS          5               0               0               0.32 ns
clock slew at TT, worst            33.0 ps         29.0 ps         29.0 ps         60 ps
drop, VDD / VSS                    --              --              1.02% / 1.01%   2%
power, workload, TT                --              --              248.3 mW        260 mW
mutants, all / control             --              --              28/30, 19/20    85%, 70%
``ck_core`` spread, SS / FF        106.1 / 85.0    99.5 / 72.0     86.2 / 72.0     100 ps
``ck_core`` insertion, SS / FF     572.4 / 376.9   546.5 / 371.3   546.5 / 371.3   600 ps
flat setup SS / hold FF            +21.4 / +5.0    --              +37.7 / +7.2    not negative
hold-buffer area                   5.58%           --              4.56%           under 10%
cells after routing                73,873          --              72,627          --
global-route overflow              --              8,933           8,933           --
=================================  ==============  ==============  ==============  ============

Sign-off figures of the first two layouts come from the command's slack,
electrical and clocks checks alone, those of the third from its whole run
below; own-check figures come from ``make checks CHECK_STAGE=final``,
``check-floorplan-final``, ``flat-timing`` and ``clock-tree`` at two or
three threads on the same layouts, and on the third layout these and
``make checks-bad own-checks-bad``, run apart as ``make signoff`` runs them,
all passed. Given ``CHECK_STAGE=final`` in the same call, the hold-area
case pads the final partition, whose fillers leave no room for hold cells,
so that case fails there; it refuses its padded layout when run apart. In the third layout
the earliest ``ck_core`` sink is ``u_ch3/u_staging.entry_old[39]`` at
460.3 ps and the latest ``u_regs_c1.config_strip[48]`` at 546.5 ps, at SS.

The partition's layout is that of section 5, and its bench, mutants and
gate-level checks now run the testbench of commit a1e0bb7, so it was run
whole first, then the top, both with ``--record`` on this build at commit
2c12626::

    SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are ``signoff/gdm_channel_2_0_run3.txt`` and
``signoff/gdm_top_2_0_run3.txt``, and the figures are recorded in
``signoff.csv``. The partition's figures equal those of section 5 (setup
+42.7 ps, hold +6.3 ps, 31.78 mW, drop 0.31% and 0.29%, mutants 29 of 30 and
20 of 20). The partition run took 72 minutes at six jobs beside other runs,
the top run 52 minutes at 13 jobs. The top's drop peaks at 7.11 mV on VDD
over ``u_ch2`` and 7.05 mV on VSS at ``gate_feed_3`` (254.3, 46.4 um); the
pin channel under ``u_ch2`` that held twelve feeders no longer stands out.
The top's surviving mutants are 16, 29 and 92, as before.

The 20 Gb/s top was laid out with the same flow from synthesis on the
20 Gb/s partition of section 5. The gate placement moved 100 gates (the
farthest 149 um), the gate balance moved 16, 3 and 1 gates in three rounds
and put 12 repeaters on their feed wires, and the routed trim found no gate
below its goal. The flow's ECO ended at
+10.5 ps setup and +5.2 ps hold on its own timer. The own clock check gives
a spread of 82.0 ps and an insertion of 529.6 ps at SS and passes the RR
offset (+1.4 ps), but the STG offset of ``u_ch1`` to ``u_ch3`` reads
-5.0 ps, just over the 5 ps tolerance of that grade. Neither 20 Gb/s level
was run in the sign-off command on this RTL.

9. Open
=======

- The 20 Gb/s levels on this RTL: the partition's whole run, and the top's
  layout with the flow of commit 2c12626 and its whole run.
- The sign-off command's release runs of the four levels.
- The global-route overflow of both tops (section 4).
- Partition mutant 15 and top mutants 29 and 92, whose arguments are in the
  Ohio-GDM Specification, section 9.
