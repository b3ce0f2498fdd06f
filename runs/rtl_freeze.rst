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
(``signoff/gdm_top.txt``). The mutant check passes its bars at both levels,
with three mutants surviving at the top and one at the partition; better
tests for them touch only the testbench and are open.

3. Changes after freeze
-----------------------

None.
