gdm_top: first routing pass
===========================

The top, with its pipelined RTL and the 64-bit load and unload buses, was
built on the signed-off partition's routed views (``make gdm_top-final``,
6 threads): synthesis, floorplan, scan swap, global placement with chain
stitching, repair and detailed placement, the clock tree, global routing,
20 passes of detailed routing and the GDS with the partitions merged in.
Routing overflows, so this pass keeps its open nets and is recorded to show
what is left.

1. Results
----------

The following table gives the flow's own report at SS after each stage
(placement estimates up to the clock tree, the global router's estimate
after it).

==================  =======  ==========  ===========  ==========  ========
Stage               Cells    Setup (ps)  TNS (ps)     Hold (ps)   Area um2
==================  =======  ==========  ===========  ==========  ========
placed              61,661   +26.1       0            +9.4 (FF)   8,819
clock tree          64,297   +3.3        0            -20.2 (FF)  8,704
global route        64,298   -457.4      -135,775     -17.3 (FF)  8,704
==================  =======  ==========  ===========  ==========  ========

The hold figures after the clock tree include the shift paths, which the
flow times in the functional mode with the scan enable free.

Global routing leaves 11.5% of the die above what detailed routing can
fill, with 66,570 tracks of overflow in total (M6 37,312, M2 11,264, M4
10,095). Detailed routing stops after 20 passes with 20,783 violations
(10,112 shorts, 5,386 end-of-line keep-outs, 2,204 end-of-line spacings,
1,613 cut spacings) and open nets. Extraction refuses the shorts, so the
final database has no parasitics of its own.

2. Cause
--------

The overflow has three places, seen in the global router's congestion
report and in the router's violation report.

- The resident-row macros' pins. Each 8 um pin channel holds the pins of
  two macros, about 1,060 in all, on M4 at the macros' edges. Their wires
  climb to the partition's south pins over 84 um. The channel's vertical
  tracks on M3, M5 and M7 hold about 370 of them, so the rest must leave
  the channel on M4 and M6 over the macros, and M6 runs at 57% over the
  whole die.
- The PHY pins. The router's tightest spot (270% at 171, 209 um) lies in the
  10 um channel between ``u_ch0`` and ``u_ch1`` at the north edge, where
  ``phy1_wdata`` nets run. Hold repair put buffers on these feedthroughs,
  which cannot stand in the 2 um above the partitions, so the nets detour
  through the channels (section 5).
- The channel register boxes at each partition's south-east corner, where
  the strip's control and status nets climb between the macro groups.

The 64-bit load and unload buses took the overflowed share of the die from
39% to 9.6% in a trial on placed partition views (19% with the wide buses
on the routed views), and the south strip is now nearly clear.

3. Fixes for the next pass
--------------------------

These are floorplan changes; none of them needs RTL.

- Wider macro pin channels. The pairs can stand 14 um apart instead of 8,
  which uses 163.5 um of the 166 um partition pitch and raises the
  channel's vertical tracks by three quarters.
- No hold buffer on the PHY feedthroughs: the top's PHY hold budget must
  follow the partition's, whose own port buffers and hold repair already
  meet it.
- The channel register boxes moved into the lower halo beside the pin
  channels' mouths.

Until then the top's global-route repair stays off: on the detoured routes
it asked for 283,000 buffers and failed to place them.

4. Clock tree
-------------

The tree is built from the port by the tree builder, balanced against the
partitions' views (their clock-tree path is 171 to 227 ps at SS). Its
``ck_core`` latency is 329 to 542 ps, and 1,821 hold buffers were added
after it. The trunk-and-branch clock hook is kept but not used: with the
tap's nets listed for the builder, the branches behind the clock gates were
left unbalanced (204 ps of skew) and hold repair inserted 17,169 buffers.

5. Sign-off
-----------

A whole run of the sign-off command on this pass ends with 10 checks passed
and the rest failed, each listed in ``signoff/pending`` with its figure
(``runs/signoff/gdm_top_run1.txt`` has the command's lines). The passed checks
are lock, design, size, grid, placement, macros, bench, coverage (lines and
branches), mutants and goals (``bench_bursts_per_kcycle`` 1000). The
following lines are copied from the command's output::

    FAIL  routing      2 of 45 items passed, 3055 s
            fail opens: 20 of 73626 signal nets open: net76367 (u_ch0/phy_wdbi[22]
            on M5 at 115.404 213.958 um does not reach hold78170/Y), ...
    FAIL  gatesim      0 of 22 items passed, 3090 s
            fail synth/test=workload: fails from seed3, ones: %Error: gdm_rr_port.sv:412:
            Assertion failed in gdm_tb.dut.u_u_ch0.u_rr_port.upcoming_arrives
    ERROR slack        0 of 1 items passed, 1098 s
            error run: ... [ERROR STA-1670] .../parasitics/SS.spef line 8004060, syntax error
    FAIL  drc          3 of 14 items passed, 4794 s
    SIGNOFF FAIL gdm_top (not signed off): 10 passed

Three findings of this run change the plan for the next pass.

- Hold repair put buffers on the PHY feedthroughs (``hold78170`` on
  ``u_ch0/phy_wdbi[22]``). They cannot stand in the 2 um above the
  partitions, so they pull PHY nets into the channels between partitions,
  which is the global router's tightest spot, and 20 of them stay open. The
  PHY ports' hold budget at the top must follow the partition's own, so
  that these nets need no buffer.
- With random and all-ones start states, the partitions, which sign-off
  simulates as RTL at this level, see ``rst_core_n`` high from the top's
  reset copies before the first reset reaches them, and the assertion
  ``upcoming_arrives`` of ``gdm_rr_port`` fires on the start state. The
  partition's checks must wait for its first reset.
- The repair left buffer loops and fighting drivers on the scan outputs
  that pass through the top (``scan_out[4]`` to ``[6]``).

The crossing entries added from the first run's drafts pass: a run of the
crossings check alone (``--only crossings``) passes all 10 items, with the
shift mode not searched.

The levels check failed only because the partition's own run was being
repeated with the new testbench while the top's run read its folder; the
partition's earlier run on the same GDS and RTL had passed.

6. Own checks on the routed netlist
-----------------------------------

The project's checks read the final netlist and DEF, whose logic is
complete even where the wiring is open (``make gdm_top-checks
CHECK_STAGE=final``).

=====================  ===================================================  ===========
Check                  Measured                                             Limit
=====================  ===================================================  ===========
scan shift             20 chains through both levels, 36,486 flip-flops,    every chain
                       the partitions' 16 chains and the top's 4
reset state            no control output unknown from reset on              none
hold-buffer area       1.75% (1,831 buffers)                                under 10%
SLVT share             1.21% of cells                                       at most 28%
=====================  ===================================================  ===========

7. Not checked
--------------

Flat timing and the clock-tree script across both levels need the top's
parasitics, which extraction refused, so they were not run on this pass.
