Release 1.1, first pass
=======================

Release 1.1 clocks every macro through a gate of its own, registers the
resident-row load select beside the macros and captures the unload read
beside each macro pair (Ohio-GDM Specification, sections 4.1 and 6.4). The
function is unchanged, and the testbench is the locked one of release 1.0.
This record covers the builds of that change, the review that shaped them,
and the sign-off runs made on them. Release 1.0 (commit abff3e6) stays the
signed-off release: the top of this pass fails the project's own clock tree
check by 13.1 ps of spread, and its release run was not made.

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
top6    strip logic in its region, macro band      +47.9 ps        +62.4 / +2.6    slack and electrical pass
        moved, no -allow_congestion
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

3. Open
-------

- The spread of 113.1 ps at SS fails the specification's 100 ps. The earliest
  sinks are inside the partitions, from 419.7 ps at ``u_ch1``: the top's tree
  now reaches the partitions' clock pins about 35 ps earlier than in release
  1.0. The latest are registers of the strip behind clock gates, up to
  532.8 ps at ``u_row_engine.load_beat[9]``, and the gate balancing step left
  a gate 50.2 ps from the ungated mean after its third round. A balancing
  step for the partition pins, and a look at that gate, come next. The row
  stands in ``signoff/pending``.
- Global routing still leaves 1,486 tracks of overflow before the router's
  detailed passes, against the goal of none (``gdm_top_congestion.rst``
  reached 186 before the capture regions of R5-1 were added).
- The top's whole sign-off run on top6 is recorded in section 4. Its release
  run and a ``make signoff`` from a clean checkout were not made in this
  pass.
- The top's power at the workload is the whole run's (section 4); the
  estimate before the run was about 243 mW against the target of 260 mW.
- Partition mutant 15 stays without a catching test, since the testbench is
  locked in this release.
