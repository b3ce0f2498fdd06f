Folds at the head of staging and claimed WRM folds
==================================================

1. Cause and fix
----------------

The retire term of ``gdm_staging`` left every fold source within four
places of the issue pointer unretired, a condition kept from the registered
drop flags that the one-cycle issue scan replaced. Such a source was
committed as well as the younger entry that carried its bytes, which cost a
write-bus cycle for every fold near the head of staging. Under WRM folds at
the claim limit the commits fell behind the free port cycles, and staging
filled and overflowed (Ohio-GDM Interface Specification, sections 5.2 and
5.5). Commit ``02afbc9`` removes the distance condition, so a source is
retired at any distance from the issue pointer.

2. Testbench cases
------------------

The cases drive the top's PHY ports and read the top's registers only. Each
is a step of an existing sign-off run, and the sweep is a separate test.

=============================================  =========  ==============================================
Step or test                                   Run        Check
=============================================  =========  ==============================================
folds of the entry at the head of staging      staging    occupancy assertion, ``STAGE_OCCUPANCY``
                                                          below W+16, ``OVERFLOW`` 0, every word read
                                                          back
claimed folds of entries at the head of        overflow   the same checks at W = 32
staging
``+test=fold_sweep``                           none       ``STAGE_OCCUPANCY`` sampled through the
                                                          stream, ``OVERFLOW``, occupancy assertion
=============================================  =========  ==============================================

Both steps send a write in every cycle, with a WRM in cycles 0, 5 and 10 of
every 16 from cycle 64 on to the word written a fold distance before, on
every channel. The WRM's source has just reached the head of staging when
it is folded. The first step runs at W = 8 with fold distances of 10 (two
bank groups) and 12 (four bank groups) for 900 cycles each, the second at
W = 32 with a distance of 36 for 1,500 cycles, the issue's example.

3. Sweep
--------

``scripts/fold_sweep.py`` runs the claimed folds on ch0 for 1,500 cycles at
windows 8 to 32 in steps of 4 and at every fold distance from W-2 to W+10
that reaches the same bank, which is every multiple of 4 over four bank
groups (banks 0, 4, 8 and 12) and every even distance over two (banks 0
and 4). It reads ``STAGE_OCCUPANCY`` of ch0 back to back through the stream
and reports the largest value, while the staging's occupancy assertion
judges every cycle.

The sweep was run with the bench of the commit that adds this table, on
the RTL of release 2.0, with ``scripts/fold_sweep.py --out
build/fold_sweep_fixed.rst``, four points at a time. Every one of the 70
points passes. The following table gives each point.

======  ========  ======  ====  =====  ========  =======
window  distance  groups  peak  bound  overflow  verdict
======  ========  ======  ====  =====  ========  =======
8       8         4       17    24     0         PASS
8       12        4       21    24     0         PASS
8       16        4       15    24     0         PASS
8       6         2       15    24     0         PASS
8       8         2       17    24     0         PASS
8       10        2       19    24     0         PASS
8       12        2       21    24     0         PASS
8       14        2       23    24     0         PASS
8       16        2       15    24     0         PASS
8       18        2       15    24     0         PASS
12      12        4       21    28     0         PASS
12      16        4       25    28     0         PASS
12      20        4       19    28     0         PASS
12      10        2       19    28     0         PASS
12      12        2       21    28     0         PASS
12      14        2       23    28     0         PASS
12      16        2       25    28     0         PASS
12      18        2       27    28     0         PASS
12      20        2       19    28     0         PASS
12      22        2       19    28     0         PASS
16      16        4       25    32     0         PASS
16      20        4       29    32     0         PASS
16      24        4       23    32     0         PASS
16      14        2       23    32     0         PASS
16      16        2       25    32     0         PASS
16      18        2       27    32     0         PASS
16      20        2       29    32     0         PASS
16      22        2       31    32     0         PASS
16      24        2       23    32     0         PASS
16      26        2       23    32     0         PASS
20      20        4       29    36     0         PASS
20      24        4       33    36     0         PASS
20      28        4       27    36     0         PASS
20      18        2       27    36     0         PASS
20      20        2       29    36     0         PASS
20      22        2       31    36     0         PASS
20      24        2       33    36     0         PASS
20      26        2       35    36     0         PASS
20      28        2       27    36     0         PASS
20      30        2       27    36     0         PASS
24      24        4       33    40     0         PASS
24      28        4       37    40     0         PASS
24      32        4       31    40     0         PASS
24      22        2       31    40     0         PASS
24      24        2       33    40     0         PASS
24      26        2       35    40     0         PASS
24      28        2       37    40     0         PASS
24      30        2       39    40     0         PASS
24      32        2       31    40     0         PASS
24      34        2       31    40     0         PASS
28      28        4       37    44     0         PASS
28      32        4       41    44     0         PASS
28      36        4       35    44     0         PASS
28      26        2       35    44     0         PASS
28      28        2       37    44     0         PASS
28      30        2       39    44     0         PASS
28      32        2       41    44     0         PASS
28      34        2       43    44     0         PASS
28      36        2       35    44     0         PASS
28      38        2       35    44     0         PASS
32      32        4       41    48     0         PASS
32      36        4       45    48     0         PASS
32      40        4       39    48     0         PASS
32      30        2       39    48     0         PASS
32      32        2       41    48     0         PASS
32      34        2       43    48     0         PASS
32      36        2       45    48     0         PASS
32      38        2       47    48     0         PASS
32      40        2       39    48     0         PASS
32      42        2       39    48     0         PASS
======  ========  ======  ====  =====  ========  =======

The sampled peaks equal, at every point, the peaks that an earlier build
read from the partition's ``sts_occupancy`` in every cycle (section 4).
Occupancy stays within W+16, at most W+15, and nothing overflows.

4. Commit delay
---------------

The commit delay was measured on an earlier build of the bench (commit
``a705c8a``, RTL of ``02afbc9``, whose staging equals release 2.0's), which
watched the partition ports of ch0 (``rr_ce``, ``rr_we``, ``rr_addr``,
``rr_ld_sel`` and ``sts_occupancy``). The delay is the cycle of the commit
write less the cycle in which the entry's window closed, W cycles after its
allocation in cycle n+3. The entry is freed three cycles after the write
(Ohio-GDM Interface Specification, section 5.5). The following table gives
the largest figures of each window, with the claim-limit estimate of the
Ohio-GDM Specification, section 3.5, counted to the commit write.

======  ==============  =====  ==============  ===========
Window  Peak occupancy  W+16   Largest delay   W·3/13+5
======  ==============  =====  ==============  ===========
8       23              24     13              6.8
12      27              28     13              7.8
16      31              32     13              8.7
20      35              36     13              9.6
24      39              40     13              10.5
28      43              44     13              11.5
32      47              48     13              12.4
======  ==============  =====  ==============  ===========

The delay of 13 cycles is the same at every window, and 16 to the free.
Both maxima come from two bank groups at a fold distance of W+6. From a
fold distance of W to W+6 the delay grows by one cycle for each cycle of
distance. From W+8 on it is 5 cycles, since the source is freed before its
WRM arrives and the WRM then folds nothing.

The sign-off command's design check refused that bench, because it reached
into the design at ``dut.u_ch0``, so the monitor was taken out. The first
step's check of one commit write for each pair of writes went with it,
since no port of the top shows a commit write, and the step became the
claimed folds at W = 8 above. The delay figures are not measured by the
committed bench.

5. Old RTL
----------

The committed bench was built on the RTL before the fix (``5d654a5``) in a
second build folder. The following table gives the results.

===========================  ========================  =========
Run or sweep                 Old RTL                   Fixed RTL
===========================  ========================  =========
staging, 0.8889 and 0.8 ns   stopped by the occupancy  PASS
                             assertion
overflow, 0.8889 and 0.8 ns  FAIL, 40 errors           PASS
fold sweep, 70 points        28 fail                   70 pass
===========================  ========================  =========

In run staging the new step stops at the staging assertion
``occupancy_bound`` with no verdict. In run overflow every channel counts
88 overflows (the figure of the issue) and words read back wrong. In the
sweep, the 24 points from W = 8 to 28 at fold distances W+2 to W+6 stop at
the assertion, and four points at W = 32 overflow instead, since W+16 is
the whole staging there: 88 writes at a distance of 36 over four groups,
and 48, 88 and 115 at 34, 36 and 38 over two.

6. What was not checked
------------------------

The runs were made in Verilator only, and neither step was run in the
four-state simulator or on a gate netlist outside the sign-off command. No
sweep point was run with row swaps, and the sweep covers the top's windows
of 8 to 32 only, not the partition at a depth of 64. A bench build takes
about 16 minutes, nearly all of it the compile of one generated file of
11 MB, the testbench module.
