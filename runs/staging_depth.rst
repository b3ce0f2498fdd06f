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

A depth of 48 comes nearest the estimate and is the default in the RTL
from this change on. The window in use then lies between 8 and 32 cycles,
and the commit margin of 16 cycles stays (Ohio-GDM Specification, section
3.5). All eleven testbench runs pass at 48 (``make bench``, 2026-12-22), and
the workload run still prints ``FIGURE bursts_per_kcycle 1000``.

The first placement at 48 (``make gdm_channel-place``, 4 threads) gave the
figures below, against the last placement at 64.

=====  ==============  ============  =============  ==============
Depth  Placed cells    Flip-flops    Cell area um2  WNS slow (ps)
=====  ==============  ============  =============  ==============
64     31,574          --            --             +31.7
48     29,662          7,263         4,907.7        +103.4
=====  ==============  ============  =============  ==============
