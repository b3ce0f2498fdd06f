Runs
====

The following table lists the runs that decided something. Timing is at the
slow corner: after placement with ideal clocks, and on the routed layout
with the built tree as the sign-off command's slack check reads it (SO).
Overflow is the global placer's (GP) or the global router's total in
tracks (GR).

============================  ======  =========  ========  ==========  =========  ======  ========
Run                           Stage   WNS (ps)   TNS (ps)  Hold (ps)   Overflow   DRC     Area um2
============================  ======  =========  ========  ==========  =========  ======  ========
gdm_channel, full RTL         placed  +31.7      0         -8.5 ideal  0.098 GP   --      5,147
gdm_top, run H                placed  -306.9     -106,245  +5.7 ideal  0.099 GP   --      8,380
gdm_top, first RTL            placed  -233.8     -69,400   +3.0 ideal  0.098 GP   --      8,597
gdm_top, pipelined RTL        placed  +28.8      0         +5.6 ideal  0.098 GP   --      9,667
gdm_channel, depth 48         placed  +103.4     0         -9.2 ideal  --         --      4,908
gdm_channel, R2               routed  +61.4      0         --          741 GR     0       5,188
gdm_channel, R5 (signed off)  routed  +65.3 SO   0         +7.6 SO     918 GR     0       5,214
gdm_top, 64-bit buses         placed  +26.1      0         +9.4 FF     --         --      8,819
gdm_top, first routing pass   routed  -457.4 GR  -135,775  -17.3 FF    66,570 GR  20,783  8,704
gdm_channel, PHY hold 50/40   routed  +19.8 SO   0         +4.2 SO     477 GR     0       5,323
gdm_top, second pass, run 6   routed  +12.8 SO   0         -12.3 SO    7,653 GR   0       9,029
gdm_top, second pass, run 11  routed  +3.8 SO    0         +4.7 SO     10,001 GR  0       9,367
gdm_top, derived grid         routed  --         --        --          12,496 GR  0       --
gdm_channel, commit-first     routed  +23.1 SO   0         +3.3 SO     860 GR     0       5,393
gdm_top, LVT tree             routed  +4.5 SO    0         +6.3 SO     --         0       --
gdm_top, SLVT tree, ECO       routed  +0.3 SO    0         +5.0 SO     8,868 GR   0       10,399
gdm_top, macro gates (trial)  routed  +25.3 SO   0         +3.8 SO     --         --      --
gdm_top, congestion pass      routed  +49.8      0         -24.7 FF    186 GR     0       11,166
gdm_channel, release 1.1      routed  +19.7 SO   0         +6.1 SO     795 GR     0       5,426
gdm_top, release 1.1, top6    routed  +62.4 SO   0         +2.6 SO     1,486 GR   5       --
gdm_top, release 1.1, top11   routed  +29.6 SO   0         +6.2 SO     1,698 GR   0       11,116
gdm_channel, 20g trial        routed  +23.2 SO   0         +4.3 SO     1,039 GR   0       5,476
gdm_top, 20g trial            routed  +29.3 SO   0         +5.2 SO     9,310 GR   0       10,770
gdm_channel, release 2.0      routed  +42.7 SO   0         +6.3 SO     272 GR     0       5,403
gdm_top, release 2.0          routed  +13.6 SO   0         +5.2 SO     9,594 GR   0       11,319
gdm_channel, 2.0, 20g         routed  +14.3 SO   0         +4.9 SO     860 GR     0       5,454
gdm_top, 2.0, 20g             routed  +4.2 SO    0         +6.4 SO     2,967 GR   0       --
gdm_top, 2.0, region buffers  routed  +23.1 SO   0         +7.0 SO     11,807 GR  0       10,991
gdm_top, 2.0, 20g, regions    routed  +6.4 SO    0         +7.7 SO     2,152 GR   --      --
gdm_top, 2.0, mended RTL      routed  +17.2 SO   0         +5.0 SO     --         --      10,679
gdm_top, 2.0, gates by trees  routed  +29.7 SO   0         +7.6 SO     8,933 GR   --      --
gdm_top, 2.0, routed trims    routed  +29.7 SO   0         +7.2 SO     8,933 GR   0       10,521
gdm_channel, 2.1, chase       routed  +43.1 SO   0         +5.6 SO     --         0       5,658
gdm_top, 2.1, chase           routed  +10.4 SO   0         +10.0 SO    4,362 GR   0       11,294
============================  ======  =========  ========  ==========  =========  ======  ========

Records: ``gdm_channel_placement.rst``, ``gdm_top_placement.rst``,
``staging_depth.rst``, ``gdm_channel_route.rst``, ``gdm_top_route.rst``,
``gdm_top_route2.rst``, ``rtl_freeze.rst``, ``gdm_top_clock.rst``,
``gdm_top_ir.rst``, ``closure.rst``, ``release.rst``,
``macro_clock_gates.rst``, ``ci.rst``, ``gdm_top_congestion.rst``,
``release_1_1.rst``, ``grade_20g.rst``, ``fold_sweep.rst``,
``release_2_0.rst``, ``window_range.rst`` and ``fold_chase.rst``; the
sign-off excerpts are in ``signoff/``. The derived grid's run is the top's
drop run (``gdm_top_ir.rst``), which was not timed by the sign-off command.
