gdm_top: second routing pass
============================

The second pass took the fixes that the first pass called for
(``gdm_top_route.rst``) and five more found on the way, and routed the top
with no router violations. Each run was built from its commit at 6 threads
(``make gdm_top-final``) on the partition's routed views of commit
``093cf7c``, whose whole sign-off run passes (``signoff/gdm_channel.txt``).

1. Results
----------

The following table gives each run's change and result. Setup and hold are
the flow's own report on the extracted layout (SS setup, FF hold), flat
timing is the project's check across both levels, and the clock columns
are the project's flat clock-tree check at SS.

===  =============================================  ========  ==========  ======  =====  =============  ======  =====
Run  Change                                         Overflow  Router      Setup   Hold   Flat setup     Spread  RR
                                                    (tracks)  violations  (ps)    (ps)   / hold (ps)    (ps)    (ps)
===  =============================================  ========  ==========  ======  =====  =============  ======  =====
1    first pass (gdm_top_route.rst)                 66,570    20,783      --      --     --             --      --
2a   14 um pin channels, register boxes in the gap  37,137    --          --      --     --             --      --
2b   scan chains in 10 um columns                   8,039     --          --      --     --             --      --
2    timing repair only on the global routes        7,658     0           +68.0   -17.9  -13.7 / +2.8   68.0    -54.9
3    macro clock pins on the nearest leaf           --        0           -48.2   --     --             --      --
4    leaves without partitions only                 --        6,200       -101.5  --     --             --      --
5    leaf-sized buffer beside each macro            --        0           +49.8   -20.7  -86.1 / --     86.4    -15.1
6    no repair on partition feedthroughs            7,653     0           +54.0   -20.8  +11.7 / -14.9  103.4   -16.0
===  =============================================  ========  ==========  ======  =====  =============  ======  =====

2. Cause and fix
----------------

Global routing. The first pass's overflow sat in the 6 um gap between the
partitions and the macro band. The 8 um pin channels (about 1,060 macro
pins each, 370 vertical tracks) moved to 14 um at 41.5 um from each
partition's middle, and the channel register boxes moved from the
partition's south-east corner into the gap under its ``cfg_`` and ``sts_``
pins (run 2a). The congestion report then named scan nets between the
channel register boxes of neighbouring partitions: the top ordered each
chain's half of the die by height alone, so chains ran back and forth along
the gap. The chains now serve the south strip in 10 um columns and sweep the
gap once (run 2b).

Repair on the global routes. The stock step buffers every net first, and
at the top it asked for 280,409 buffers and could not legalize them (92.6%
utilization). The top's hook repairs only failing paths there: setup went
from -207 to -44 ps on the global routes, with 2,650 hold buffers, and
detailed routing ended clean (run 2).

Macro clocks. The flat clock check found the resident-row macros clocked
55 ps ahead of the flip-flops (the RR row of the skew schedule is 0 ps):
the tree builder gives macros a branch of their own. Their clock pins now
leave ``ck_core`` before the tree is built. Hung on the nearest leaf net,
two macros landed on the leaves of partitions, which are early by the
partition's own tree (run 3), and leaves 60 to 80 um away broke routing
(run 4). Each macro now gets a buffer of its leaf's size beside its clock
pin, fed from that leaf buffer's input (run 5).

PHY feedthroughs. In run 5 hold repair put 206 ps of buffers on
``phy0_wdata[66]`` on its way to ``u_ch0``, and flat setup into the
partition's write path missed by 86 ps. Nets that run from a port straight
to a partition pin are now kept from repair, since the partition meets
their hold on its own side with a 30 ps budget (run 6).

3. Port buffers, scan_mode and the ECO step
-------------------------------------------

The sign-off run on run 6 (``signoff/gdm_top_run6.txt``) passed every
check but four: hold at FF missed by 12.3 ps on 275 PHY inputs of ``u_ch0``,
the electrical check found 2,592 ports with no buffer before a partition pin
and 1.65 ns of slew on ``scan_mode`` at ``u_ch3``, IR drop reached 10.7%,
and the top had no recorded figures yet. Runs 7 to 11 answer the first
three. Their timing comes from the committed constraints on the routed top
with the parasitics read for each corner, as sign-off reads them.

===  =================================================  ==========  ===========  =============  =====================
Run  Change                                             Setup (ps)  Hold fails   PHY hold (ps)  Slew misses
===  =================================================  ==========  ===========  =============  =====================
7    PHY hold budget 50/40 ps, port buffers, hold ECO   -9.6        none         +44.4          ``scan_mode`` 1.75 ns
8    committed constraints in repair, setup in the ECO  +19.5       none         +45.7          ``scan_mode`` 1.79 ns
9    ``scan_mode`` repeaters, scan enable leaves of 12  +7.7        none         +31.9          4, up to 449 ps
10   next drive strength for slew misses in the ECO     +7.9        none         +31.8          3, up to 347 ps
11   held buffers resized, long wires split in the ECO  +7.3        none         +31.8          none
11   same layout, sign-off run                          +3.8        none (+4.7)  --             none
===  =================================================  ==========  ===========  =============  =====================

Every port now meets a buffer of its own. The PHY port buffers stand in four
rows of a north margin that grew from 2 to 3.35 um, so the die is 217.35 um
high, and the few microns from each of them to the partition pin take no
repair at this level. The partition meets PHY hold with input data up to
50 ps early and outputs held 40 ps past its mean edge, since ``u_ch0``'s port
registers are clocked about 40 ps after the top's mean edge at FF; PHY setup
at the top keeps more than 160 ps.

The stages' SDC copies carry no timing derates, so the repair on the global
routes read setup about 40 ps better than sign-off. It now reads the
committed constraints again, and detailed routing ends with an ECO step on
the extraction of each corner (``flow/gdm_top/eco.tcl``): setup and hold
repair 5 ps past each limit, the next drive strength for the drivers of
slew misses (the held buffers of the scan enable tree too), a buffer halfway
along the wire where the driver has no stronger size, and new routes only
for the nets of cells that changed. A
design repair on the extracted routes was tried first and asked for 15,283
buffers, so it is not used.

``scan_mode`` is held by case analysis in both modes, so neither repair
buffers it, and repair takes out buffers on constant nets. Each partition's
``scan_mode`` pin now gets a held chain of repeaters, 60 um apart, from the
south edge through the nearest pin channel.

4. Open
-------

IR drop. The run-6 sign-off found 10.7% of VDD and 8.2% of VSS, worst at the
partitions, against 2%. The drop analysis takes each partition's 49.7 mW at
the partition, and the current climbs from the bumps, 50 um apart, along
the 1.6 um M9 straps (21.7 mA in one strap near ``u_ch1``) and along M8 to
it. The partitions draw about 4.4 W/mm2 against about 1.6 W/mm2 for the
rest of the top. Three probes, rerunning the command's own drop script on
the run-6 layout with changed inputs (not sign-off runs), bound what the
grid can gain:

=============================================================  =========
Probe on the run-6 layout                                      VDD drop
=============================================================  =========
as signed off                                                  10.7%
without the partitions' power                                  3.3%
bumps every 12.5 um along each bump column                     7.2%
M8 and M9 straps widened from 1.6 to 8.4 um                    5.4%
both                                                           4.5%
both, and bumps over the middle of each partition              3.9%
=============================================================  =========

None of them reaches 2%, and the top's own cells alone (3.3%) need a denser
lower grid too: the top's M5 straps stand 10.8 um apart, against 2.16 um in
the partition, whose own drop passes. A denser M5 grid at the top and a
bump array derived from the partitions' power density are left for the next
pass, and the miss stands in ``signoff/pending``.

