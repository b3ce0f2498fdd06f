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

The testbench watches the partition ports of ch0 (``rr_ce``, ``rr_we``,
``rr_addr`` and ``rr_ld_sel``) and counts a write whose ``rr_ld_sel`` was
low in the cycle before as a commit write. It also samples
``sts_occupancy`` of ch0 in every cycle. Both cases below are steps of
existing sign-off runs, and the sweep is a separate test.

=============================================  =========  ==============================================
Step or test                                   Run        Check
=============================================  =========  ==============================================
folds of the entry at the head of staging      staging    one commit write to the word of each pair
claimed folds of entries at the head of        overflow   ``OVERFLOW`` 0, occupancy within W+16, every
staging                                                   word read back
``+test=fold_sweep``                           none       peak occupancy, ``OVERFLOW``, commit delay
=============================================  =========  ==============================================

The pairs start with staging empty, so the older write is at the head of
staging when it is folded. They cover the issue's pair (two WR at 2 cycles)
at W = 32 and 8, two more pairs at W = 8, every distance from 1 to 20 at
W = 32 with WR and WRM in each order and 0 to 5 writes to other groups
between, and two pairs behind four and six older entries. The claimed folds
are a write in every cycle to banks 0, 4, 8 and 12, with a WRM in cycles 0,
5 and 10 of every 16 from cycle 64 on to the word written 36 cycles before,
at W = 32 on every channel for 1,500 cycles.

3. Sweep
--------

``scripts/fold_sweep.py`` runs the claimed folds on ch0 for 1,500 cycles at
windows 8 to 32 in steps of 4 and at every fold distance from W-2 to W+10
that reaches the same bank, which is every multiple of 4 over four bank
groups (banks 0, 4, 8 and 12) and every even distance over two (banks 0
and 4). The commit delay is the cycle of the commit write less the cycle in
which the entry's window closed, which is W cycles after its allocation in
cycle n+3. The free of the entry follows one cycle after the write.

The sweep was run on commit ``a705c8a`` (RTL of ``02afbc9``) with
``scripts/fold_sweep.py --out build/fold_sweep_fixed.rst``, four points at a
time, and again at a period of 0.8 ns with the same figures. Every one of
the 70 points passes. The following table gives each point.

======  ========  ======  ====  =====  ========  =====  =======
window  distance  groups  peak  bound  overflow  delay  verdict
======  ========  ======  ====  =====  ========  =====  =======
8       8         4       17    24     0         7      PASS
8       12        4       21    24     0         11     PASS
8       16        4       15    24     0         5      PASS
8       6         2       15    24     0         5      PASS
8       8         2       17    24     0         7      PASS
8       10        2       19    24     0         9      PASS
8       12        2       21    24     0         11     PASS
8       14        2       23    24     0         13     PASS
8       16        2       15    24     0         5      PASS
8       18        2       15    24     0         5      PASS
12      12        4       21    28     0         7      PASS
12      16        4       25    28     0         11     PASS
12      20        4       19    28     0         5      PASS
12      10        2       19    28     0         5      PASS
12      12        2       21    28     0         7      PASS
12      14        2       23    28     0         9      PASS
12      16        2       25    28     0         11     PASS
12      18        2       27    28     0         13     PASS
12      20        2       19    28     0         5      PASS
12      22        2       19    28     0         5      PASS
16      16        4       25    32     0         7      PASS
16      20        4       29    32     0         11     PASS
16      24        4       23    32     0         5      PASS
16      14        2       23    32     0         5      PASS
16      16        2       25    32     0         7      PASS
16      18        2       27    32     0         9      PASS
16      20        2       29    32     0         11     PASS
16      22        2       31    32     0         13     PASS
16      24        2       23    32     0         5      PASS
16      26        2       23    32     0         5      PASS
20      20        4       29    36     0         7      PASS
20      24        4       33    36     0         11     PASS
20      28        4       27    36     0         5      PASS
20      18        2       27    36     0         5      PASS
20      20        2       29    36     0         7      PASS
20      22        2       31    36     0         9      PASS
20      24        2       33    36     0         11     PASS
20      26        2       35    36     0         13     PASS
20      28        2       27    36     0         5      PASS
20      30        2       27    36     0         5      PASS
24      24        4       33    40     0         7      PASS
24      28        4       37    40     0         11     PASS
24      32        4       31    40     0         5      PASS
24      22        2       31    40     0         5      PASS
24      24        2       33    40     0         7      PASS
24      26        2       35    40     0         9      PASS
24      28        2       37    40     0         11     PASS
24      30        2       39    40     0         13     PASS
24      32        2       31    40     0         5      PASS
24      34        2       31    40     0         5      PASS
28      28        4       37    44     0         7      PASS
28      32        4       41    44     0         11     PASS
28      36        4       35    44     0         5      PASS
28      26        2       35    44     0         5      PASS
28      28        2       37    44     0         7      PASS
28      30        2       39    44     0         9      PASS
28      32        2       41    44     0         11     PASS
28      34        2       43    44     0         13     PASS
28      36        2       35    44     0         5      PASS
28      38        2       35    44     0         5      PASS
32      32        4       41    48     0         7      PASS
32      36        4       45    48     0         11     PASS
32      40        4       39    48     0         5      PASS
32      30        2       39    48     0         5      PASS
32      32        2       41    48     0         7      PASS
32      34        2       43    48     0         9      PASS
32      36        2       45    48     0         11     PASS
32      38        2       47    48     0         13     PASS
32      40        2       39    48     0         5      PASS
32      42        2       39    48     0         5      PASS
======  ========  ======  ====  =====  ========  =====  =======

The following table gives the largest figures of each window against the
bounds of the Ohio-GDM Interface Specification, section 5.5. Both maxima
come from two bank groups at a fold distance of W+6. Over four bank groups
the peak is W+13 and the delay 11 cycles, both at W+4.

======  ==============  =====  ==============  ===========
Window  Peak occupancy  W+16   Largest delay   W·3/13+6
======  ==============  =====  ==============  ===========
8       23              24     13              7.8
12      27              28     13              8.8
16      31              32     13              9.7
20      35              36     13              10.6
24      39              40     13              11.5
28      43              44     13              12.5
32      47              48     13              13.4
======  ==============  =====  ==============  ===========

Occupancy stays within W+16 and nothing overflows at any point. The delay
of 13 cycles is the same at every window, so it exceeds the documented
W·3/13+6 at every window below 32, and the free one cycle later exceeds it
at 32 as well. From a fold distance of W to W+6 the delay grows by one
cycle for each cycle of distance, which fits a source that waits in the
commit backlog after its window closes and is committed when it issues
before its WRM's retire. From W+8 on the delay is 5 cycles, the figure of
a commit with no backlog, since the source is committed before its WRM
arrives and the WRM then folds nothing.

4. Old RTL
----------

The same testbench was built on the RTL before the fix (``5d654a5``) in a
second build folder. The following table gives the results at both
periods.

===========================  ================  =========
Run or sweep                 Old RTL           Fixed RTL
===========================  ================  =========
staging, 0.8889 and 0.8 ns   FAIL, 24 errors   PASS
overflow, 0.8889 and 0.8 ns  FAIL, 208 errors  PASS
fold sweep, 70 points        28 fail           70 pass
===========================  ================  =========

In run staging every pair without older entries ahead fails with two
commit writes, and the two pairs behind four and six entries pass::

    ERROR run=staging cycle=33371 port=commit writes of ch0 to bank 0 column 0
      (W 32,  WR then  WR at 2 cycles, 0 between, 0 ahead) expected=1 seen=2 (section 5.2)
    ERROR run=staging cycle=33628 port=commit writes of ch0 to bank 0 column 1
      (W 8,  WR then  WR at 2 cycles, 0 between, 0 ahead) expected=1 seen=2 (section 5.2)

In run overflow ch0 reaches 48 entries, every channel counts 88 overflows
(the figure of the issue) and 16 words of each channel read back wrong::

    NOTE run=overflow cycle=30913 ch0 staging peaked at 48 entries under claimed folds
    ERROR run=overflow cycle=30940 port=phy0_rdata (ch0 bank 0 row 10 column 3, ...) (section 5.4)
    ERROR run=overflow cycle=31423 port=OVERFLOW of ch0 (claimed folds at the head of staging)
      expected=0 seen=88 (section 5.1)

The counter is not cleared after the step, so the later checks of the run
report the same 88 again. In the sweep, 24 points from W = 8 to 28 at fold
distances from W+2 to W+6 stop at the staging assertion
``occupancy_bound``. Four points at W = 32 overflow instead, since W+16
is the whole staging there and the assertion cannot fire: 88 writes at a
distance of 36 over four groups, and 48, 88 and 115 at 34, 36 and 38 over
two. The reads of the STAGE_OCCUPANCY register in the
overflow step did not catch staging full, so the step fails on
``OVERFLOW`` and the read data.

5. Other runs
-------------

Every run of the sign-off list passes on the fixed RTL at 0.8889 ns, and
at 0.8 ns except reset_core, which still fails as before::

    ERROR run=reset_core cycle=10716 port=apb_prdata of WINDOW (after a core reset of 2 cycles)
      (0x008) expected=00000010 seen=00000021 (section 8.2)

The new staging step adds about 9,000 cycles and the overflow step about
3,800. Run staging ends at 92 us and run overflow at 40 us, within their
limits of 120 and 60 us, so no limit was raised. Each run takes 6 s or less
in Verilator.

6. What was not checked
------------------------

The runs were made in Verilator only. Neither new step was run in the
four-state simulator or on the partition's gate netlist, which the
sign-off command substitutes at ``dut.u_ch0``. The monitor reads only
ports of that instance. No sweep point was run with row swaps, and the
sweep covers the top's windows of 8 to 32 only, not the partition at a
depth of 64. The bench build with the split options and ``-O1`` took 18.6
minutes for the fixed RTL and 18.3 for the old, no faster than the quarter
hour given for the default build, which was not timed here. Nearly all of
it is the compile of one generated file of 11 MB, the testbench module,
which the split options leave whole.
