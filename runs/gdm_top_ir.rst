gdm_top: static IR drop
=======================

The second routing pass of the top (``gdm_top_route2.rst``) missed the drop
check with 10.67% on VDD and 8.09% on VSS, against the top's share of 2%.
This pass derives the top's grid and bump array from the current of each
region (Ohio-GDM Specification, section 7.2) and rebuilds the top from its
floorplan at 4 threads, on the same synthesized netlist and the same routed
partition views as the second pass. The top's drop check now passes at
1.59% on VDD and 1.28% on VSS.

1. Cause and fix
----------------

The drop check attaches each partition's own run power (49.9 mW, about
4.4 W/mm2) to the partition and draws it from the middle of each of its
M6 supply pins. The old grid fed that load from bumps 50 um apart through
1.6 um M8 and M9 straps at 21.6 um (7.4% of each layer for each rail), and
one M9 strap near ``u_ch1`` carried 21.7 mA. Most of the drop lay in the
mesh, 8.1% already on M9. Below it, M7 reached each partition pin only
every 10.8 um, and the resident-row macros (9.18 mW each) hung on three M5
straps each.

The fix, layer by layer:

- M8 and M9 straps are 2 um wide (M8's MAXWIDTH, and the deck's M8.W.5 and
  M9.W.5) at 6 um, with 1 um between the rails (M8.S.8, M9.S.8). They cover
  a third of each layer for each rail.
- Bumps follow the load. Each rail has a 36 um lattice over each partition
  (8 bumps of 8.9 mA) and a 50 um lattice below the partitions (about
  9.4 mA each), 71 bumps a rail in all. A 16 um pad feeds every strap of its
  net that it covers, at four points along the pad. ``scripts/bump_sources.py``
  now reads the partitions' places from the DEF and their size from the
  partition's LEF, and regenerates the sources in ``signoff/gdm_top.toml``.
- M7 over each partition follows the partition's pin pitch, 0.544 um straps
  at 4.32 um, in a grid of its own with via arrays to the M6 pins and to M8.
- The resident-row macros have a grid of their own, M5 at 4.32 um and M6 at
  8.64 um, over their M4 rails.
- M5 under the top's cells is at 5.4 um instead of 10.8 um. M6 there stays
  at 10.8 um, since it carries most of the top's horizontal routing.

Each step was judged first by running the drop script of the sign-off
command on the second pass's routed layout with the candidate grid built on it by the
grid generator. The following table gives the steps on VDD.

=============================================================  ==========  ==========
Probe on the routed layout                                     Worst       Partitions
=============================================================  ==========  ==========
as signed off                                                  10.67%      10.67%
2 um M8 and M9 straps at 6 um, old bumps                       4.48%       4.48%
and the bump array of section 7.2                              2.84%       2.84%
and M7 at 4.32 um over the partitions                          1.59%       1.59%
and the macro grid and 5.4 um M5 (the built grid)              1.59%       1.59%
same, bumps 50 um apart over the partitions too                2.30%       2.30%
same, M7 at 2.16 um over the partitions                        1.19%       1.19%
=============================================================  ==========  ==========

Setting the resistance of M6 and V6 to nearly zero took the partitions from
1.59% to 0.04%, and V6 alone only to 1.53%. What is left at the partitions
is the current running along the partition's own M6 pins to their middle,
where the check draws it. M7 at 2.16 um would leave more margin, but it
takes half of M7 over the partitions and was not built.

2. Results
----------

The sign-off run (``--only ir``) on the rebuilt top reports:

::

    VDD  Worstcase IR drop: 1.12e-02 V  Percentage drop: 1.59 %  Maximum current: 5.81e-03 A
    VSS  Worstcase IR drop: 8.96e-03 V  Percentage drop: 1.28 %  Maximum current: 6.49e-03 A

The final build (section 3) gives the same worst figures. The voltage files
give one voltage for each instance pin. The worst drop on each region is
given in the following table, before (the second pass's sign-off) and after
(the final build).

=================================================  ==============  ==============
Region                                             VDD             VSS
=================================================  ==============  ==============
partitions                                         10.67 / 1.59%   8.09 / 1.28%
resident-row macros                                4.67 / 0.71%    4.84 / 0.75%
cells in the pin channels (y 52 to 136 um)         4.77 / 0.64%    4.75 / 0.82%
upper halo (y 136 to 142 um)                       4.95 / 0.56%    4.71 / 0.43%
south strip and lower halo (y below 52 um)         3.79 / 0.45%    3.86 / 0.51%
north margin and channels between partitions       8.08 / 0.55%    6.02 / 0.24%
=================================================  ==============  ==============

The drop on each layer, on the first build, is the worst drop over the
grid's nodes on that layer. The node voltages were rebuilt from the branch currents in
``ir/NET.current.csv`` and the resistances of the same network, visiting
nodes from the bumps down, and they give the check's worst figure exactly.
The worst node on M6 is a partition pin.

=====  ==============  ==============
Layer  VDD             VSS
=====  ==============  ==============
M9     8.12 / 0.73%    6.95 / 0.63%
M8     8.23 / 0.75%    7.13 / 0.66%
M7     9.16 / 0.88%    8.01 / 0.87%
M6     10.67 / 1.59%   8.09 / 1.28%
M5     8.17 / 0.66%    6.19 / 0.70%
M4     8.14 / 0.71%    6.13 / 0.75%
M1     8.08 / 0.55%    6.02 / 0.62%
=====  ==============  ==============

3. DRC and the narrow M7 straps
-------------------------------

The DRC deck on the first build's GDS found three markers of one rule in its
295 sampled windows:

::

    fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
         at (414.93, 140.06), (580.94, 140.06), (248.98, 140.06)

Each lies in the 2.5 um gap between the two macros of a pair. The gap holds
rows 0.34 um wide, and with the macros' grids on either side the grid
generator bridges their rails with 32 nm M7 straps. Where such a strap ends
on an M8 strap, its V7 cut stands 9 nm from the line end. A build with the
macro grid taking no halo across the macros' width, so that the core grid
served the gaps, raised the global-route congestion to 24,522 tracks, and
the router stalled at about 170 violations (shorts on M2 in the lower halo).
That build was stopped. The grid of the first build now stands with a hook
after the grid generator (``flow/gdm_top/pdn_ends.tcl``) that lengthens those
strap ends by 0.1 um, 4 on VDD and 7 on VSS.

4. Routing
----------

Global routing took the following congestion, in tracks over the adjusted
capacity, and detailed routing ended clean in each build that ran to the
end. The first build is the one of sections 1 and 2, and the final build
adds the strap ends of section 3.

==================================  ==========  ===========  ===========
Figure                              Pass 2      First build  Final build
==================================  ==========  ===========  ===========
congestion on M5                    326         750          1,105
congestion on M6                    7,681       9,222        9,763
congestion on M7                    283         685          1,137
congestion, all layers              11,730      14,631       16,373
tracks over capacity after repair   10,001      11,599       12,496
tightest area                       131%        135%         134%
router passes to zero violations    10          6            10
router violations after the ECO     0           0            0
==================================  ==========  ===========  ===========

The tightest area is still at the mouth of a macro pin channel at the top of
the band, near (214.3, 132) um. The grid takes more of M5 in the strip
(straps at 5.4 um), of M6 over the macros (8.64 um) and of M7 over the
partitions. Builds also differ from run to run: the first and final builds,
whose grids differ only in eleven strap ends, came to 14,631 and 16,373
tracks.

5. Partition power
------------------

The partition's 49.9 mW (``signoff/gdm_channel``, power) is 2.19 mW of
clock tree, 5.06 mW of flip-flops, 1.69 mW of combinational logic and
40.97 mW of its five staging macros, 0.69 mW of it leakage. Each staging
macro counts 6.19 mW from its Liberty view and the specification's 2 mW.
Of the 6.19 mW, 6.06 mW is the clock pins' energy (1.345 pJ on each edge of
``rclk`` and ``wclk``), spent in every cycle. The read and write enables are
high in 11% of the workload's cycles, so about 5.4 mW a macro, 27 mW a
partition and 108 mW over the die serve no access. The resident-row macros
lose 2.85 mW each in the same way (chip enable high in 6% of the cycles),
46 mW at the top.

Proposed for the partition's rebuild:

- Gate ``rclk`` with ``ren`` and ``wclk`` with ``wen`` in the staging macro
  wrapper, each through the project's clock gate with ``scan_en`` as its test
  enable. The wrapper now ties both pins to one net, so this is the RTL
  change. It leaves about 0.7 mW a macro and the partition near 23 mW.
- ``gdm_channel_CLOCK_GATE = ICGx1_ASAP7_75t_R`` in ``flow/flow.mk``, so
  that synthesis gates registers with a common enable (groups of four bits
  and more). This goes at the 4.4 mW of ``SDFHx1`` clock pins and the tree
  that feeds them. The share that holds is not measured here.
- The hold buffers (5,480 ``BUFx2_ASAP7_75t_R``, 0.63 mW) and leakage
  (0.69 mW) are small and need no setting.

Once the partition draws less, the partition M7 pitch and bump pitch of
section 7.2 keep more margin, and neither needs to change.

6. Not checked
--------------

- Timing was not signed off on the rebuilt top. The flow's own report on the
  final build's extracted routes has setup at +46.9 ps (second pass:
  +12.1 ps), and hold misses at SS by 16.1 ps on 12 endpoints and at FF by
  17.7 ps on 111 (second pass: 17.7 ps on 3 and 21.3 ps on 43), mostly scan
  inputs.
- The DRC run on the final build's GDS had not finished when this record was
  written. Its three windows that held the V7.M7.EN.1 markers were done and
  clean, with 156 of the 295 windows read.
- The routing, grid, electrical and LVS checks of the sign-off command were
  not run on this pass.
- Current density is not judged by the check. The largest branch current is
  6.5 mA, against 21.7 mA before.
- Whether a package can land 16 um pads 25.5 um apart over the partitions
  is not checked.
- The first make call on this pass started to rebuild the partition, since
  its content stamps did not match the copied build. It was stopped in the
  partition's detailed placement, and the partition's intermediate results
  were restored from the copy. Its routed views, GDS and sign-off folder
  were never touched.
