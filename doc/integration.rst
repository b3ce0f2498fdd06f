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
tCCDL                    column commands to one bank group at least tCCDL cycles
                         apart, as programmed in ``TBANK``
masked-write spacing     WRMs to one bank group at least tWRM cycles apart, as
                         programmed in ``TBANK``, and a WRM only in slot 0
replay on EDC mismatch   a write whose EDC disagrees with the controller's own CRC
                         is replayed as an ordinary write
replay window            ``WINDOW`` set to the controller's replay window in cycles,
                         within the range of the Ohio-GDM Interface
                         Specification, section 5.1
staging traffic          within the commit bound of the Ohio-GDM Interface
                         Specification, section 5.5. More than 8 claiming read hits
                         or WRM folds in 16 cycles, and WR and WRM to new addresses
                         in every cycle across two bank groups during a row swap,
                         can overflow staging, which is counted in ``OVERFLOW``
=======================  ============================================================

The swap queue sets the tRCD that a controller needs. A swap takes about
1,100 cycles, and it starts only once the old row's staged writes are
committed, which takes at most the window plus 16 cycles after the precharge
under the traffic that the commit bound covers. With the reset value of
1,200 and the largest window of 32, tRCD covers one row miss outstanding in
the whole device. The largest value, 2,047, still covers only one, so a
controller that leaves row misses outstanding on two channels at once will
read banks that are not ready. Such reads are counted in
``NOTREADY`` and return error data.

The controller compares the EDC of each write, which arrives as given in the
Ohio-GDM Interface Specification, section 3.4, with its own CRC. An injected
error poisons the write, which is never returned by a read and never reaches
the row. Until the replay lands, a read of that address returns the bytes
that the address held before the failed write.

6. Hand-off views
=================

Each level is handed off with the views in the following table. The
Makefile builds them from a clean checkout.

============  ================================  ================================
View          ``gdm_channel``                   ``gdm_top``
============  ================================  ================================
GDS           routed layout                     routed layout, partitions merged
LEF           abstract for the top              abstract for chip integration
Liberty       one file a corner, SS and FF      one file a corner, SS and FF
netlist       routed Verilog, scan stitched     routed Verilog, scan stitched
SPEF          one file a corner                 one file a corner
SDC           ``func`` and ``shift``            ``func`` and ``shift``
skew          its rows of the skew schedule     its rows of the skew schedule
hold buffers  hold-buffer area                  hold-buffer area
============  ================================  ================================

Each Liberty view is written in a session of its own with one corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold at the next level. The views are written
from an SDC without ``set_driving_cell``, because a driver on the clock port
would be counted into every arc. SPEF is extracted with maximum RC at SS and
minimum RC at FF. The kit's ``fakeram7_256x256`` and ``fakeregfile_64x64``
have no layout, so both GDS files hold them as empty cells to be replaced by
the real macros, and every timing figure that involves them rests on their
typical-only views.

At this revision the partition is routed to GDS and signed off. The top is
being routed, and none of its views has been built from a routed layout.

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

The reset synchronizers are not on the chains. A partition chain holds at
most 1,816 flip-flops, so a full shift takes about 18.2 us.

8. Power
========

The block is fed from a flip-chip bump array on M9. The bumps of each rail lie
on a square lattice, 36 um apart over each partition and 50 um apart below the
partitions, and the VDD and VSS lattices are offset by half a pitch in both
directions. Each rail has 71 bumps with 16 um pads. The block's static drop,
from the bumps to the cells, uses the whole of the specification's 3% limit,
so the package must hold the full supply at the bumps. The measured power and
the derivation of the pitch are given in the Ohio-GDM Specification,
section 7.
