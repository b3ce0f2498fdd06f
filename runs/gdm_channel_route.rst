gdm_channel: clock tree, routing and the first whole sign-off
=============================================================

The partition at ``STAGING_DEPTH`` 48 was taken from its floorplan through
clock tree, hold repair, global and detailed routing to GDS
(``make gdm_channel-final``, 6 threads), and the whole sign-off command was
run on the result (``signoff run signoff/gdm_channel.toml -j 8``).

1. Results
----------

The following table gives the runs in order. Timing is the flow's own
report at SS after each stage; the sign-off figures come from its slack
check on the extracted layout.

=====  ==========================================  ========  =========  ===========  =========  ==============
Run    Change                                      Overflow  DRC        Setup (ps)   Hold (ps)  Insertion (ps)
=====  ==========================================  ========  =========  ===========  =========  ==============
R1     stock channels, LVT tree                    1,903     --         +4.6 (GR)    --         202 to 232
R2     soft blockages in the pin channels          741       0          +61.4        --         --
R3     R2 with a 25 ps hold margin (trial)         366       0          +63.4        --         210 to 230
R4     R2, SLVT tree, port buffers, crossing band  918       0          +56.2        --         177 to 196
R5     R4 with M5 straps at 2.16 um                --        0          +65.3 (SO)   +7.6 (SO)  181 to 200
=====  ==========================================  ========  =========  ===========  =========  ==============

Overflow is the global router's total in tracks; DRC is the detailed
router's count. R3 was run in a scratch copy and not kept: its hold margin
added 4,100 cells and 373 um2, which would have taken the hold buffers past
the 8% of cell area that the specification allows, while sign-off's own
hold figure on R2 was already positive.

2. Cause and fix
----------------

In R1 global routing overflowed where the staging macros' pins meet the
resident-row buses. About 400 macro pins face each pair's 8 um channel, and
placement had filled the channels with logic. Soft placement blockages over
both channels and their mouths took the overflow from 1,903 to 741 tracks,
and the detailed router then finished with no violation. The hottest spot
moved to the band under the mask macro, where the read buses of the west
and east bank groups meet the middle pins; a soft blockage there keeps room
for their wires.

The extracted insertion of the LVT tree reached 241 ps at SS against the
partition's budget of 230 ps. SLVT tree buffers (285 of them) bring it to
212 ps, for a share of SLVT cells of 7.5% against the limit of 28%.

The first whole sign-off run failed on four points, each mended for R5:

- ``electrical``: timing repair had hung logic straight on ``cfg_inj_bit[2]``
  and each chain's last flip-flop drove its scan output with its functional
  load. A hook before global routing gives every such port its own buffer.
- ``structure``: the first version of that hook moved the ports to new nets,
  which the netlist writer merged with the old ones; the ports now keep
  their nets. ``scan_mode`` has no use in a partition of synchronous resets
  and is listed as an unread input.
- ``equiv`` and ``rtl``: the configuration's scan entry lacked its reason.
- ``ir``: 1.057% drop at the staging macro ``g_data[1]``, whose 2 mW enter
  through its M4 rails. M5 straps at 2.16 um in place of 4.32 um bring it
  within the 1% share.

3. Sign-off
-----------

Run R5 ends with 26 checks passed and ``mutants`` failed only because the
pending row for the mutant score no longer had anything under it (the bars
are met at depth 48): the row is removed in this commit. The following
lines are copied from the command's output (``runs/signoff/gdm_channel_run1.txt``
has the whole excerpt)::

    PASS  slack        36 of 36 items passed, 89 s
    PASS  clocks       10 of 10 items passed, 691 s
    PASS  ir           2 of 2 items passed, 447 s
    PASS  drc          3 of 3 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 395 s
    FAIL  mutants      2 of 3 items passed, 545 s
            fail pending/all: nothing fails under the pending row gdm_channel:mutants:all: remove the row
    figures: ... cell_area_um2=5213.6 wire_length_um=3.1951e+05 power_mw=49.513
             period_ns=0.8889 setup_slack_ns=0.065251 hold_slack_ns=0.007562
    SIGNOFF FAIL gdm_channel (not signed off): 26 passed; failed: mutants

The project's own checks on the same layout (``make clock-tree``,
``make flat-timing``, ``make checks CHECK_STAGE=final``) give the following
figures.

==========================================  ===========================  ================
Check                                       Measured                     Limit
==========================================  ===========================  ================
clock insertion, SS / FF                    212.0 / 133.3 ps             230 ps
arrival spread outside the schedule, SS     33.0 ps                      100 ps
STG and BANK offsets                        0 ps (measured 5.5, 4.6)     rows at 0
hold-buffer area                            4.48% (2,885 buffers)        under 8%
SLVT share                                  7.48% of cells               at most 28%
scan shift                                  4 chains of 1,815 to 1,816   every chain
reset state, four-state                     no control output unknown    none
flat setup / hold, func and shift, SS, FF   +59.5 / +7.8 ps worst        not negative
==========================================  ===========================  ================

4. Not checked
--------------

Metal fill is not added: the kit's flow has no fill rules for ASAP7. The
sign-off DRC ran on 36 of the die's 128 windows, as the command draws them.
The skew schedule's partition rows are at 0 ps, so no offset is applied by
the clock scripts yet. The run above is on the partition alone; flat timing
across the top waits for the top's routed layout.
