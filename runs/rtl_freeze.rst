RTL freeze
==========

The RTL of both levels is frozen at commit ``d31fd5c``, whose last change
armed the simulation checks at the first reset. From here an RTL change
needs a reason from a report, a review finding or a failing test, and is
listed below with it.

1. Outlines
-----------

The outlines of both levels are fixed with the RTL, as the following table
gives them.

=============  ==================  ==============================================
Level          Outline (um)        Source
=============  ==================  ==============================================
gdm_channel    156 x 72            ``flow/gdm_channel/config.mk``, signed off
gdm_top        664 x 217.35        ``flow/gdm_top/config.mk``, second routing pass
=============  ==================  ==============================================

The top's height grew from 216 um to 217.35 um in the second routing pass,
so that the north margin holds the PHY port buffers that sign-off asks for
(``gdm_top_route2.rst``). The partitions, the macro band and the south strip
keep their places.

2. State at freeze
------------------

The partition's whole sign-off run passes on the RTL of the freeze
(``signoff/gdm_channel.txt``). At the top, the bench, coverage, mutant,
equivalence and gate-level checks pass on the same RTL
(``signoff/gdm_top.txt``). The mutant check passes its bars at both levels.
Two later bench cases catch two of the top's four survivors (29 of 30 in
the full draw and 19 of 20 in the control draw, in a mutant run of the
testbench at commit ``8ca2469``); the other two change nothing that a port
or register can show (Ohio-GDM Specification, section 9), and the
partition's draw has no survivor.

3. Changes after freeze
-----------------------

The staging overflowed under legal traffic (design review R2-6), which
broke the requirement of one burst per cycle per channel, sustained. The
partition's RTL was therefore changed after freeze in two commits, each
after the specification and the pipeline model had changed and the new
rules had been reviewed (design review rows R3-1 to R3-9).

=========  ================================================================
Commit     Change
=========  ================================================================
bfb9e58    ``gdm_rr_port``: a commit takes its macro ahead of a load or
           unload access, which takes the cycles that reads and commits
           leave
83200d2    ``gdm_staging``: every retired or poisoned due entry ahead of
           the issue pointer is passed in one cycle, and the occupancy
           assertion follows the claim limit of 3 in 16 and the largest
           window in use
=========  ================================================================

The outlines, the ports of both levels and the top's RTL are unchanged.
The partition synthesizes to 26,216 cells, 26,211 of them logic as the
sign-off command counts them. Both levels were laid out again on this RTL,
and the partition was signed off on it (``closure.rst``).

Release 2.0 changes the RTL of both levels again, in ``gdm_staging`` (the
retire of a fold source near the head of staging) and ``gdm_row_table``
(the start of a swap), in commits 02afbc9 and b2053ba. No port, register
or latency in cycles changed, and the outlines are unchanged. Both levels
of both grades were laid out again and signed off on it
(``release_2_0.rst``).
