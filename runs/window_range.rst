Window range against the commit bound, and folds of committed entries
=====================================================================

1. Defect as found
------------------

A partition built with ``STAGING_DEPTH`` 64 used windows up to D-16 = 48.
A 48-cycle burst of writes to new words, followed by WRMs in slots 0, 5 and
10 of every 16 cycles that fold the word written four cycles earlier, with
a write in every other cycle, keeps every timing and the claim limit, and
overflowed staging in stream cycle 111. The overflowed write took no entry
and its EDC was returned as good, so the write was lost.

The new run deep_staging of the testbench, built at a depth of 64
(``make bench-deep``), drives that stream on all four channels and then the
same with the WRMs in slots 0, 2 and 5 after bursts of 48 to 63 writes. No
word is written twice, and every word is read back once staging is empty.
On the staging RTL of commit 2c7f214 it fails:

.. code-block:: text

   ERROR run=deep_staging cycle=10845 port=OVERFLOW of ch0 (WRMs in slots 0, 5 and 10) expected=0 seen=1 (section 5.1)
   ERROR run=deep_staging cycle=10218 port=phy0_rdata (ch0 bank 8 row 12 column 25, command cycle 10207 slot 0) expected=f22dbe3a... seen=742d3b3a... (section 5.4)
   BENCH FAIL

The read of bank 8, column 25 returns the row's old word: that is the WR of
stream cycle 102, which found all 64 entries in use. The run stops at its
limit of 40 errors, with OVERFLOW at 1, 3, 5 and 7 on every channel in the
first four passes.

2. Cause
--------

The margin of 16 entries was fixed while the wait of a commit after its
window closes grows with the window once claims at the limit hold the port.
The earlier derivation gave that wait as about W·3/13+8 cycles and
accepted it up to W = 34. Counting the claims exactly, in runs of three at
the start of every 16 cycles, gives more. For the entry allocated in cycle
a, only claims of younger commands delay its issue, from port cycle a+4 on,
and only those that also allocate without retiring an older entry (folds of
younger entries) add to the entries in use. Their count x rises by 3 for
every 13 cycles of window beyond 18 (Ohio-GDM Specification, section 3.5).
At W = 48 the entries in use can reach W+9+12 = 69, past the depth of 64.

The same count shows that the wait to the free, 16 cycles up to W = 34 in
the earlier text, is 18 cycles at W = 29 to 41 under read hits in runs of
three. Read hits allocate nothing, so the entries in use stay within W+16
at W = 32, and the delivered depth of 48 does not overflow under that
traffic. The free bound F of the Ohio-GDM Interface Specification, section
5.5, and the wait of a load or unload access, 2(W+F)+15 cycles, now use it.

3. Mend
-------

Commit d32e429 limits the window in use to the largest W whose entries in
use, W+S with S the larger of 16 and 9+x, fit the depth. The staging RTL
computes the limit and the occupancy assertion's bound from the depth, and
the testbench's reference package does the same. ``scripts/commit_bound.py``
checks the closed form of x against a search over every phase of the claims
for windows 8 to 128, writes the table below, and refuses a shifted form.
The bench reaches a depth of 64 through ``GDM_STAGING_DEPTH``, which the
reference package and ``gdm_top`` read and synthesis never sets. A first
form passed the depth as a parameter of ``gdm_top``, and the sign-off
command's activity bench, which puts the partition's gate netlist under
``gdm_top``, stopped on it (``Parameter not found: 'STAGING_DEPTH'``), so
commit 3a4ced9 replaced it.

=====  =================  =====================
D      Window range       Entries in use, most
=====  =================  =====================
32     8 to 16            32
40     8 to 24            40
48     8 to 32            48
56     8 to 38            56
64     8 to 45 (was 48)   64
=====  =================  =====================

At the delivered depth of 48 the range stays 8 to 32. Both levels were
synthesized from the changed RTL with the flow's script into a separate
build folder, and each netlist is byte for byte that of the build signed
off at commit 2c12626 (``cmp`` of ``gdm_channel.v`` and ``gdm_top.v``),
with the synthesis self-check proving each against its RTL. The layouts of
both levels are therefore unchanged, and the flow's content stamps keep
them.

4. Runs after the mend
----------------------

=================================================  ===============================  ====================
Pass of run deep_staging, depth 64                 Staging RTL of 2c7f214           Commit d32e429
=================================================  ===============================  ====================
WRMs in slots 0, 5 and 10                          OVERFLOW 1 a channel, word lost  0, peak 60
WRMs in slots 0, 2 and 5, bursts of 48 to 63       OVERFLOW 3 to 7 a channel        0, peaks 58 to 60
verdict                                            BENCH FAIL (40 errors)           BENCH PASS
=================================================  ===============================  ====================

The peaks are ``STAGE_OCCUPANCY`` as sampled by APB reads during each
stream, against W+S = 64 at the window of 45, and the staging RTL's
occupancy assertion judges every cycle. The first column is the run of the
bench of commit 04fe92e on the staging RTL of commit 2c7f214. The twelve
sign-off runs of the bench pass at the depth of 48 on the RTL of commit
d32e429 (Verilator, 0.8889 ns).

The sign-off command's whole runs with ``--record`` at commit 04fe92e, on
the layouts of commits 8964c08 (partition) and 2c12626 (top), ended as
follows, with every figure equal to the record of commit 2c12626, so
``runs/signoff.csv`` did not change (excerpts
``signoff/gdm_channel_2_0_run4.txt`` and ``signoff/gdm_top_2_0_run4.txt``).

.. code-block:: text

   SIGNOFF PASS gdm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ============  =============
Figure                     gdm_channel   gdm_top
=========================  ============  =============
setup / hold slack         +42.7 / +6.3  +29.7 / +7.2 ps
power                      31.78 mW      248.26 mW
synthesized cells          26,170        27,353
mutant survivors           15            16, 29 and 92
=========================  ============  =============

5. Folds of committed entries
-----------------------------

Release 2.1 mends this defect (``fold_chase.rst``). The section stands as
found at commit 04fe92e.

A WRM that folds an entry whose commit is already issued claims the port
and retires nothing, so it adds a commit. The count of section 2 leaves
such folds out. With a write in every cycle and three such WRMs in every 16
cycles, every 16 cycles ask 16 commits of 13 free port cycles, so the
backlog, the wait and the entries in use grow for as long as the stream
lasts. The stream must aim each WRM at an entry whose commit has been issued
but whose place is not yet free, a span of a few cycles that moves later as
the backlog grows. The earlier fold sweep used fixed fold distances, where
the backlog makes the sources unissued again and the folds retire.

The run fold_chase (commit e374a11) plans such a stream with a cycle model
of the staging port and drives it on ch0 over two bank groups, with every
timing and the claim limit kept: VIOL and NOTREADY stay 0, and the staging
RTL's own check of the traffic keeps its occupancy assertion armed. The
model's issue, completion, hit and overflow cycles were compared with the
staging RTL's signals in a build that is not committed, at 9 points, and
matched. At the delivered depth of 48, over 1,500 cycles:

======  ========  ==============  ===================  ===========================
Window  OVERFLOW  Peak occupancy  First lost write     Words read back wrong
======  ========  ==============  ===================  ===========================
8       157       48              stream cycle 253     13
16      206       48              stream cycle 210     18
24      213       48              stream cycle 167     18
32      173       48              stream cycle 125     13
======  ========  ==============  ===================  ===========================

At windows 8 to 24 the occupancy assertion stops the run first, near
stream cycle 126, and the counts above come from runs let past it. The same
run without the WRMs peaks at W+6, and with a fixed fold distance of W+4 at
W+13, with no overflow at any window. The defect is open: the window range cannot mend
it, because the backlog has no bound at any window. fold_chase is a listed
miss of the bench (``BENCH_MISSES`` in ``tb/bench.mk``) and is not one of the
sign-off runs.

6. Not checked
--------------

Depths other than 48 and 64 were not simulated. The one cycle that S and F
allow for a commit that waits for a read of its macro rests on the argument
of the Ohio-GDM Specification, section 3.5, and was not measured apart. The
APB samples of ``STAGE_OCCUPANCY`` miss most cycles, and only the RTL
assertion judges every one. The levels were not laid out again, and the
own checks were not run again on the unchanged layouts.
