Staging depth against the partition's cell estimate
===================================================

The partition was synthesized at three values of ``STAGING_DEPTH``, with
the same script and libraries as the flow (slow corner, 2 threads), to find
the depth nearest the specification's estimate of 26,000 instances.

=====  ========  ==========  =========================
Depth  Cells     Registers   Window range (cycles)
=====  ========  ==========  =========================
64     27,217    7,531       8 to 48
48     25,980    7,295       8 to 32
40     24,936    7,177       8 to 24
=====  ========  ==========  =========================

A depth of 48 comes nearest the estimate. The default in the RTL is still
64 in this commit, because the testbench's reference model carries the depth
as a constant and the run of all eleven testbench runs at 48 did not finish
before this landing. Every placement figure in ``runs/`` is at 64. The
change to 48 waits for that run.
