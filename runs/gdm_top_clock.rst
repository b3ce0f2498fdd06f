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
with every offset at 0 ps.

=======  ===========  ==========  ==========  ==========  ==========
Group    Level        Setup out   Setup in    Hold out    Hold in
                      SS (ps)     SS (ps)     FF (ps)     FF (ps)
=======  ===========  ==========  ==========  ==========  ==========
RR       gdm_top      +30.0       +8.2        +157.0      +23.0
STG      gdm_channel  +89.9       +101.4      +12.9       +8.2
BANK     gdm_channel  +172.3      +181.7      +14.4       +21.4
=======  ===========  ==========  ==========  ==========  ==========

The top's worst setup paths end at the resident-row macros' write data::

   W 8.2 u_ch2/u_rr_port.rr_ld_sel[3]$_SDFF_PP0_/QN -> u_rr_c2_g3.u_ram/wd_in[20]
   W 9.6 u_ch2/u_rr_port.rr_ld_sel[1]$_SDFF_PP0_/QN -> u_rr_c2_g1.u_ram/wd_in[18]
   W 15.3 u_ch2/u_rd_path.merge_word[142]$_DFF_P_/QN -> u_ch2/u_rd_path.read_crc_held[27]$_DFF_P_/D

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

Both levels were rebuilt from the floorplan with the schedule script in
place (``make gdm_channel-final gdm_channel-views gdm_top-final``). With
every row at 0 ps the script only reads the table, and both layouts came out
with exactly the figures of the layouts before it.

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

4. Not checked
--------------

The sign-off command was not run on either rebuilt level. The RR trial was
judged at the clock tree step only, on estimated parasitics.
