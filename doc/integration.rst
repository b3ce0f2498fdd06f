===============================
Ohio-GDM Integration Notes
===============================

1. Block
========

Ohio-GDM is delivered as the hard block ``gdm_top``, 664 x 217.35 um in ASAP7,
with the four channel partitions ``u_ch0`` to ``u_ch3`` inside it. The PHY
abuts the north edge, where the ports of channel n lie straight above
partition n, channel 0 at the west. The host link, APB, scan, clocks and
resets enter at the south edge. A 40 x 40 um keep-out at the south-east
corner is left for the bridge PLL. Ports and registers are specified in the
Ohio-GDM Interface Specification, and sizes, budgets and the floorplan in the
Ohio-GDM Specification.

2. Clocks
=========

The block takes three clocks, asynchronous to each other. The integrator
provides them as in the following table.

=============  ==========  ===============================  ===================================
Clock          Period      Source                           Port
=============  ==========  ===============================  ===================================
``ck_core``    888.9 ps    bridge PLL in the keep-out       south edge, just west of the
                                                            keep-out (x 618 to 622 um)
``ck_host``    3.2 ns      emulator cable, with the link    south edge, with the host link
``ck_apb``     10 ns       APB master                       south edge, with the APB ports
=============  ==========  ===============================  ===================================

The PLL's output leaves the west side of the keep-out and reaches
``ck_core`` by a short wire along the south edge. The block's insertion delay
counts from that port, so the wire from the PLL pin to the port is the
integrator's and must be kept short. No instance of the block and
no signal wire lies in the keep-out. The block's power mesh on M8 and M9
passes over it.

The clock tree of each level was measured flat on the final layouts of
release 1.1 (``make clock-tree``, run record "Release 1.1", section 5), with
the figures of the following table. Insertion counts from the block's port
to the latest register or macro clock pin, and the spread is that of every
``ck_core`` sink, each scheduled sink counted at its arrival less its row's
offset.

===========================  ==============  ==============  ===========
Figure                       SS              FF              Limit
===========================  ==============  ==============  ===========
``ck_core`` insertion        563.0 ps        364.9 ps        600 ps
``ck_core`` spread           84.1 ps         65.3 ps         100 ps
insertion inside a           204.9 ps        123.3 ps        230 ps
partition
resident-row macros against  +0.3 ps         +4.6 ps         schedule 0,
the mean (group RR)                                          within 25 ps
===========================  ==============  ==============  ===========

Every row of the skew schedule (``skew_schedule_18g.tsv`` or
``skew_schedule_20g.tsv`` in the hand-off of each grade) is 0 ps, each with
the routed figures that show that an offset gains nothing (Ohio-GDM
Specification, section 6.2). The clock scripts read the table, so a changed
offset changes the built tree.

The port budgets that the integrator must meet are given in the following
table. Each counts from the mean clock arrival of its domain at the block's
port registers.

===================  ===========  ===================  ===================
Ports                Clock        Input delay, max     Output delay, max
===================  ===========  ===================  ===================
``phy<n>_``          ``ck_core``  330 ps               350 ps
``host_``            ``ck_host``  1.4 ns of 3.2 ns     1.4 ns of 3.2 ns
``apb_``             ``ck_apb``   5 ns of 10 ns        5 ns of 10 ns
``scan_``            shift        3 ns of 10 ns        3 ns of 10 ns
===================  ===========  ===================  ===================

3. Resets
=========

``rst_core_n``, ``rst_host_n`` and ``rst_apb_n`` are active low, may be
asserted at any time and are released through the block's own synchronizers.
The following rules apply.

- A reset needs to last only the minimum pulse width of the synchronizer's
  flip-flops. The synchronizer clears them at once and keeps its output low
  for at least two cycles after the release, so a short pulse resets the
  whole domain. The registers behind it take the reset through their data
  input, so the domain's clock must run.
- ``rst_host_n`` comes from the emulator together with ``ck_host``, and the
  emulator resets its own end of the link with the same signal.
- No order between the three resets is required. Any of them can be
  asserted alone, in mid-traffic, with the effects given in the Ohio-GDM
  Interface Specification, section 2.2.
- The release latency is given in the Ohio-GDM Interface Specification,
  section 2.1. Command words that the PHY presents earlier are ignored.

At power-up all three resets are asserted while the clocks start, and may be
released in any order. A core reset empties staging and marks every bank
empty, so it loses every write to a row that had not been unloaded since.
The image in the emulator keeps the rows as they were last unloaded.

4. Emulator duties on the host link
===================================

The emulator is the far end of the credit-based link described in the
Ohio-GDM Interface Specification, section 7. It must do the following.

- Send a beat only against a credit that it holds, except RESTART_ACK and
  the filler beats that finish a message cut by RESTART. After the link
  starts, the device gives 8 credits, one a cycle, and then one for each
  beat that leaves its receive FIFO.
- Give the device credits for its own receive buffer on ``host_out_credit``.
  The device sends nothing but RESTART without one.
- Write the row of an UNLOAD into the image only when its UNLOAD_END (0x84)
  arrives, and then send UNLOAD_ACK. An UNLOAD that the device completed
  with filler beats after a reset gets no UNLOAD_END and must be discarded.
  The device loads the bank's new row only after the acknowledgement.
- Answer each LOAD_REQ with one LOAD_DATA message for exactly the bank and row
  requested, beats in order.
- Answer every RESTART before taking the next beat. Abort the transfer in
  progress, complete any message already started with filler beats, which
  need no credit, forget every credit held, and send RESTART_ACK with the
  RESTART's sequence number in bits [7:0]. Credits are given again from the
  next cycle.
- Keep a receive place for every RESTART that can be outstanding, or take
  RESTART without a place, because the device sends one for every reset.
- Reset its own end with ``rst_host_n``, which clears its framing, its
  credits and the RESTART number. The device's numbers then start again at
  0.

The device sends RESTART after every reset of ``ck_host`` or ``ck_core``,
once it has finished any message it had started with filler beats of zero.
Each RESTART carries the next sequence number. After a core reset alone the
emulator is not reset, so its credits, its transfer and any beats in flight
are stale. RESTART is how it learns this. The device discards every beat
until the RESTART_ACK that returns the number of its latest RESTART, so an
acknowledgement of an older RESTART is discarded as well. The message types
and their fields are given in the Ohio-GDM Interface Specification,
section 7.2.

The engine moves one 256-bit word every 8 ``ck_core`` cycles, which is about
90% of the link rate, so the emulator need not take beats at the full link
rate. The swap time of the Ohio-GDM Specification, section 4.3, assumes that
the emulator answers UNLOAD_END and LOAD_REQ within about 10 ``ck_host``
cycles in all. Each further ``ck_host`` cycle of emulator latency adds
3.6 ``ck_core`` cycles to every swap, and the controller's tRCD must grow to
match (section 5).

5. Controller duties
====================

The controller under test is expected to keep the bridge's programmed
timings. A command that breaks one is counted in ``VIOL`` and still executed,
but the staging slot budget, the commit delay and the swap times assume that
the timings are kept. The duties are given in the following table.

=======================  ============================================================
Duty                     Rule
=======================  ============================================================
tRCD and row swaps       ``TRCD`` must cover, for every activate to a row that is not
                         resident, the swaps queued ahead of it and its own. One
                         engine serves all four channels, one transfer at a time, so
                         swaps of different channels queue behind each other.
                         For every ACT, tRCD or the controller's wait must also
                         cover the old-row drain of the bank after its PRE (the
                         bound of the Ohio-GDM Interface Specification, section
                         5.5), which ``ROWSTATE`` does not show.
tCCDL                    column commands to one bank group at least tCCDL cycles
                         apart, as programmed in ``TBANK``
masked-write spacing     WRMs to one bank group at least tWRM cycles apart, as
                         programmed in ``TBANK``, and a WRM only in slot 0
replay on EDC mismatch   a write whose EDC disagrees with the controller's own CRC
                         is replayed as an ordinary write
replay window            ``WINDOW`` set to the controller's replay window in cycles,
                         within the range of the Ohio-GDM Interface
                         Specification, section 5.1
staging traffic          at most 3 claiming read hits or WRM folds in any 16
                         cycles (Ohio-GDM Interface Specification, section 5.5).
                         More can overflow staging, which is counted in
                         ``OVERFLOW``
=======================  ============================================================

The swap queue sets the tRCD that a controller needs. A swap takes about
1,100 cycles, and it starts two cycles after the old row's staged writes are
freed, which takes at most the window plus F cycles after the precharge
under the traffic that the commit bound covers (F is given in the Ohio-GDM
Interface Specification, section 5.5). The following table gives
the worst time from an ACT to a ready bank that was measured for one swap of
a dirty row, at tRP = 2 with the emulator answering within two ``ck_host``
cycles and no other traffic to the group. The old-row drain of that
measurement ended 40 cycles after the ACT, and the bound of W+18 at W = 32
allows 8 cycles more, which the table adds.

=========  =====================  ======================  =====================
Grade      Measured ACT to ready  With the longest drain  Reset tRCD of 1,200
=========  =====================  ======================  =====================
18 Gb/s    1,147 cycles           1,155 cycles            covers one swap
20 Gb/s    1,155 cycles           1,163 cycles            covers one swap
=========  =====================  ======================  =====================

The reset value therefore covers one row miss outstanding in the whole
device at both grades. The largest value, 2,047, still covers only one, so a
controller that leaves row misses outstanding on two channels at once will
read banks that are not ready. Such reads are counted in
``NOTREADY`` and return error data.

A word access of a swap takes only the macro cycles that reads and commits
leave. Steady traffic leaves at least one cycle in four of each macro,
which the engine's spacing of 8 cycles absorbs, but a stretch in which the
swapped bank group is read at the full rate while an earlier burst of
writes to it commits can hold one access for up to 2(W+F)+12 cycles
(Ohio-GDM Interface Specification, section 6.2). A controller that keeps
such traffic on the group of a swap needs the margin in tRCD.

The controller compares the EDC of each write, which arrives as given in the
Ohio-GDM Interface Specification, section 3.4, with its own CRC. An injected
error poisons the write, which is never returned by a read and never reaches
the row. Until the replay lands, a read of that address returns the bytes
that the address held before the failed write.

6. Hand-off views
=================

Each level is handed off with the views of its routed layout, built by
``make handoff`` once ``make signoff`` has left the final databases. The
views are written to ``build/handoff/<level>/`` and are never committed.
``build/handoff/manifest.tsv`` lists every file with its sha256, its source
and the sha256 of that source. A view that is missing or empty, a LEF or
Liberty file that does not read back with the pins of the other, or a
partition view that is older than the partition's final database or newer
than the top's fails the target.

The views of both levels are built from the final layouts of section 9.

6.1 Views
---------

The views of each level (``<level>`` is ``gdm_channel`` or ``gdm_top``) are
given in the following table. Files lie in the level's folder, except the
skew schedule, which both levels share, and ``6_final`` is the level's final
database.

==============  ====================  ==============================  ======================================
View            Corner or mode        File                            Source
==============  ====================  ==============================  ======================================
GDS             --                    ``<level>.gds``                 final GDS, partitions merged in the top
LEF             --                    ``<level>.lef``                 abstract of ``6_final``
Liberty         slow, typical, fast   ``<level>_<corner>.lib``        timing model of ``6_final`` with its
                                                                      extracted wires and built tree
netlist         --                    ``<level>.v``                   final netlist, scan stitched
SPEF            slow, typical, fast   ``<level>_<corner>.spef``       OpenROAD's extraction of the final DEF
SDC             ``func``, ``shift``   ``<level>.<mode>.sdc``          committed constraints
SDC, shared     both modes            ``<level>.ports.sdc``           committed constraints
SDC, grade      both modes            ``grade.sdc``,                  committed constraints; set GDM_GRADE
                                      ``grade_<grade>.sdc``
hold buffers    --                    ``hold_area.txt``               final DEF (section 6.2)
skew schedule   ``ck_core``           ``skew_schedule_<grade>.tsv``   committed schedule, both levels
==============  ====================  ==============================  ======================================

The partition's LEF and Liberty are the views that the top is built on. The
top's are written the same way. Each Liberty file is written in a session of
its own with one corner loaded, because with several corners loaded the fast
view takes the slow clock-to-output delays and hides hold at the next level.
The views are written from the functional constraints without
``set_driving_cell``, because a driver on the clock port would be counted
into every arc. The top's model leaves out its exceptions between clocks,
which name ``-to``, so an arc across a clock crossing can be tighter there
than in the layout.

ASAP7 has one set of extraction rules, which serves every corner, so the
three SPEF files of a level hold the same extraction, and a timing run takes
its corner from the Liberty files read with them. Each mode's SDC sources the
level's ``ports.sdc`` from its own folder, and that file takes
``at_mean_arrival`` from the sign-off command's SDC helper, which the
integrator's timing must also read. The kit's ``fakeram7_256x256`` and ``fakeregfile_64x64`` have no
layout, so both GDS files hold them as empty cells to be replaced by the
real macros, and every timing figure that involves them rests on their
typical-only views.

6.2 Hold buffers
----------------

Hold repair names each buffer that it inserts ``hold<N>``, with an HB or BUF
cell, and keeps the name when a later repair resizes it. The hold-buffer
area of a level is the area of these buffers as a share of the level's
standard-cell area. Macros, partitions, taps and fillers are not counted, so
the top's share covers its own logic alone. Each level's share, as the hand-off measured it
on the routed layouts, is given in the following table.

===============  ============  ==================  ====================  ===========
Level            Hold buffers  Area                Standard cells        Limit
===============  ============  ==================  ====================  ===========
``gdm_channel``  4,915         398.0 um2, 7.34%    35,779, 5,425.8 um2   under 8%
``gdm_top``      9,186         784.2 um2, 7.06%    77,606, 11,115.8 um2  under 10%
===============  ============  ==================  ====================  ===========

The PHY nets take no hold repair at the top, since the partition meets their
hold on its own side. A share at or over its limit fails the hand-off, and
``hold_area.txt`` then holds the figure.

7. Scan
=======

The top's scan ports are ``scan_en``, ``scan_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]`` on the south edge. The mapping of chains to bits is given
in the Ohio-GDM Interface Specification, section 9. The integrator must do
the following.

- Hold ``scan_en`` and ``scan_mode`` low in functional operation.
- Hold ``scan_mode`` high for the whole test, and raise ``scan_en`` for the
  shift.
- Shift with all three clocks at 10 ns. Each chain shifts on the clock of
  its own domain.
- Meet the scan port budgets of section 2.

The reset synchronizers are not on the chains. The chains and their
lengths on the final layout are given in the following table. The longest
chain holds 4,072 flip-flops, so a full shift takes about 41 us at 10 ns.

=============  ======  ===========  =============
Chains         Count   Clock        Flip-flops
=============  ======  ===========  =============
0 to 15        16      ``ck_core``  1,810 each, through the partitions
16 and 17      2       ``ck_core``  4,072 and 4,071
18             1       ``ck_host``  1,359
19             1       ``ck_apb``   85
=============  ======  ===========  =============

8. Power
========

The power of each level on the workload run of the testbench, at the
typical corner, with every macro clocked through its own gate (release 1.1),
is given in the following table. Release 1.0 drew 52.6 mW a partition and
373.9 mW at the top. The macros' figures rest
on their typical-only views and on the specification's 6 mW and 2 mW per
macro, so they are estimates.

===============  ===============  ==============================
Level            Power            Static drop (share)
===============  ===============  ==============================
``gdm_channel``  31.3 mW          0.30% VDD, 0.28% VSS (1.0%)
``gdm_top``      246.2 mW         1.00% VDD, 0.98% VSS (2.0%)
===============  ===============  ==============================

The drop limit of 3% on each rail is shared between the levels, because
their drops add: 1.0% in a partition and 2.0% at the top. The partition's
supply pins are its M6 straps, which the top's M7 straps join at the
partition's own pitch of 4.32 um. The top's mesh is on M8 and M9, 2 um
straps at 6 um.

The block is fed from a flip-chip bump array on M9. The bumps of each rail lie
on a square lattice, 36 um apart over each partition and 50 um apart below the
partitions, and the VDD and VSS lattices are offset by half a pitch in both
directions. Each rail has 71 bumps with 16 um pads. The block's static drop,
from the bumps to the cells, uses the whole of the specification's 3% limit,
so the package must hold the full supply at the bumps. The measured power and
the derivation of the pitch are given in the Ohio-GDM Specification,
section 7.

9. Open items and what was not checked
======================================

Release 1.1 (commit 0bb1d10) is signed off: a ``make signoff`` from a clean
checkout ends SIGNOFF PASS at both levels with every own check passing, and
the release runs end ``SIGNOFF PASS gdm_channel: 29 passed`` and
``SIGNOFF PASS gdm_top: 30 passed`` (run record "Release 1.1", sections 6
and 7). Release 1.0 (commit abff3e6) stays buildable. The
following items are open or were not checked, each with its figure.

- Global routing of the top ends with 1,698 tracks over capacity, 857 of
  them on M6, at the mouths of the pin channels and in the capture regions
  beside the macro pairs. The detailed router clears them, and the routed
  top is clean in the sign-off command's DRC check, but a change that adds
  wires there starts from a congested map.
- The top's worst setup is +29.6 ps at SS in the sign-off command's slack
  check, on the partitions' commit write data into a resident-row macro
  (``u_ch2`` into ``u_rr_c2_g2``), and +19.2 ps flat, on the partitions'
  read CRC registers. Hold is +6.2 ps at FF.
- The layout tool's own stage reports read hold at FF up to 39.9 ps worse
  than sign-off on the same layout, so the hand-off's timing figures are
  those of the sign-off command and of OpenROAD's extraction with the kit's
  via resistance (Ohio-GDM Specification, section 9).
- The macros' timing and power rest on typical-only views, and their GDS
  cells are empty, to be replaced by the real macros.
- Current density in the grid is not judged by the drop check, and the
  package's landing of 16 um pads 25.5 um apart over the partitions was not
  checked.
- The shared SDC helper that the constraints source must be present in the
  integrator's timing environment (section 6.1).
