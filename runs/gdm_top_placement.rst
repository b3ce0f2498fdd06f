gdm_top: first placements of the full RTL
==========================================

The top was synthesized with the four partitions as hardened blocks (their
placed slow, typical and fast views) and the sixteen resident-row macros,
then taken through floorplan, scan swap, global placement with chain
stitching, repair and detailed placement (``make gdm_top-place``, 8 threads).
Timing is the slow corner with 5% OCV, 10% on the macros, scan flip-flops in
place and ideal clocks. The placed top misses the -44 ps target by far; what
is left needs pipeline registers in the RTL (section 3).

1. Results
----------

The following table gives the figures of the last run.

==================  =======  =========  ==========  ==========  ========  ========  =====
Stage               Cells    WNS (ps)   TNS (ps)    Hold (ps)   Overflow  Area um2  SLVT
==================  =======  =========  ==========  ==========  ========  ========  =====
Synthesis           17,060   -4 (est.)  --          --          --        --        --
Global placement    53,228   -671.5     -341,336    +5.7        0.0982    6,831     2.7%
Placed              64,790   -233.8     -69,406     +3.0        --        8,597     4.4%
==================  =======  =========  ==========  ==========  ========  ========  =====

Synthesis kept 4,602 registers. 644 endpoints fail at the slow corner. Cells
and macros take 56.5% of the core that the partitions and the PLL keep-out
leave; most placed cells are buffers on the wires between the partitions, the
macro band and the south strip (55,000 of them in one run).

2. Cause and fix
----------------

Every failing path crosses a large part of the 664 um die in one ck_core
cycle. The following table gives the runs, in which the floorplan was changed
step by step on the same top RTL. The channel RTL was still being written
during the first four.

=====================================================  ==========  ==========  =======  =======  =====
Run                                                    WNS (ps)    TNS (ps)    Failing  Cells    SLVT
=====================================================  ==========  ==========  =======  =======  =====
A  stock placement, PHY ports buffered                 -1338.2     -486,974    869      70,420   27.3%
B  A with the top flip-flops held in the south strip   -1420.9     -848,029    2,687    88,213   22.7%
C  B with setup repair on the placement                -175.8      -28,443     689      76,910   27.8%
D  C without PHY port buffers, dont-use in the repair  -246.9      -37,954     651      72,440   32.3%
E  D with SLVT buffers barred, full channel RTL        -321.5      -112,382    1,127    72,878   4.0%
F  E with strip region and host pins in the middle     -264.1      -60,004     603      61,729   4.2%
G  F with each channel's scan pins under it            -212.2      -56,769     663      64,385   4.5%
H  G with the last channel RTL and views               -306.9      -106,245    699      63,662   4.8%
I  H with the staging pairs moved in the partition     -233.8      -69,406     644      64,790   4.4%
=====================================================  ==========  ==========  =======  =======  =====

In A the row table spread over the whole die, as its 64 bank entries follow
their partitions, so its own pointer-to-state paths ran 1,300 ps. Holding the
top's flip-flops in the middle 460 um of the south strip, as the floorplan
plans for the shared logic, keeps each unit together. The stock placement
leaves long wires on minimum slew buffers, which the setup repair mends. The
flow's port buffers on the 2,592 PHY feedthroughs had to sit in the channels
between partitions; the partitions' own port buffers now drive those ports.
SLVT buffers put the top at 32% SLVT cells, over the specification's 28%, so
the top bars them. Small changes move the worst slack by 60 to 70 ps (H to I
changed only the partition's placement, and so its views).

3. Paths that need RTL changes
------------------------------

The following table gives the worst path of each failing class in run I,
with the logic on it and the change that would remove it. Buffers are the
repeaters of the long wire.

=======================================================================  ========  =============================  ============================================
Start and end                                                            Slack     Logic on the path              Change needed
=======================================================================  ========  =============================  ============================================
``u_row_engine.channel[0]`` to ``u_row_engine.capture_word[50]``         -233.8    NOR2, AND2, AO332, OR5,        register the bank-group choice of each channel
                                                                                   21 buffers                     beside its macros, choose the channel a cycle
                                                                                                                  later
``u_rr_c3_g2.u_ram/rd_out[6]`` to ``u_row_engine.capture_word[6]``       -213.0    AO332, OR5, 18 buffers         the same: a 16:1 choice of macro words over
                                                                                                                  the die in one cycle after a 218 ps access
``u_core_reset.hold2`` to ``u_ch0/rst_core_n``                           -232.0    INV, 15 buffers                one synchronized-reset register per partition
                                                                                                                  and per top unit, loaded from ``hold2``
``u_ch0/sts_viol_count[7]`` to ``u_core_regs.counter_q[7]``              -224.2    AO332, OR5, AO221, 19 buffers  register each channel's ``sts_`` ports before
                                                                                                                  the address mux
``u_row_table.group_bank[5]`` to ``u_row_table.rowstate_data[9]``        -215.3    11 logic levels, 15 buffers    register the per-bank choice before the read
                                                                                                                  of the row state
``u_core_regs.cfg_inj_bit[0]`` to ``u_ch0/cfg_inj_bit[0]``               -156.9    INV, 11 buffers                one configuration register per channel near
                                                                                                                  its partition
``u_row_engine.load_low_word[24]`` to ``u_rr_c3_g2.u_ram/wd_in[24]``     -110.2    INV, AO32, 22 buffers          one load-word register per channel beside its
                                                                                                                  macros
``u_core_reset.hold2`` to ``u_core_regs.cfg_inj_enable[0]``              -102.1    INV, AO331, AND2, 17 buffers   as the reset row above
``u_ch3/rr_ld_sel[3]`` to ``u_rr_c3_g3.u_ram/wd_in[18]``                 -85.2     INV, AO22, 17 buffers          follows from the load word: with that register
                                                                                                                  beside the macros the load mux and its
                                                                                                                  256-load select stay in the pin channel
=======================================================================  ========  =============================  ============================================

Registers added near a partition or a macro pair must stay out of the strip
region of ``flow/gdm_top/regions.tcl``, which holds every top flip-flop now.

4. Checks
---------

The floorplan check passes on the placed layout: outline, utilization, pin
sides, the partitions along the north edge in channel order with 10 um
channels, the macro pairs (R180 and MX, 8 um pin channels) under their
partition, an empty PLL keep-out with its placement blockage and M1 to M7
obstructions, ck_core 4 um west of it, the chains 16 to 19 on ck_core,
ck_host and ck_apb, the sixteen partition chains passed through, and no
scan-enable net over 23 loads.

5. Not checked
--------------

Clock tree, routing, hold, the skew schedule, flat timing through the
partitions, IR drop and shift-mode slack were not run. The early sign-off run
on the synthesized netlist passes (SIGNOFF PARTIAL) only with port entries for
the top's clocks, resets, scan ports and shift mode, which the present
sign-off configuration lacks, and with a typical view of the partition.
