ck_core: skew schedule and the top's tree
=========================================

The skew schedule had three rows at 0 ps and no clock script read it. The
clock tree step of each level now applies its rows
(``flow/skew_schedule.tcl``, sourced by ``flow/post_cts.tcl``) before timing
repair, and the choice of each offset was taken from the routed layouts of
both levels. Every figure below is from the project's flat timing and clock
tree checks (``make flat-timing clock-tree``) on both levels' final netlists
and parasitics, built at 4 threads.

1. Group slack
--------------

The following table gives the worst slack of the paths launched from each
group's clock pins (out) and captured at them (in), on the routed levels
with every offset at 0 ps (``make skew-slack``).

=======  ===========  ==========  ==========  ==========  ==========
Group    Level        Setup out   Setup in    Hold out    Hold in
                      SS (ps)     SS (ps)     FF (ps)     FF (ps)
=======  ===========  ==========  ==========  ==========  ==========
RR       gdm_top      +30.0       +8.2        +157.0      +23.0
STG      gdm_channel  +89.9       +101.4      +12.9       +8.2
BANK     gdm_channel  +172.3      +181.7      +14.4       +21.4
=======  ===========  ==========  ==========  ==========  ==========

The top's worst setup paths end at the resident-row macros' write data::

   gdm_top slow: RR    in       8.2 ps  u_ch2/u_rr_port.rr_ld_sel[3]$_SDFF_PP0_/QN -> u_rr_c2_g3.u_ram/wd_in[20]
   gdm_top slow: worst paths of the level
   gdm_top slow:            8.2 ps  u_ch2/u_rr_port.rr_ld_sel[3]$_SDFF_PP0_/QN -> u_rr_c2_g3.u_ram/wd_in[20]
   gdm_top slow:            9.6 ps  u_ch2/u_rr_port.rr_ld_sel[1]$_SDFF_PP0_/QN -> u_rr_c2_g1.u_ram/wd_in[18]
   gdm_top slow:           13.0 ps  u_ch2/u_rr_port.rr_ld_sel[1]$_SDFF_PP0_/QN -> u_rr_c2_g1.u_ram/wd_in[6]
   gdm_top slow:           15.3 ps  u_ch2/u_rd_path.merge_word[142]$_DFF_P_/QN -> u_ch2/u_rd_path.read_crc_held[27]$_DFF_P_/D

These are paths into the RR group, so an earlier macro clock costs them
exactly what it gives the reads (+30.0 ps). The partition's worst paths end
at the read and write CRC registers (``read_crc_held``, ``crc_delay``,
+15.3 to +28.4 ps for the first ten), which no group launches or captures,
so STG and BANK would gain nothing there. Every row stays at 0 ps.

2. Applying an offset
---------------------

After the tree is built, the leaf buffers of a group climb the tree one
buffer level at a time until the mean offset over SS and FF meets the row.
A leaf shared with other sinks gets a copy of its buffer for the group's
sinks. The group is taken earlier and no other sink moves, so no offset
costs insertion delay, which the partition (216.1 of 230 ps) and the top
(590.1 of 600 ps) could not spare.

A trial partition with STG at 40 ps and BANK at 30 ps was built through
to the final layout. The following table gives its figures beside those of
the build with every row at 0 ps.

=============================  ==============  ==============
Figure                         Rows at 0 ps    Trial
=============================  ==============  ==============
STG measured, SS / FF          +4.3 / +0.6     +48.2 / +27.4
BANK measured, SS / FF         +3.6 / -0.5     +36.1 / +16.9
insertion at SS                216.1 ps        220.1 ps
flat setup at SS               +15.3 ps        +12.8 ps
flat hold at FF                +4.9 ps         +8.3 ps
hold buffers                   4,383 (6.66%)   5,656 (8.63%)
=============================  ==============  ==============

The trial fails the hold-buffer limit of 8% and loses setup slack, which
confirms the choice of 0 ps. On the top, a trial at the clock tree step with
RR at 30 ps measured +34.2 ps at SS and +18.0 ps at FF after two rounds. That
trial was not routed.

3. Rebuild
----------

The partition was rebuilt from its floorplan and the top from synthesis,
with the schedule script in place (``make gdm_channel-final
gdm_channel-views gdm_top-final``). With every row at 0 ps the script
changes nothing, and both layouts came out with exactly the figures of the
layouts before it.

===========================  ==============  ==============
Figure                       gdm_channel     gdm_top
===========================  ==============  ==============
flat setup, SS               +15.3 ps        +8.2 ps
flat hold, FF                +4.9 ps         +3.4 ps
shift hold, FF               +4.9 ps         +3.4 ps
insertion, SS / FF           216.1 / 136.5   590.1 / 367.8
spread, SS / FF              38.4 / 35.6     92.4 / 61.9
RR measured, SS / FF         --              -19.9 / -9.4
hold buffers                 6.66%           3.73%
===========================  ==============  ==============

The resident-row macros sit 19.9 ps after the mean of the top's other sinks
at SS, within the check's 25 ps of their row.

The clock check still refuses a schedule whose STG row reads 120 ps
(``make clock-tree-bad``)::

   FAIL STG            pins   672  offset  120.0 ps  measured    4.3 ps  earliest  183.1  latest  190.1
   PASS: the clock tree check refused the altered schedule

4. The top's trunk
------------------

The trunk and branch hook of the top's clock step had been left unused
because the tree builder, given the tap's net and every gated net, built
each gated net as a tree of its own below a gate that hung at a leaf of the
tap's tree. The gated flip-flops then came one gate and one gated tree after
the others. Built again on this revision with its first LVT trunk, the gated
groups were 85 to 242 ps late at placement and the partitions were reached
at 427 ps at SS, since the port drove 96 um of wire before the first buffer
(83.6 ps, 190 ps of slew).

The hook now puts a buffer at the port, uses BUFx16f SLVT buffers for the
trunk and adds a buffer under each partition before the climb to its pin.
After the tree, ``flow/gdm_top/gate_balance.tcl`` gives every clock gate a
feed buffer beside a net of the tap's tree and moves it up until the gated
flip-flops reach the mean of the ungated ones over SS and FF, then adds
BUFx2 buffers in series where a gate went too far. At placement this put
every top group between 492 and 545 ps at SS. Routed, it did not hold:

===================================  ==============  ==============
Figure (SS / FF)                     Stock tree      Trunk
===================================  ==============  ==============
insertion                            590.1 / 367.8   612.3 / 420.7
spread outside the schedule          92.4 / 61.9     121.6 / 99.6
RR measured                          -19.9 / -9.4    -30.9 / -22.1
arrival at ``u_ch0``                 334.9 / 225.1   335.6 / 247.5
arrival at ``u_ch1``                 350.1 / 227.5   338.2 / 249.7
arrival at ``u_ch2``                 326.9 / 210.9   330.7 / 242.8
arrival at ``u_ch3``                 341.5 / 224.0   328.6 / 240.9
flat setup SS / hold FF              +8.2 / +3.4     +6.7 / +4.9
hold buffers                         4,480 (3.73%)   8,237 (6.53%)
===================================  ==============  ==============

The partitions' arrivals are read at the input of each partition's first
clock buffer. The trunk reached them within 9.6 ps at SS, against 23.2 ps
for the stock tree, but the tap's own tree spread from 499 to 596 ps once
routed, and the gated registers of ``u_regs_c3`` came last::

   gdm_top slow: FAIL insertion  latest  612.3 ps  limit  600.0 ps
   gdm_top slow: FAIL spread      121.6 ps over 32208 pins outside the schedule  limit  100.0 ps
   gdm_top slow:      latest    612.3 ps at u_regs_c3.unload_word[235]$_DFF_P_/CLK

The partitions were not the problem, so the tap's tree was balanced once
more on the global routes, by a pass of the global route hook that ran on
the trunk only. Every leaf buffer of the top's registers and macros later
than the mean by over 15 ps was fed from one level higher, and every earlier one got BUFx2 buffers in series: 106 leaves
moved and 113 buffers were added. The same pass on the extracted routes,
ahead of the ECO step, made things worse and was dropped. The following
table gives the three routed trunks beside the stock tree, at SS.

==================================  ==========  ============  ===========
Tree                                Insertion   Spread        RR measured
==================================  ==========  ============  ===========
stock tree                          590.1 ps    92.4 ps       -19.9 ps
trunk, gates balanced at the tree   612.3 ps    121.6 ps      -30.9 ps
trunk, leaves balanced at GR        592.0 ps    102.3 ps      -29.6 ps
trunk, again on the extraction      691.6 ps    185.9 ps      -32.8 ps
==================================  ==========  ============  ===========

The best trunk comes within 2 ps of the stock tree's insertion but still
fails the spread limit and the RR row, so the top keeps the stock tree and
the trunk's hooks stay unused. They were later taken out of the flow, and
only the gate balancing step remains.

5. Scan shift hold
------------------

Flat timing of the routed top in ``shift`` at FF gives the worst hold slack
of every chain link. No link runs between a partition's flip-flop and one of
the top's, and every chain shifts on one clock, so no lockup latch is
needed.

==========================================  ======  ================
Links                                       Count   Worst hold slack
==========================================  ======  ================
flip-flop to flip-flop, in a partition      29,036  +4.9 ps
flip-flop to flip-flop, in the top          7,430   +4.9 ps
top scan port to a partition's chain        16      +96.4 ps
top scan port to a top chain                4       +3.4 ps
==========================================  ======  ================

6. Not checked
--------------

The sign-off command was not run on either rebuilt level, nor on the
trunk's layout. The RR trial was judged at the clock tree step only, on
estimated parasitics. The trunk's scan shift hold was not measured, nor
were the flat timing and hold buffers of the second and third trunks.
