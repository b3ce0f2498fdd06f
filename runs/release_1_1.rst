Release 1.1
===========

Release 1.1 clocks every macro through a gate of its own, registers the
resident-row load select beside the macros and captures the unload read
beside each macro pair (Ohio-GDM Specification, sections 4.1 and 6.4). The
function is unchanged, and the testbench is the locked one of release 1.0.
This record covers the builds of that change, the review that shaped them,
and the sign-off runs made on them. Sections 1 to 4 give the first pass,
whose top failed the sign-off command's DRC check on five power-grid line
ends and then its electrical check on two pins. Section 5 gives the final
layout (top11), section 6 the ``make signoff`` from a clean checkout that
signed it off, and section 7 the release runs.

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

The top was built on the partition's views. The review of the change (Ohio-GDM Design Review, rows R5-1 to R5-5) found the capture and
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
top3    slew margin 3%, stamps cover the views     -98.3 ps        --              stopped for the review fixes
top4    review fixes R5-1 to R5-3                  -289.7 ps       -20.7 / +2.0    reset path and slew misses
top5    ECO in rounds on fresh extractions         -289.7 ps       -20.4 / +2.0    8 slew misses at SE pins
top6    strip logic in its region, macro band      +47.9 ps        +62.4 / +2.6    whole run: drc fails, spread
        moved, no -allow_congestion                                                fails the own check
top9    partition clock pins balanced in the ECO   +47.9 ps        +30.3 / +2.5    spread 95.1 ps, own checks pass
top10   narrow M5 grid ends lengthened             +47.9 ps        +36.1 (ECO)     drc and slack pass, 2 slew misses
top11   vias' resistance in the extraction         +51.1 ps        +29.6 / +6.2    whole run and own checks pass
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

5. Top11: vias in the extraction
--------------------------------

The two slew misses of top10 came from the extraction, not from the margin.
The ECO and the final parasitics read OpenROAD's extraction with every via
at 0 ohm, because the extraction set no via resistance, where the sign-off
command counts the kit's. The net into ``remap63842/D``, about 300 um of
top wire, read 3,591 ohm against sign-off's 4,843 ohm, and its far-end slew
0.31 ns against 0.40 ns. The extraction step now reads each via's
resistance from the kit's RC settings and stops if it finds none. On the
same layout the ECO's timer then read the worst slack within 0.2 ps of
sign-off. The ECO's slew margin stays at 85% of the limit; it was not
tuned again.

The partition was rebuilt with the changed extraction. Its layout is the
same as before (the stage stamps matched, and the final DEF is unchanged),
and only its parasitics and timing views changed: flat setup +16.1 ps at SS
and hold +6.1 ps at FF (before, +18.3 / +5.2 ps), insertion and spread
204.9 / 30.8 ps at SS and 123.3 / 25.4 ps at FF.

Top11 was built on those views from its floorplan with the committed flow
of commit f595fd0. Global routing ended with 1,698 tracks over capacity,
857 of them on M6, at the mouths of the pin channels and in the capture
regions beside the macro pairs (``gdm_top_congestion_1_1.png``); the
detailed router cleared them. Setup after global-route repair (stage 5_1)
was +51.1 ps at SS. The ECO's first round read +74.9 ps setup and +6.2 ps
hold, found 23 slew misses at 24 drivers, split 4 nets at their far loads,
put 6 buffers before partition clock pins and rerouted 440 nets; its second
round read +29.4 / +6.2 ps and found nothing to repair.

The own checks on top11 gave the following.

=====================================  ==============  ====================
Check                                  Target          Top11
=====================================  ==============  ====================
flat setup / hold, func, SS / FF       not negative    +19.2 / +6.2 ps
flat setup / hold, shift, SS / FF      not negative    +384.8 / +6.2 ps
clock insertion, SS / FF               600 ps          563.0 / 364.9 ps
clock spread, SS / FF                  100 ps          84.1 / 65.3 ps
RR group against its row, SS / FF      within 25 ps    +0.3 / +4.6 ps
hold-buffer area                       under 10%       7.06% (9,186)
SLVT share of cells                    at most 28%     2.27%
scan shift, reset state                pass            pass
floorplan, final layout                pass            pass
=====================================  ==============  ====================

The partition pins' clock arrivals at the top were 350.2, 338.5, 335.1 and
344.8 ps at SS (``u_ch0`` to ``u_ch3``) and 240.5, 230.0, 226.4 and 234.3 ps
at FF. The routed slack of the schedule groups is in the Ohio-GDM
Specification, section 6.2: no offset in either direction raises a level's
worst setup slack, so every row stays at 0 ps.

6. Clean-checkout sign-off
--------------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of commit
a4de7c2, moved to f595fd0 before the top's run (that commit removes only the
top's pending row), with an empty build folder. It built both levels, ran
the sign-off command on each and every own check, and ended with exit code
0 in 139 minutes. Its final DEFs and top netlist were byte-equal to those of
the working build. Commit 0bb1d10 changes only records and documents, so it
has the same build inputs. The command's verdicts were::

    SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are ``signoff/gdm_channel_1_1.txt`` and
``signoff/gdm_top_1_1.txt``. The top's figures were recorded in
``signoff.csv``; the partition's equal the record of its release run at
commit 6e2aa5d and were not written again. The top draws 246.16 mW on the
workload (104.3 mW in the sixteen resident-row macros, 125.2 mW in the four
partitions, 16.7 mW in its own logic and clock), with an IR drop of 1.00% on
VDD and 0.98% on VSS, setup +29.6 ps at SS and hold +6.2 ps at FF. The
partition draws 31.29 mW with a drop of 0.30% and 0.28%. Every own check
passed, and each refused its bad input.

The following table gives the worst path on each side of the resident-row
macros at the top, setup at SS and hold at FF, from the sign-off command's
timing reports. Release 1.0's figures come from its sign-off and the flow's
detailed-route report as the release 1.1 issue gives them; the flow's
per-side figures of release 1.1 were not read, since the ECO now times on
sign-off's extraction and its worst slack is within 0.2 ps of sign-off.

=========================================  ======================  ==============
Side and path                              Release 1.0             Release 1.1
=========================================  ======================  ==============
out: macro read to unload register,        +0.3 ps (sign-off)      +272.1 ps
setup SS
out: macro read into the partition,        not read                +184.2 /
setup SS / hold FF                                                 +161.0 ps
in: load select to ``wd_in``, setup SS     +6.8 ps (sign-off),     +88.3 ps
                                           -3.5 ps (flow)
in: load select to ``wd_in``, hold FF      -7.85 ps (flow,         +23.6 ps
                                           45 ends)
in: load word to ``wd_in``, hold FF        shared pin, above       +18.5 ps
in: partition write data to ``wd_in``,     not read                +29.6 ps
setup SS
=========================================  ======================  ==============

In release 1.1 the worst setup of the top is the partition's commit write
data into a macro (``u_ch2`` into ``u_rr_c2_g2``), not a path of the load
or unload engine.

7. Release runs
---------------

The sign-off command's release runs were made at commit 0bb1d10, on the
final layouts rebuilt from that commit's files on a replaced machine, the
partition first and the top after it (``signoff/gdm_channel_release_1_1.txt``
and ``signoff/gdm_top_release_1_1.txt``). The rebuild repeated the records of
top11: global routing ended with 1,698 tracks over capacity, the ECO's two
rounds read +74.9 and +29.4 ps, and every own check gave the figures of
section 5. The runs took 48 and 66 minutes at ``-j 8`` and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gdm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's figures equal the record of ``signoff.csv``: the partition
31.29 mW, setup +19.7 ps and hold +6.1 ps, the top 246.16 mW, +29.6 ps and
+6.2 ps. The partition's mutant check caught 29 of the full draw, set one
aside and left mutant 15, and caught all 20 of the control draw. The top's
caught 28 and 19, with 2 and 1 proved equivalent, and left mutants 16, 29
and 92 (Ohio-GDM Specification, section 9). ``make handoff`` on the same
build wrote its 27 files and passed.

8. Global-route congestion of top11
-----------------------------------

Top11's global route ends with 1,698 tracks over the adjusted capacity on
1,389 gcell edges, read from the router's last congestion report. 696 of
them lie on horizontal edges of 6 tracks in the gcell columns at the pin
edges of the resident-row macros, over the whole height of the macros,
most of all on both sides of the pin channel of channel 0's second pair
(x 116 and 132 um). Vertical overflow lies at the channels' south mouths
(y 44 to 48 um) and in the 10 um between the macro band and the partitions
(y 128 to 140 um), where the channel's wires turn to the partitions' south
pins. The nets named on the edges of the column at x 116 um are the write
multiplexers' outputs into ``wd_in`` with the buffers that setup repair put
on them, the unload word's shift register and its OR of both pairs'
captures, and a branch of the scan enable tree. The capture regions
(Ohio-GDM Design Review, row R5-1) keep every other cell out of the upper
37 um of each pin channel, so the write multiplexers and their buffers
share the lower 47 um.

One trial of this release widened the capture regions to the full 84 um
of the channel, to spread the captures. The regions then kept the write
multiplexers out of the channels altogether: setup at SS after placement
repair was -518.1 ps (1,934 endpoints), and the global router stopped with
congestion (``GRT-0116``). It was not kept. The congestion pass of release
1.0 (``gdm_top_congestion.rst``) had reached 186 tracks before the capture
regions were added. A fix that gives the write multiplexers and the
captures room side by side in the channel, or moves the unload word out of
it, was not built in this release.

9. Open
-------

- Global routing of the top ends with 1,698 tracks over capacity (857 on
  M6) at the pin-channel mouths and in the capture regions, against the goal
  of none. The congestion pass of release 1.0 reached 186 before the capture
  regions of R5-1 were added (``gdm_top_congestion.rst``). No layout change
  against it was tried in release 1.1, and the detailed router clears it.
- The layout tool's stage report of top11 reads hold at FF 39.9 ps worse
  than sign-off (-33.7 against +6.2 ps); its cause was not found, and the
  closure reads OpenROAD's extraction as sign-off does.
- The ECO's slew margin of 85% was set on the extraction without via
  resistance and was not tuned again; top11 passed with it.
- The top's IR drop fell from 1.22% / 1.60% on top6 to 1.00% / 0.98% on
  top11 with the same grid and nearly the same power; the cause was not
  read.
- Partition mutant 15 stays without a catching test, since the testbench is
  locked in this release. Top survivor 16 changes power only.
