Release 1.1, first pass
=======================

Release 1.1 clocks every macro through a gate of its own, registers the
resident-row load select beside the macros and captures the unload read
beside each macro pair (Ohio-GDM Specification, sections 4.1 and 6.4). The
function is unchanged, and the testbench is the locked one of release 1.0.
This record covers the builds of that change, the review that shaped them,
and the sign-off runs made on them. Release 1.0 (commit abff3e6) stays the
signed-off release: the top's whole run on its first complete layout failed
the sign-off command's DRC check on five power-grid line ends, and the top's
release run was not made.

1. Partition
------------

The partition's staging macros each take an ``ICGx8DC_ASAP7_75t_SL`` gate,
enabled by the OR of the registered read and write enables, placed at the
macro's clock pins and fed from the input of its nearest leaf buffer after
the tree. Routed, the partition missed hold by 1.2 ps at FF on a PHY input
(``phy_ca[10]`` to ``u_ca_decode.ca_word[10]``). The ECO step of the top now
serves the partition too, and repairs on OpenROAD's extraction of the routed
DEF, as sign-off extracts. With the tree step's hold margin of 10 ps it added
715 hold buffers for 49 ends and took the hold buffers to 8.00% of cell
area. The layout tool's hold repair keeps slack in hand at ends that already
meet the margin, and put 656 buffers in for the one end that missed. With a
margin of 4 ps and only missing ends padded, the ECO resized one cell.

The release run at commit 6e2aa5d ends as follows
(``signoff/gdm_channel_release_1_1.txt``).

::

    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gdm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the partition with release 1.0.

==============================  ==============  ==============  ==============
Figure                          Target          Release 1.0     Release 1.1
==============================  ==============  ==============  ==============
power, workload, TT             at most 33 mW   52.56 mW        31.29 mW
staging macros                  --              41.00 mW        20.05 mW
setup / hold, sign-off          not negative    +23.1 / +3.3    +19.7 / +6.1
insertion / spread, SS          230 / 100 ps    200.3 / 23.7    200.9 / 30.4
insertion / spread, FF          230 / 100 ps    121.2 / 18.8    118.9 / 24.6
IR drop, VDD                    1%              0.62%           0.30%
hold-buffer area                under 8%        6.19%           7.34%
SLVT share of cells             at most 28%     5.44%           4.85%
mutants, all / control          85% / 70%       29/30, 20/20    29/30, 20/20
==============================  ==============  ==============  ==============

The own checks passed on the same layout: scan shift, reset state, hold
area, SLVT share, flat timing in both modes at SS and FF, the clock tree
against the schedule and the floorplan of the final layout.

2. Top
------

The top was built six times on the partition's views. The review of the
change (Ohio-GDM Design Review, rows R5-1 to R5-5) found the capture and
select registers placed in the strip or far from their pairs, the capture
select with a fan-out of 256, and the clock step stopped by the held gates
on any RR row. A second pass of the placement and floorplan
(``gdm_top_congestion.rst``) found the cause of the global-route congestion
in the strip region. The following table gives the builds.

======  =========================================  ==============  ==============  ===============================
Build   Change                                     5_1 setup SS    Sign-off        Result
======  =========================================  ==============  ==============  ===============================
top1    gates, early select, unload capture        -119.5 ps       --              ECO on the old extraction
top2    ECO on sign-off's extraction               -119.5 ps       --              incremental route congested
top3    slew margin 3%, stamps cover the views    -98.3 ps        --              stopped for the review fixes
top4    review fixes R5-1 to R5-3                  -289.7 ps       -20.7 / +2.0    reset path and slew misses
top5    ECO in rounds on fresh extractions         -289.7 ps       -20.4 / +2.0    8 slew misses at SE pins
top6    strip logic in its region, macro band      +47.9 ps        +62.4 / +2.6    whole run: drc fails, spread
        moved, no -allow_congestion                                                fails the own check
top9    partition clock pins balanced in the ECO   +47.9 ps        +30.3 / +2.5    spread 95.1 ps, own checks pass
top10   narrow M5 grid ends lengthened             +47.9 ps        +36.1 (ECO)     drc and slack pass, 2 slew misses
======  =========================================  ==============  ==============  ===============================

Sign-off columns are setup / hold in ps from the command's slack check alone
(``--only slack,electrical``). On top4 and top5 the ECO's repairs held on its
own extraction (+10.4 ps setup in the last round of top5) but sign-off read
the row table's reset distribution 20.4 ps short: that path ran 813 ps across
a strip whose logic had piled up at the region's edges, and the fix of top6
removed it rather than the gap between the two timers.

Top6 is the layout of this pass. Global routing ended with 1,486 tracks over
the adjusted capacity (715 on M6), without ``-allow_congestion``, and one
gcell edge with more wires than free tracks after the repair; the router
cleared them. The ECO found 8 slew misses and no timing miss in its first
round and nothing in its second. The own checks on top6 gave the following.

=====================================  ==============  ====================
Check                                  Target          Top6
=====================================  ==============  ====================
flat setup / hold, func, SS / FF       not negative    +21.9 / +5.6 ps
clock insertion, SS / FF               600 ps          532.8 / 341.5 ps
clock spread, SS / FF                  100 ps          113.1 / 78.4 ps
RR group against its row, SS / FF      within 25 ps    -2.0 / +5.7 ps
hold-buffer area                       under 10%       6.76%
SLVT share of cells                    at most 28%     2.92%
scan shift, reset state                pass            pass
floorplan, final layout                pass            pass
=====================================  ==============  ====================

3. Top6: whole run, clock spread and grid ends
----------------------------------------------

The whole run on top6 (``signoff/gdm_top_1_1_top6.txt``) passed 28 checks:
246.1 mW on the workload, IR drop 1.22% on VDD and 1.60% on VSS, mutants 28
of 30 and 19 of 20 with the rest proved equivalent, setup +62.4 ps and hold
+2.6 ps. It failed ``drc``::

    fail rule/V5.M5.EN.1: 5 of 'Min. enclosure of V5 by M5 on at least two
    opposite sides : 11nm' at (82.96, 46.66) in gdm_top, (414.97, 133.06) in
    gdm_top, (248.99, 46.66) in gdm_top and 2 more

Every marker lies on a partition's centre line at an edge of the macro band.
The grid puts 24 nm M5 straps in the 2.5 um gap between a partition's two
macro pairs, and since the band moved 4 um south their ends sit on the V5
cut to the M6 straps with no enclosure. The grid's end step, which already
lengthened the narrow M7 straps, now lengthens those M5 ends by 0.1 um too
(12 of them).

The own clock-tree check failed on top6 with 113.1 ps of spread at SS. Read
flat at nominal delay, the top's ck_core registers arrive from 437.7 to
532.8 ps (mean 470.2 ps) and the partitions' from 419.7 to 462.9 ps (mean
435.6 ps). The tree step's estimates read the partitions late, so the
balance is made in the ECO step on the routes' first extraction: each
partition pin is fed through a ``BUFx4_ASAP7_75t_SL`` while the partition's
earliest registers, read as the pin's arrival plus the early latency of its
timing view, come before the top's earliest. Balanced to the top's mean, one
partition stayed 5.5 ps early and the spread came to 100.1 ps. Balanced to
the earliest (top9), each partition took one buffer, and the check passed
with 95.1 ps at SS and 78.4 ps at FF, between the top's own earliest
(437.7 ps at ``u_regs_c0.unload_word[212]``) and latest (532.8 ps at
``u_row_engine.load_beat[9]``). The partitions' later clock took setup from
their outputs, from +62.4 to +30.3 ps at sign-off. On top9 the own checks
passed: flat setup +21.6 ps at SS and hold +5.6 ps at FF in both modes, scan
shift, reset state, hold buffers 6.76%, SLVT 2.93% and the final floorplan.

4. Top10: grid ends
-------------------

Top10 rebuilt the top from its floorplan with the lengthened M5 ends. The
sign-off command's ``drc``, ``slack`` and ``electrical`` checks alone gave::

    PASS  drc          3 of 3 items passed, 1088 s
    PASS  slack        42 of 42 items passed, 218 s
    FAIL  electrical   7 of 13 items passed, 218 s
        fail slew/func/SS: 2 pins over; worst remap63842/D 0.4014 ns (at most
        0.32), u_regs_c1.g_pair[1].u_capture_gate.g_register.u_icg/SE 0.3483 ns

The ECO's last round had read no slew over 97% of the limit on the same
extraction, so the ECO now judges slew against 85% of the limit, as it did
on the layout tool's extraction in release 1.0. The layout of that change
was not built in this pass. On top10 the partition balance put six buffers
in front of the partition pins, and the own checks passed: clock insertion
549.4 ps and spread 82.0 ps at SS, 351.2 ps and 64.1 ps at FF, RR group
-0.4 ps at SS and +3.8 ps at FF, flat timing in both modes, scan shift,
reset state, hold buffers 7.06%, SLVT 2.27% and the final floorplan.

5. Open
-------

- The committed flow's top (top10 with the ECO's slew margin of 85%) was not
  built, so its electrical check, whole run, release run and a ``make
  signoff`` from a clean checkout were not made in this pass
  (``signoff/pending``). The
  figures of top6 stand in ``runs/signoff.csv``, so the next whole run must
  record its own before a release run.
- Global routing still leaves 1,486 tracks of overflow before the router's
  detailed passes, against the goal of none (``gdm_top_congestion.rst``
  reached 186 before the capture regions of R5-1 were added).
- The ECO's own timer read the row table's reset path on top4 and top5
  30 ps better than sign-off, on the same extraction, and the slews of the
  capture gates' test enables 0.40 ns at sign-off where the ECO saw none
  over 0.31 ns. Top6 removed those paths, not the gap.
- Partition mutant 15 stays without a catching test, since the testbench is
  locked in this release.
