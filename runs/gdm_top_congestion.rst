gdm_top: global-route congestion
================================

The top of release 1.1 (the r11 build, with the macro clock gates) routed
globally only with ``-allow_congestion``. Its global route ended with 25,839
tracks over the adjusted capacity, and setup after the repair on the global
routes missed by 119.5 ps at SS. This pass finds the cause in the placement
and the floorplan, and takes the top to 186 tracks without
``-allow_congestion`` and to met setup. Each run was built at 6 threads
through global route (``make gdm_top-global-route``) on the routed partition
views of the r11 build. Rebuilt from the unchanged scripts, the r11 top came
out byte for byte the same, so the flow is deterministic here.

1. Cause
--------

The r11 report names its tightest spot in the 10 um channel between
``u_ch0`` and ``u_ch1``, just above the macro band::

    [INFO GRT-9011] Tightest area (158.5, 143.6) (160.7, 145.9) um: 325% of what
    detailed routing can fill; 5.6% of the die is above 100%.

The channel held 1,498 cells, most of them unload captures and unload words
of ``u_regs_c1`` with their repeaters, and about 1,000 nets ran down it.
Channel 1's registers also filled the east pin channel of channel 0, 80 um
from their own macros, so that their read data and beats crossed the band
twice. The registers were pulled there by the south strip's region. A region
keeps out every cell that is not its member, and only the strip's flip-flops
were members, so all of the shared logic's gates were pushed to the region's
edges. They piled up at x 100 and 562 um and along the 6 um lower halo
(18,000 cells there), under the pin channels next to those edges, and the
channel registers that feed the strip followed them. The row table's own
paths ran along that pile, 380 um in one case, which gave 60 of the 112
failing endpoints (-85.8 ps). The region rule also held the load selects
and the capture selects of each channel in the strip, although both serve
multiplexers in the pin channels.

What remains is set by the buses. Between the two pin channels of a
partition run the shared write bus, the load word and the unload word, each
256 bits, and the read data of each inner macro fans out over it to its pin
block. About 1,200 nets cross an inner macro's pin edge, where M6 is the only
horizontal layer over the macro and the 6 um upper halo added M2 and M4. The
grid's M6 straps over the macros take 8% of M6 there. Dropping every other
one in a trial on run B's placement took that run from 2,478 to 2,107
tracks, so they are a small share, and the grid was left alone.

2. Fix
------

- The channels between partitions carry a soft placement blockage
  (``flow/gdm_top/macros.tcl``). It is soft, because the channel rows keep
  their taps and end caps.
- The load and capture select registers (``load_select``, ``capture_take``)
  join no region and settle by their multiplexers
  (``flow/gdm_top/regions.tcl``).
- Every gate and clock gate whose loads, through other gates, are all
  flip-flops of the strip or ports joins the strip's region (7,326 gates).
- After global placement, every buffer or inverter whose nets reach only
  members of the strip and ports joins the strip too (336 buffers,
  ``flow/gdm_top/global_place.tcl``). Left out, the host link's port buffers
  stood on the strip's north edge, and their nets climbed out of the strip.
- The macro band moved 4 um south. The upper halo is 10 um and the lower halo
  2 um, so the fan-out from the pin channels to the partition's pins has 29
  rows of M2, M4 and M6 above the macros.
- The global router gets up to 100 rounds, since it was still gaining at 30,
  and ``-allow_congestion`` is gone (``flow/gdm_top/config.mk``).

The flow's floorplan stage now also depends on ``flow/gdm_top/fastroute.tcl``,
which it sources. The layer adjustments are kept in the floorplan's
database, so before this a change there reran only the global route, which
then still used the old adjustments.

The following table gives each run that was kept, in order. Overflow is the
global router's final report in tracks over the adjusted capacity, and
timing is the flow's report after the repair on the global routes. Runs A to
D ran with 30 rounds.

===  ==============================================  ========  ==========  ==========
Run  Change                                          Overflow  Setup SS    Hold FF
                                                     (tracks)  (ps)        (ps)
===  ==============================================  ========  ==========  ==========
r11  release 1.1 top, ``-allow_congestion``          25,839    -119.5      -11.3
A    soft blockage in the channels between parts     39,305    -155.7      --
B    A, strip logic joins the strip, selects out     2,478     +27.8       +10.1
C    B, upper halo 8 um, lower halo 4 um             1,296     +5.4        -0.4
D    B, upper halo 10 um, lower halo 2 um            643       +16.2       +6.2
K    D, strip buffers join, 100 rounds               186       +47.2       -2.3
===  ==============================================  ========  ==========  ==========

Run A alone made things worse: the registers that left the channel went to
the pin channels of channel 0. The following trials were not kept.

==============================================  ========  ==========  =====================================
Trial                                           Overflow  Setup SS    Why not kept
                                                (tracks)  (ps)
==============================================  ========  ==========  =====================================
strip stages of config and status under their   560       +35.7       no gain seen; with the M6 trial its
channel (on D with strip buffers)                                     path to the core registers missed
soft blockage over each pin channel's mouth     2,622     -77.0       captures left for the halo
upper halo 12 um, no lower halo                 5,112     -2.2        pin channels' south mouths overflowed
M6 keeps 15% for detailed routing, not 25%      108, 154  -53.3       the setup repair on the global routes
                                                                      was taken back for its hold cost
                                                                      (RSZ-9930) in both builds
==============================================  ========  ==========  =====================================

3. Results
----------

The final run is K, rebuilt once more from the committed scripts with the
same figures. Global routing ends without ``-allow_congestion``::

    [INFO GRT-9010] 165 gcell edges exceed the adjusted capacity by 167 tracks;
    all have free tracks.
    [INFO GRT-9011] Tightest area (453.7, 62.7) (456.0, 65.0) um: 107% of what
    detailed routing can fill; 0.3% of the die is above 100%.

The first line is from the route after the repair, the second from the
global route itself. The following table gives the global router's final
report by layer, in tracks over the adjusted capacity.

==================================  =========  =========
Figure                              r11        K
==================================  =========  =========
overflow of the first routes        579,685    255,207
M2                                  3,344      12
M3                                  3,463      11
M4                                  2,703      29
M5                                  3,467      2
M6                                  9,159      123
M7                                  3,703      9
total                               25,839     186
total after the repair              29,497     167
tightest area                       325%       107%
share of the die above 100%         5.6%       0.3%
global-route usage (tracks)         3,990,453  2,820,787
==================================  =========  =========

The following table gives timing after the repair on the global routes, as
the flow reports it (``build/gdm_top/global_route/timing.txt``).

=====================  ====================  ====================
Check                  r11                   K
=====================  ====================  ====================
setup SS, WNS / TNS    -119.5 / -4,363.0 ps  +47.2 / 0 ps
setup FF, WNS / TNS    +223.3 / 0 ps         +305.2 / 0 ps
hold SS, WNS / TNS     +11.3 / 0 ps          +19.2 / 0 ps
hold FF, WNS / TNS     -11.3 / -37.2 ps      -2.3 / -2.3 ps
failing endpoints      112 setup, 7 hold     1 hold
cells                  80,358                76,713
=====================  ====================  ====================

The pictures show the router's overflow before (``gdm_top_congestion_before.png``,
the r11 build) and after (``gdm_top_congestion_after.png``, run K), made by
``flow/congestion_map.py`` (``make gdm_top-congestion-image``). Horizontal
overflow is orange to red, vertical light to deep blue.

.. image:: gdm_top_congestion_before.png
   :width: 600
   :alt: global-route overflow of the r11 top

.. image:: gdm_top_congestion_after.png
   :width: 600
   :alt: global-route overflow after this pass

Run K was also routed in detail once (``make gdm_top-route``). The router
reached 0 violations in its fifth pass, and the extracted routes gave setup
+49.8 ps at SS.

4. Open and not checked
-----------------------

- The overflow is not zero. The global router stops once every crowded edge
  has free tracks and its rounds gain little, and it left 186 tracks, most
  on M6 at the inner pin edges of channels 1 and 2 and at the north corners
  of their pin channels. The same placement still left 7 tracks with every
  layer at a 5% reserve, at the gcells where macro-grid straps meet the pin
  edges. Detailed routing clears them.
- Hold at FF on the routed layout misses by up to 24.7 ps on 261
  ``wd_in`` pins of the resident-row macros in the flow's report, while the
  ECO step of the detailed route found no hold miss. This was not pursued.
- Static IR drop was not checked. The grid scripts are unchanged, but the
  macros and their grid moved 4 um south.
- No sign-off run, flat timing, clock-tree check, GDS or DRC was run on this
  pass.
- The cell count after the repair on the global routes differs with each
  placement, and the hold repair there put 4,000 to 5,700 buffers on scan
  paths in every run, as in r11.
- A make call in this pass rebuilt the partition's global-route and
  detailed-route results in the build folder. Its GDS, DEF and timing views
  were not touched, and every top run used them.
