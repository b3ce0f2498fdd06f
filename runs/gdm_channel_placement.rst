gdm_channel: first placement of the full RTL
=============================================

The channel partition was synthesized from the complete channel RTL and taken
through floorplan, scan swap, global placement with chain stitching, repair
and detailed placement (``make gdm_channel-place``, 8 threads). Timing is the
slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the
staging macros, scan flip-flops in place and ideal clocks.

1. Results
----------

The following table gives the figures of each saved stage.

==================  =======  =========  ======  ==========  ========  ========  =====
Stage               Cells    WNS (ps)   TNS     Hold (ps)   Overflow  Area um2  SLVT
==================  =======  =========  ======  ==========  ========  ========  =====
Synthesis           27,217   +3 (est.)  --      --          --        4,222     --
Global placement    31,509   +5.9       0       -8.4        0.0982    5,134     2.9%
Placed              31,574   +31.7      0       -8.5        --        5,147     3.0%
==================  =======  =========  ======  ==========  ========  ========  =====

Synthesis kept 7,531 registers; the placed core is 59.5% full with the five
staging macros (1,170 um2). Hold is read on ideal clocks before the tree and
decides nothing yet. Clock gating by synthesis was tried and added no gate
(none would pay for itself by synthesis's own estimate), so the only gates are
the RTL's own.

The worst placed paths are the write and read CRCs:

::

    u_wr_path.pin_data[134]$_DFF_P_/QN -> u_wr_path.crc_delay[19]$_DFF_P_/D
        slack 31.7 ps, 19 logic levels (XOR tree of the CRC-8 over 72 bits)
    u_rd_path.merge_word[128]$_DFF_P_/QN -> u_rd_path.read_crc_held[18]$_DFF_P_/D
        slack 49.8 ps, 19 logic levels
    u_staging.commit_stage_index[2]$_DFF_P_/QN -> u_staging.commit_upcoming_group[0]$_DFF_P_/D
        slack 58.3 ps, 10 logic levels

2. Cause and fix
----------------

On an earlier state of the channel RTL the placed partition missed by 47 ps
(``u_bank_state.tras[1]`` to ``u_bank_state.violation_add[1]``) because the
stock placement stage repairs only slew, load and fan-out, and leaves long
wires on the smallest slew buffers. A setup repair on the legal placement
(``flow/place_repair.tcl``) took it to +48 ps. That hook first ran without the
dont-use list, since the stock detailed-placement step does not set it, and
the repair placed ``HB1xp67`` delay cells; the list is now set in the hook.

The following table compares the runs. The channel units were still being
written during the first two, so their RTL differs a little from the last.

==============================================  =========  =========  =======
Run                                             WNS (ps)   TNS (ps)   Cells
==============================================  =========  =========  =======
Earlier RTL, stock placement                    -47.2      -47.2      30,757
Earlier RTL, setup repair without dont-use      +48.4      0          31,254
Full RTL, setup repair                          +31.7      0          31,574
==============================================  =========  =========  =======

3. Checks
---------

The floorplan check passes on the placed layout: outline, 59.5% utilization
against 65%, pin sides (648 north, 1,720 south), supply pins on M6, the
unturned macro row 8.14 um above the core's south edge with both data pairs
facing an 8 um channel, four closed ck_core chains of 1,882 to 1,883
flip-flops, and no scan-enable net over 24 loads. After global placement it
fails one item, which is a miss:

::

    FAIL utilization              59.4% of the core after global_place, at most 54%

Cells, taps and macros take 6,383 um2 of the 10,745 um2 core there (5,134 um2
of cells and 1,170 um2 of macros), against the 5,954 um2 of the plan: the cells are 5% more than estimated and the scan
flip-flops are a quarter wider than the plain ones. The CI layout checks pass
in both modes, and the netlist after global placement is proved equal to the
RTL.

4. Not checked
--------------

Clock tree, routing, hold, the skew schedule, IR drop and shift-mode slack
were not run. The early sign-off run fails its sdc check with the present
sign-off configuration, which has no port entries for the partition's ports;
with the entries added it passes (SIGNOFF PARTIAL).
