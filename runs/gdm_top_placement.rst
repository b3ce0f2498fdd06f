gdm_top: first placements of the full RTL
==========================================

The top was synthesized with the four partitions as hardened blocks (their
placed slow, typical and fast views) and the sixteen resident-row macros,
then taken through floorplan, scan swap, global placement with chain
stitching, repair and detailed placement (``make gdm_top-place``, 8 threads).
Timing is the slow corner with 5% OCV, 10% on the macros, scan flip-flops in
place and ideal clocks. The first RTL missed the -44 ps target by far, and
its failing paths needed pipeline registers (section 3). With them the placed
top meets timing (section 6).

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

6. Pipelined top RTL
--------------------

The top RTL now registers every die crossing of section 3, and the region
script holds the new registers beside their partitions. The following table
gives the runs, all on the same partition views. Runs J to N used 4 to 6
threads; O was run with 3 and again with 6 threads, with the same result.

=====================================================  ========  ========  ==========  =======
Run                                                    GP WNS    WNS (ps)  TNS (ps)    Failing
=====================================================  ========  ========  ==========  =======
I  first RTL (section 2)                               -671.5    -233.8    -69,406     644
J  channel registers, channel regions from the strip   -2518.0   --        --          --
   to the partitions
K  J with each channel region cut to a 19 x 24 um box  -794.5    -189.0    -29,652     516
   for the reset, cfg\_ and sts\_ registers
L  K with zeroed unload words, per-bank next state,    -527.7    -233.7    -40,138     574
   words and write muxes held in the pin channels,
   core registers in a box in the strip
M  L with two-step reset, cfg\_ and sts\_ crossings,   -782.7    -376.4    -109,132    809
   grant registered, link-reset copies, engine words
   in a box, one region per macro pair
N  M with one strip region and one pin-channel         -970.0    -526.5    -205,418    1,322
   region per channel
O  N with the load and unload words in no region       -552.2    +28.8     0           0
P  L's RTL with O's regions (one-step crossings)       -395.5    -222.0    -602        13
=====================================================  ========  ========  ==========  =======

Run J stopped in detailed placement (``DPL-0036 ... 250131 sites short``).
The placer keeps every cell that is not a member out of a region, so J's
channel regions, which covered the whole macro band, pushed the strip's logic
and the repeaters out of it. Each region is therefore kept to the registers
that must stand in it: a small box at the south-east corner of each partition
holds the registers that drive or take its ``rst_core_n``, ``cfg_``, ``sts_``
and ``ld_grant`` pins. The ``cfg_`` and ``rst_core_n`` pins need about
400 ps inside the partition. Held in the pin channels (L to N), the load and
unload words crowded the write-data muxes and the repeaters of ``rr_wdata``
and ``rr_ld_sel``, which then failed by up to 429 ps. Left free (O), they
settle between the macros and the strip.

The RTL changes are these:

- Reset. Each channel has its own copies of both plain synchronizer stages,
  one in the strip and one beside the partition, loaded from ``sync2``, and
  the row table and core registers take their own copy of ``hold2`` from
  ``hold1``. The edge counts of section 2 of the Ohio-GDM Interface
  Specification are kept. The row table and the engine take a copy of
  ``link_core_reset_n`` formed from the inputs of its three registers, so it
  is equal in every cycle.
- Unload capture. The channel's register takes the word of the bank group
  (registered beside the macros) in the cycle after the grant, holds it for
  one cycle and is zero otherwise, so the engine takes the OR of the four
  channel words a cycle later and no channel select crosses the die.
- Load word. Each channel keeps a copy of the load word, loaded while its
  load request is up, and the write-data mux stands with it.
- Configuration and status. Both cross in two registered steps, one in the
  strip and one beside the partition, since the core registers stand near the
  APB pins at the east end of the strip. With one step (run P) the status path
  from channel 3 to ``counter_q`` still failed by 222 ps.
- Grant. ``ld_grant`` is registered beside the partition, so the engine sees
  it one cycle late and ``ld_req`` stays high in the cycle after the grant,
  which the partition ignores.
- Row table. The row-state read has a third stage that chooses the channel,
  and each bank forms its next state from its own need and dirty bits, so
  the pointer's choice does not return across the strip in the same cycle.

The following lines are the worst endpoints of run O.

::

   u_row_table.g_bank[29].match_q$_DFF_P_/D   837.07  808.24   28.83 (MET)
   u_regs_c2.load_word_q[178]$_DFF_P_/D        830.50  787.53   42.97 (MET)
   u_rr_c2_g1.u_ram/wd_in[81]                  811.90  768.52   43.38 (MET)
   u_row_table.pointer[4]$_DFFE_PP_/D          839.11  795.60   43.51 (MET)

The following table gives the figures of run O.

==================  =======  ==========  ==========  ==========  ========  ========  =====
Stage               Cells    WNS (ps)    TNS (ps)    Hold (ps)   Overflow  Area um2  SLVT
==================  =======  ==========  ==========  ==========  ========  ========  =====
Synthesis           23,422   +15 (est.)  --          --          --        --        --
Global placement    60,053   -552.2      -103,627    +5.6        0.0984    8,077     1.7%
Placed              70,171   +28.8       0           +5.6        --        9,667     2.3%
==================  =======  ==========  ==========  ==========  ========  ========  =====

Synthesis kept 7,728 registers, and 7,714 of them are on the scan chains.
The floorplan check passes on the placed layout. All 11 testbench runs pass
in Verilator. The slack is small and the runs show how much it moves with
the placement (K to P), so a change of the partition views or of the floorplan
can open failing paths again. The items of section 5 remain unchecked, and
neither the equivalence proof nor the four-state simulation was run on this
RTL.
