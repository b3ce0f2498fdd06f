=========================
Ohio-GDM Specification
=========================

1. Design
=========

Ohio-GDM is a four-channel GDDR6 device model for an emulator speed bridge,
built in ASAP7 in two speed grades, with a core clock of 1.125 GHz or
1.25 GHz (section 10). A memory controller under test
drives four x16 channels through an abutting PHY, and an emulator holds the
memory image. The device keeps the open row of every bank in a resident-row
macro. It fetches a row over the host link when another row is activated and
writes a modified row back before it is replaced. Writes wait in staging for a
programmed replay window, so a burst that the error-injection unit corrupted is
dropped before it can reach the row.

Each channel accepts one 40-bit command word and one 256-bit burst in every
``ck_core`` cycle. One burst a cycle is 18 Gb/s on each of the 16 pins, or
288 Gb/s a channel, in the 18 Gb/s grade, and 20 Gb/s a pin, or 320 Gb/s a
channel, in the 20 Gb/s grade. What is seen at the ports and registers is given in the
Ohio-GDM Interface Specification. This document gives the structure, the
budgets and the physical plan behind it.

The design has two levels. The channel partition is hardened once and placed
four times, and the top holds everything that the channels share. The names in
the following table are fixed.

==========================  =================  ==========================================
Item                        Name               Value
==========================  =================  ==========================================
Channel partition           ``gdm_channel``    26,000 instances, five staging macros
Partition instances         ``u_ch0``          channel 0, at the west
                            to ``u_ch3``       channel 3, at the east
Top level                   ``gdm_top``        16,000 instances, sixteen resident-row
                                               macros
Staging depth parameter     ``STAGING_DEPTH``  48 (64 planned, 32 to 128 accepted)
==========================  =================  ==========================================

The instance counts are estimates. With four partitions the design has about
120,000 instances and 36 SRAM macros.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The three clocks are asynchronous to each other. Their sources are given in
the following table.

=============  ==========  ==========  ========================================
Clock          Frequency   Period      Source
=============  ==========  ==========  ========================================
``ck_core``    1.125 GHz   888.9 ps    bridge PLL, south edge
``ck_host``    312.5 MHz   3.2 ns      emulator cable, with ``rst_host_n``
``ck_apb``     100 MHz     10 ns       APB master
=============  ==========  ==========  ========================================

The table gives the 18 Gb/s grade. The 20 Gb/s grade runs ``ck_core`` at
800.0 ps (1.25 GHz) on the same RTL, with every latency in cycles unchanged
(section 10).

Clock uncertainty is 27 ps for setup and 8 ps for hold in every mode. Setup
and hold are signed off at SS (0.63 V, 100 C), and hold again at FF. Cells and
nets carry 5% on-chip variation. The SRAM macros have a typical view only
(0.7 V, 25 C), so their delays carry 10% both ways, and every figure below
that rests on their timing is marked as an estimate.

2.2 Modes
---------

The design has two modes. In ``func`` the three clocks run at their own
frequencies. In ``shift`` every clock runs at 10 ns, ``scan_en`` is high and
each flip-flop loads its scan input. Both modes are timed at both corners.

2.3 Resets
----------

``rst_core_n``, ``rst_host_n`` and ``rst_apb_n`` are asserted asynchronously
and released through a synchronizer (``gdm_reset_sync``) in the top, one for
each domain that the reset clears. The two release flip-flops are followed by
two plain flip-flops, so that release reaches every register of a domain on
one edge and is a timed path of its domain. Assertion does the same in
``ck_host`` and ``ck_apb``. In ``ck_core`` each partition's strip register
samples the synchronizer's asynchronously cleared stage, beside the
synchronizer's own first plain stage, so on assertion a partition can enter
reset one edge before or after the top's units and the other partitions.
Within a channel every register takes the same copy. Every other register takes
its reset through its data input, because ASAP7 has no scan flip-flop with an
asynchronous reset. Only the synchronizers' own flip-flops have an
asynchronous reset, and they stay off the scan chains.

The partition receives ``rst_core_n`` already synchronized. Each partition
has its own copies of the two plain flip-flops, one in the south strip and one
beside the partition, so the distribution is two ordinary ``ck_core`` paths of
one cycle, signed off like any other. The effect of
each reset alone and the release latency are given in the Ohio-GDM Interface
Specification, section 2.

2.4 Clock-domain crossings
--------------------------

Every crossing uses one of three schemes, each built from the project's own
synchronizer wrappers. The following table lists them.

=======================  ===================  =====================================
Crossing                 Scheme               Where
=======================  ===================  =====================================
host link data           asynchronous FIFO,   receive and transmit FIFOs between
                         Gray pointers        ``ck_host`` and ``ck_core``
core registers           request and          APB slave and the core registers
                         acknowledge
reset release            reset synchronizer   one for each reset in each domain
                                              that it clears
=======================  ===================  =====================================

The APB side ends every access that is waiting for the core with an error
while its own copy of ``rst_core_n`` (the ``ck_apb`` synchronizer) is low,
and drops the request. A core reset can end before that copy falls, and a
request can rise after the core has left reset, so the core registers take
no request after a reset until they have seen that copy, through a
two-stage synchronizer, low and then high again. The copy stays low until
the fourth ``ck_apb`` edge after the reset ends, long after the core leaves
reset, and rises two ``ck_apb`` edges before the first request of a new
access, so an access set up before a core reset is never performed after it
and no later access waits longer.

3. Channel partition
====================

3.1 Units
---------

The partition contains the units of the following table. Each is one module
in its own file, and each SRAM is reached through a wrapper.

=====================  ===========================================================
Unit                   Function
=====================  ===========================================================
``gdm_ca_decode``      CA register and decode of both command slots, with one-hot
                       bank and command class
``gdm_bank_state``     open row and timers of the 16 banks, one column and one
                       row command a cycle, violations counted
``gdm_wr_path``        write burst register, error injection, write CRC, DBI
                       decode
``gdm_staging``        tags in flip-flops, hit compare, youngest-match select,
                       fold, windows, commit and drop
``gdm_rr_port``        every access to the channel's four resident-row macros
``gdm_rd_path``        merge of staged bytes over the row word, DBI encode, read
                       CRC, output registers
``gdm_crc8``           CRC-8 over one byte lane and one half burst
``gdm_stage_ram``      wrapper of ``fakeregfile_64x64``, both clock pins on one
                       net
=====================  ===========================================================

3.2 Pipeline
------------

A command word is sampled by the edge that ends cycle n, and stage k of the
command is cycle n+k. A register loaded at the end of cycle t is seen during
t+1. A macro samples the inputs driven during cycle t at the edge that ends t,
and its data is captured at the end of t+1. The following table gives the
work of each cycle.

=======  ===========================================  ==========================================
Cycle    Read (RD)                                    Write (WR, WRM)
=======  ===========================================  ==========================================
n+1      decode of both slots                         same, WRM mask bits of slot 1
n+2      bank check, bank state updated               same, WRM mask bits of the next word
n+3      staging compare, match vector registered     compare, entry allocated with its status
n+4      youngest-match select, first level           same
n+5      select, second level, hit and index          same, fold source retired
n+6      staging read slot claimed on a hit,          slot claimed only on a hit (fold source)
         read addresses registered
n+7      macros sample the read addresses             burst on ``phy_wdata`` captured
n+8      staging and row data captured at the         error injection, write CRC, DBI decode
         partition boundary
n+9      merge of staged bytes over the row word      fold merge into the staging write
                                                      registers and the forwarding history
n+10     DBI encode, output registers loaded          staging macros written
n+11     ``phy_rdata`` valid, CRC of the sent burst   write CRC held
n+12     ``phy_edc`` valid                            ``phy_edc`` valid
=======  ===========================================  ==========================================

The read takes ten register stages after the CA register. Eight of them hold
logic of the read (decode, bank check, compare, the two select levels, the
slot claim, the merge and the DBI encode), and two are the macro access and
the capture at the boundary. The eight logic stages and the macro round trip
fill RL = 11 exactly, with no cycle to spare. Write EDC reaches ``phy_edc``
5 cycles after its burst, which is the limit. At most one column command is
executed in a word, so a read and a write never need the EDC register in the
same cycle.

The bank-state update is a loop of one cycle, because commands to different
banks arrive back to back. It is closed in logic. The decode register holds
bank and command class one-hot, so the loop is a per-bank enable and a counter
compare. A WRM's byte mask spans two words. Its high bits arrive in the next
word and are registered with the rest at the end of n+2, so the mask is
complete before the burst arrives.

The four resident-row read buses are captured in clock-gated registers, of
which only the one that was read is enabled. The other wide registers (write
burst, staging write, merge and output) are gated by the valid bit of their
stage.

3.3 Forwarding
--------------

The merged data of a write is registered at the end of n+9 and written into
the staging macro at the end of n+10. The same registered result enters a
history of three entries (entry index, data and mask). A hit or a fold whose
selected index equals an index in the history takes the youngest such copy
instead of the macro data.

Three entries are enough. For a write d cycles older than the command, the
command's staging read samples at the end of its n+7, which is the end of the
older write's n+7+d. The older write reaches the macro at the end of its n+10.
For d = 1 and 2 it is not yet written, and for d = 3 the read and the write
fall on the same edge, on which the macro returns the old word. From d = 4 on
the macro holds the new data.

A WRM whose fold source's commit was issued before n+6 reads neither the
staging macro nor the history. It takes the source's word from that commit,
which has reached the row port by n+8. There ``gdm_rr_port`` looks the
entry index up in the commit queue, in the commit arriving in that cycle
and in the commit sent in n+7, whose word is still in the write-data
register, and registers the word found for the merge in n+9. A commit sent
in n+5 or earlier is written by the end of n+6, ahead of the WRM's own row
read, which the macro samples at the end of n+7, and the read's slot bars a
send to that macro in n+6. When the lookup finds nothing, the merge
therefore lays the new bytes over the row word, which already holds the
source's bytes. Each entry has at most one commit in flight, so at most one
place matches.

3.4 Staging
-----------

Staging holds ``STAGING_DEPTH`` (D) entries, 48 in this design. The entry
index is the word address in the five ``gdm_stage_ram`` macros. The following
table gives their contents.

==============  ===========================================================
Macro           Contents
==============  ===========================================================
``u_stage_d0``  data bytes 0 to 7
``u_stage_d1``  data bytes 8 to 15
``u_stage_d2``  data bytes 16 to 23
``u_stage_d3``  data bytes 24 to 31
``u_stage_m``   32-bit byte mask, bank, column and status
==============  ===========================================================

The tags used by the hit compare are held in flip-flops: valid, bank, column,
poisoned, retired, old-row and allocation time. Entries are allocated, issued
(committed or dropped) and freed in order, at three pointers. Entries between
the free and the issue pointers have commits in flight and stay visible to
hits and folds. Occupancy is the count of allocated entries that are not yet
freed.

The window in use is ``WINDOW`` limited to the range 8 to the largest window
whose commit bound fits the depth (section 3.5), 8 to 32 cycles at D = 48. Only
the entry at the issue pointer is compared with it, so windows close in age
order even when ``WINDOW`` changes in mid-traffic. Entry ages must stay exact while the
oldest entry is held back for a long time, because a short time stamp would
wrap for the younger entries. The staging RTL keeps them exact for a block of
any length and says how in its comments.

A RD claims the staging read port at n+6 when its compare hit, and a WRM
when it folds an entry whose commit is not yet issued, unless that entry is
one of the three youngest writes (section 3.3). Every other slot goes to the
oldest due clean entry. A due entry that is retired or poisoned needs no
slot. The issue pointer passes every such entry up to the oldest due clean
entry in one cycle, so a run of drops never costs a port slot, and an entry
that a fold retires in that cycle counts as retired. A due clean entry,
old-row entries included, takes the next free slot and enters the commit
queue of ``gdm_rr_port``. A committed entry is freed three cycles after its
commit write is driven to the macro (the completion is registered twice, and
the free pointer moves in the third cycle), and a dropped one once every
older entry is free. Two entries are freed a cycle.

The rules that the ports show (fold, poisoning, read results, commit order,
precharge and every case where two requests meet) are given in the Ohio-GDM
Interface Specification, sections 5.1 to 5.7, and are not repeated here. The
staging RTL asserts that no entry is overwritten before it is freed, and that
occupancy never exceeds W+S (section 3.5) while the column commands keep
tCCDL and tWRM at their minimums of 2 and 4 and the claim limit. W is the largest window in
use since occupancy was last within the bound of the window in use, because
after a decrease of ``WINDOW`` under writes in every cycle the entries whose
windows closed early stay due until the traffic leaves free port cycles. A
closer pair of commands or a longer claim run sets the occupancy check aside
until staging is empty again, because such traffic may fill staging.

Depths from 32 to 128 are accepted. Five 64-word macros bound this design at
64, because a larger depth needs ten macros, which the partition's outline
does not hold (section 5.1). A depth of 32 uses the same five macros. The
depth is set to 48, the value whose partition comes nearest the estimate of
26,000 instances. At 48 the partition synthesizes to 26,216 cells, of which
7,240 are registers, with a cell area of 5,188.2 um2. A depth of 64 gave
27,217 cells in a synthesis before the last staging changes. The upper 16
words of each macro are unused.

3.5 Resident-row access and the commit margin
---------------------------------------------

Each channel has four ``fakeram7_256x256`` macros in the top, one for each
bank group, so macro g holds the four 2 KB rows of banks 4g to 4g+3.
``gdm_rr_port`` drives the address, chip enable and write enable of all four
and their shared write-data bus. Each cycle it serves each macro in this
order: a read at its fixed slot (when the bank check passed), then commits in
age order, then a pending load or unload access. The write bus carries at
most one commit write a cycle. The macro has no byte mask, so a WRM to a
ready bank reads its row word at its own read slot, like a RD, and its fold
lays the new bytes over the older staged bytes over that word. Every staged
entry then holds a full word and every commit is a single write. An older
clean entry to the same word is folded into the WRM's entry, from staging or
from its commit on the way to the row (section 3.3), or committed before the
WRM's row read, so no byte is lost. Two commits to one
word can be in flight together, because a younger clean entry to a word
always carries every byte of the older one (the fold rule).

The margin between the largest window and the staging depth takes the
writes that arrive while the entries of closed windows wait for their
commits and frees. The following table gives the use of one macro in any 8
cycles.

==============================  ======  ==========================================
Use of one macro                Slots   Bound
==============================  ======  ==========================================
reads and WRM row reads         4       tCCDL of at least 2 cycles
commits asked for, at most      4       one write a group, at tCCDL of at least 2
load or unload                  rest    engine requests at least 8 cycles apart
==============================  ======  ==========================================

Reads and commits never ask one macro for more cycles than it has, and a
load or unload access takes only the cycles that they leave. A commit
therefore waits only for claiming commands at the staging read port, for a
read of its own macro and for older commits on the shared write bus. Drops
take no port cycle (section 3.4). Reads
of one macro are at least 2 cycles apart, so a commit that is the oldest of
its macro waits at most one cycle for the macro. One column command is
executed a cycle, so at most one macro is read in a cycle, and the write bus
idles while commits wait only when every waiting commit belongs to the macro
being read. Writes to one bank group come due at most one in two cycles, so
such a backlog drains faster than it fills and the lost cycle is made up,
even with WR and WRM in every cycle. A commit takes 8 cycles from its issue
to the free of its entry (staging read, capture, the choice two cycles ahead
of the write, the write, and the free three cycles after it). The pipeline
model, which frees an entry in the cycle after its commit write, measures a
worst delay of 6 cycles from the close of a window to that free, for every
command stream that it generates at tCCDL and tWRM with load and unload
requests at any legal time, and a margin of 5 overflows in it (section 3.6).
The design's free comes two cycles after the model's.

Claiming commands take port cycles that no later cycle gives back, because
the port serves at most one commit a cycle. Take the entry allocated in
cycle a, whose window closes in a+W, and the port cycles from the last one
before the close that found no due clean entry up to the entry's issue. In
them every unclaimed cycle issues a commit, of an entry allocated in a
stretch as long as they are, less W, ending in a. A command of that stretch
that claims the port either allocates nothing (a read hit) or retires an
older entry (a fold), so it removes a commit for the cycle that it takes.
The issue therefore waits only for claims of commands younger than the
entry, which take port cycles from a+4 on, less those that retire an entry
older than it. With the claim limit of 3 in 16 of the Ohio-GDM Interface
Specification, section 5.5, the issue comes at most d cycles after the
close, where d is the most claims that the limit places in the port cycles
a+4 to a+W+d. Runs of three claims at the start of every 16 cycles give 3
for windows of 8 to 15, 6 from 16, 9 from 29 and 12 from 42. A commit takes
8 cycles from its issue to the free of its entry, and one more when it
waits for a read of its macro, so the place is free within 9+d cycles of
the close.

The entries in use in a cycle were allocated since the oldest of them, at
most W+9+d cycles earlier. A read hit among the claims above delays the
oldest entry by a cycle but allocates nothing, and a fold of an older entry
retires it, so neither adds to the count. Only a fold of an entry younger
than the oldest one both delays it and allocates, and the first such WRM
claims the port in a+8, four commands after its source. With x such claims
staging holds at most W+9+x entries. Each of them takes a port cycle and
also moves the free a cycle later, so x rises by 3 for every 13 cycles of
window: x is 3 up to W = 18, and 3+3·⌊(W−18)/13⌋+min(3, (W−18) mod 13)
above. ``scripts/commit_bound.py`` finds the same x by placing the claims in
runs of three at every phase, for every window from 8 to 128, and writes
the table of the Ohio-GDM Interface Specification, section 5.5. The
pipeline model measures 9 cycles to its free at W = 16 and 11 at W = 32
for a burst followed by claims at the limit, and a run of retired entries
among writes in every cycle needs 5 at W = 8. A limit of 8 in 16 would give
about W+8 cycles to the free, which a margin of 16 covers only up to W = 8,
and the pipeline model overflows a depth of 48 with it at W = 32.

A fold does not always retire an entry. A committed entry stays visible
until its place is freed, so a WRM can fold an entry whose commit is already
issued. Such a fold cannot retire its source, and it claims no port cycle
either, because it takes the older bytes from the source's commit (section
3.3). It allocates one entry and takes no port cycle, as a WR to a new word
does, so the count above holds for it, and every claim that the count takes
is a read hit or a fold that retires an entry. The bound on the free, F, is
taken as the larger of 16 and 9+d cycles after the close, and the slack S,
the entries in use beyond the window, as the larger of 16 and 9+x. The
floor of 16 keeps the margin of the window range, which the derivation
alone would lower to 12 at windows of 8 to 15 and 15 at 16 to 28. The
testbench's sweep of claimed folds (fold distances W-2 to W+10 at windows 8
to 32) reads occupancy (``sts_occupancy``) of W+7 at every point. Run
fold_chase aims each WRM at the claim limit at an entry whose commit is
issued and not yet written, with a WR in every other cycle, and reads at
most W+7 at windows of 8 to 32 at the depth of 48 and 45 at a depth of 64,
with no overflow.

The window range of section 3.4 is the largest W with W+S at most D: 32 at
the depth of 48, where S is 16 and the margin has no entry to spare, and 45
at a depth of 64, where S is 19.

A load or unload access of macro g waits while every cycle carries a read or
a commit of g. Take a stretch of L such cycles under traffic within the
commit bound. Every column command to the group in the stretch gives at
most one of its busy cycles (its read, or the commit of its write), and a
WRM two. Commands to the group are at least
tCCDL = 2 apart and WRMs tWRM = 4 apart, which gives at most L/2+1 and
L/4+1 of them. The other busy cycles are commits of entries already staged
when the stretch starts, which were allocated within the last W+F cycles
and number at most (W+F)/2+1. Then L is at most (W+F)/2 + L/2 + L/4 + 3,
so L is at most 2(W+F)+12, which is 112 cycles at the largest window of 32.
With the 3 cycles of the request and grant registers, the grant comes at
most 2(W+F)+15 cycles after the request. The pipeline model measures a
worst wait of 8 cycles at its window of 8, so the bound is far from tight. Over a long stretch reads and
commits take at most three cycles in four of a macro, beyond the commits
staged at its start, because a group has a column command at most every
other cycle and at most every other one is a WRM. The engine's spacing of
8 cycles hides a wait of up to 5 cycles, so a row swap is slowed only by
stretches like the one above, and each of them needs a burst of writes to the
group before it. Phased traffic can repeat such a burst for the whole swap,
so the worst swap time under legal traffic is taken from the bound on every
one of its 128 accesses. The Ohio-GDM Interface Specification, section 6.3,
states it and the tRCD coverage that follows.

The bound leaves out a stream in which most column commands claim the staging
read port (read hits and WRM folds), which holds commits back while it lasts.
Read hits allocate nothing, but a WRM that folds an entry four or more
commands older allocates one, and over four bank groups at tWRM = 4 such WRMs
can claim every cycle while the oldest clean entry waits for the port. The
Ohio-GDM Interface Specification, section 5.5, therefore limits claiming
commands to 3 in any 16 consecutive cycles, the value that the derivation
above fits into the margin at the largest window.

3.6 Protocol models
-------------------

The ordering and replay rules of staging and of the row transfers are checked
in Murphi before the staging RTL is final. ``model/messages.m`` covers the
messages: controller reads and writes, error injection, commit and drop,
activate and precharge, load, unload, the link credits and the resets of
``ck_core`` and ``ck_host``. ``model/pipeline.m`` covers the staging and
macro-port pipeline cycle by cycle, with its tables and only the stalls and
forwarding that this section states. ``make model`` runs both outside CI.

Each model runs at the smallest size at which requests collide. The message
model has two banks in one bank group, two rows, two columns, two byte lanes,
three staging entries and a receive FIFO of two places. It checks that a read
returns the youngest clean write, that no write is lost or duplicated, that a
clean row equals the image, that no row is used while partly loaded, and that
no state deadlocks once the controller stops. It leaves out the cycle timing,
DBI and EDC, and more than one bank group, which the pipeline model and the
testbench cover.

The message model settles three rules of the link, which the design must
follow. The device gives no credit for beats that it discards while it waits
for RESTART_ACK. A core reset keeps the count of data beats left in a message
that the emulator had started, so that those beats are discarded as data and
never read as a header. Every reset sends its own RESTART with the next
sequence number, and the device takes only the RESTART_ACK that returns its
latest number.

Both models run, and every configuration ends with its expected outcome.
Each counterexample of a rule that a model settled is a testbench case.
The pipeline model finds no overflow for any command stream that it generates
at tCCDL and tWRM, sustained WR and WRM during a swap included, and it
bounds the wait of a load or unload access. The configurations, results and
rules are given in the Ohio-GDM Protocol Models, sections 4 and 5.

4. Top level
============

4.1 Resident-row array
----------------------

The resident-row array is sixteen ``fakeram7_256x256`` macros behind the
wrapper ``gdm_rr_ram``, named ``u_rr_c<c>_g<g>`` for channel c and bank
group g. Each holds 8 KB, four rows of 2 KB, and the array holds one row for
each of the 64 banks.

Each macro is clocked through its own clock gate (section 6.4), enabled by
its chip enable, so it sees a clock edge only in a cycle with an access.

Each channel has a register block in the top beside its macros. It holds the
channel's load word and unload word, and load data reaches a macro through a
256-bit multiplexer beside the macro. The partition sends ``rr_ld_sel`` one
cycle ahead of the macro write, and the block registers it beside the macro
in four copies, one for each 64-bit quarter of the multiplexer, so the long
path into the macro's write data starts in the macro band. Words cross between
this block and the engine in the south strip over 64-bit buses, as four beats
in consecutive ``ck_core`` cycles, lowest beat first. Every bus runs from a
register at one end to a register at the other. The following table gives
the buses.

=================  =====  ================  ===================================
Bus                Width  Direction         Use
=================  =====  ================  ===================================
load beat          64     engine to blocks  shared by the four channels
load valid         4      engine to blocks  one bit a channel, set with a beat
unload beat        4x64   blocks to engine  one bus a channel, zero at rest
=================  =====  ================  ===================================

The load bus is shared, because the engine sends one word at a time to one
channel. A shared bus needs a quarter of the wires and launch registers of
four. Each load beat shifts into the block's word. The engine raises
``ld_req`` at the third beat at the earliest, so the word is complete at
least one cycle before the macro write at the grant. An unload read is
captured beside its macro pair (bank groups 0 and 1, bank groups 2 and 3) in
the cycle after the grant. The unload word takes it one cycle later and sends
it in the next four cycles, so its first beat reaches the engine two cycles
after the engine sees the grant. In release 1.0 the word was taken straight
from the macro's read bus, one cycle earlier, and that path crossed the die
after the macro access. Unloads have no fixed latency, so the added cycle
moves only the start of each word's two pushes into the transmit FIFO. The
engine takes the OR of the four unload buses.

A reset of ``ck_core`` or ``ck_host`` clears the beat registers and their
control at both ends, and the block's copy of the link reset follows the
engine's by one cycle. The load word in the block takes no reset, because
four new beats always rewrite it before its request.

4.2 Row table
-------------

The row table keeps the resident row and its state (empty, loading, ready,
dirty or unloading) for each of the 64 banks and drives ``row_ready`` to each
partition. It starts a swap for a bank whose open row is not resident once the
bank's old-row entries are freed. The order of a swap, the unload
acknowledgement and the handling of an abort are given in the Ohio-GDM
Interface Specification, sections 2.2 and 6.3.

4.3 Load and unload engine
--------------------------

The engine moves one 2 KB row at a time over the host link, serving the 64
banks in round-robin order. The link carries a 128-bit beat in each
``ck_host`` cycle, which is 40 Gb/s in each direction, so a 2 KB row
(128 beats) takes 409.6 ns, or 461 ``ck_core`` cycles. The macro side is
slower. The engine asks for one 256-bit word access every 8 cycles at most,
so a row takes 64 times 8, or 512 cycles, and the engine sets the pace of
both directions. The following table gives the parts of a swap of a dirty
row.

===================================================  ==========
Part of a swap                                       Cycles
===================================================  ==========
unload, 64 word reads at 8 cycles and the header     about 520
UNLOAD_ACK and LOAD_REQ, header beats and crossings  about 40
emulator's answer to both, 10 ``ck_host`` cycles     about 36
load, the header and 64 word writes at 8 cycles      about 520
total                                                about 1,100
===================================================  ==========

A word takes four cycles on its 64-bit bus, which the 8-cycle spacing hides.
An unload word enters the transmit FIFO as two 128-bit halves, 4 and 6 cycles
after the engine sees the grant (3 and 5 in release 1.0, before the unload
capture of section 4.1), and cannot wait for space. The engine
therefore asks for an unload word only if the FIFO held at most three of its
eight entries in the cycle before. This leaves room for the two halves of
the word and the two of the word before it. A load word leaves the receive
FIFO as four beats after the grant of the word before it.

Each further ``ck_host`` cycle of emulator latency adds 3.6 cycles to a swap.
In the 20 Gb/s grade a ``ck_host`` cycle is exactly four ``ck_core``
cycles, so a row takes 512 cycles on the link, as many as the engine takes
for it, and the link and the engine set the pace together. The emulator's
answer then takes about 40 cycles, each further ``ck_host`` cycle adds 4.0,
and a swap of a dirty row takes about 1,125 cycles (900 ns, against 978 ns
in the 18 Gb/s grade). The transmit FIFO's rule of at most three held
entries still leaves room for both halves of two words, because it does
not rest on the link being faster than the engine.
A row that is not dirty is loaded without the unload and takes about half as
long. The receive and transmit FIFOs between ``ck_host`` and ``ck_core`` are
asynchronous FIFOs with Gray-coded pointers. A reset of either domain clears
both sides of both FIFOs, and the ``ck_core`` side leaves reset only after it
has seen the ``ck_host`` side in reset and out of it again.

4.4 APB registers
-----------------

The APB4 slave runs in ``ck_apb`` and answers the ID register itself. Every
other register lives in ``ck_core`` and is reached through a request and
acknowledge handshake, with a two-stage synchronizer each way and the request
data held still until the acknowledgement. A core-register access therefore
takes a few ``ck_apb`` wait states (about four), and the testbench must not
depend on their number. The channel mask of ``INJECT`` is applied in the top,
so each partition sees only its own enable. The ``cfg_`` and ``sts_`` ports of
the partition are ordinary ``ck_core`` paths. The register map is given in the
Ohio-GDM Interface Specification, section 8.

5. Floorplan
============

5.1 Partition
-------------

The partition's size follows from its cell area and its five staging macros.
Cell area is taken at 0.16 um2 an instance, with 15% added for scan, the
clock tree and repair. The following table derives the outline.

==============================  ==============  ===================================
Figure                          Value           Derivation
==============================  ==============  ===================================
cells                           4,784 um2       26,000 x 0.16 um2 x 1.15
staging macros                  1,170 um2       5 x 8.36 x 28 um
cells and macros                5,954 um2
area at 54%                     11,026 um2      5,954 / 0.54
width                           156 um          set by the macro band (section 5.2)
height                          72 um           11,026 / 156 = 70.7 um, rounded up
outline                         11,232 um2      156 x 72 um
core                            10,745 um2      153.85 x 69.84 um, four rows
                                                (1.08 um) in from each edge
==============================  ==============  ===================================

Utilization is counted as the router reports it, cells and macros over the
core area. The estimate reaches about 50% at global placement, before the
tree and repair, and about 55% once they are in. The floorplan check requires
at most 54% on the floorplan, with the scan flip-flops in and before any
placement buffer, and at most 65% at every later stage. Both targets hold to
a whole percent, because the estimate behind them is no finer, so the check
rounds the measured figure to a whole percent before it compares.
Release 2.1's partition, with the lookup of chased commits (section 3.3),
starts at 56.6% and misses the first target, which CI lists as a miss.

The five staging macros are placed in one row, not rotated, 8.1 um (30 rows)
above the core's south edge, so the band below them holds the registers at
the resident-row ports. The four data macros form two mirrored pairs whose
pin columns face an 8 um channel, and the mask macro stands in the middle with
its pins to the west. The row is 28 um high and about 96 um long, which leaves
the northern half of the core for the PHY registers, decode, bank state and
tags.

The pins lie on the north and south edges only. The following table gives
their count and track use. The M5 straps of the partition's grid, at a
pitch of 2.16 um, leave about 86% of the M5 tracks free.

=======  =====================================  ======  ==========  ====================
Edge     Ports                                  Pins    Layers      Track use
=======  =====================================  ======  ==========  ====================
north    ``phy_``                               648     M5          23% of free M5
south    ``rr_``, ``ld_``, ``row_``, ``cfg_``,  1,722   M3 and M5   31% of free M5,
         ``sts_``, ``scan_``, ``ck_core``,              in turn     20% of M3
         ``rst_core_n``
east     none                                   0
west     none                                   0
=======  =====================================  ======  ==========  ====================

Pins of each edge are spread evenly from 1.2 um inside one corner to
1.2 um inside the other, each on a track of its layer. The north pins run in
byte columns (write byte, its DBI bit, read byte, its DBI bit), with the
command word after byte 15, in the middle, and each EDC half after byte 7 or
byte 23, in the middle of the half burst that its CRC covers. The south pins
run from west to east in the groups of the following table.

==================  ===============================================  ======
Group               Ports                                            Pins
==================  ===============================================  ======
west end            ``row_open``, ``row_open_row[95:0]``             112
bank groups 0, 1    one block each, see below                        662
middle              ``row_open_row[191:96]``, ``row_wr``,            158
                    ``row_wr_bank``, ``row_old_busy``,
                    ``row_ready``, ``ld_``, ``scan_``, with
                    ``ck_core`` and ``rst_core_n`` at its centre
bank groups 2, 3    one block each, see below                        662
east end            ``cfg_`` and ``sts_``, in name order             128
==================  ===============================================  ======

The block of bank group g holds ``rr_rdata`` of its macro and the quarter
``rr_wdata[64g+63:64g]`` of the shared write bus, four read bits then one
write bit, with ``rr_addr``, ``rr_ce``, ``rr_we`` and ``rr_ld_sel`` of the
macro at the end nearer the pin channel of its macro pair in the top. The
blocks of groups 0 and 1 meet 38 um west of the partition's middle, 3.5 um
short of the pin channel of their macro pair in the top, and those of groups
2 and 3 meet 38 um east of it. ``ck_core`` and ``rst_core_n`` sit at the middle of the edge.

5.2 Top
-------

The die is set by the partitions in a row along the north edge and the macro
band below them. The following table derives its size.

==============================  ==============  =====================================
Figure                          Value           Derivation
==============================  ==============  =====================================
macros under a partition        163.5 um        4 x 33.25 um and two 14 um pin
                                                channels, within the 166 um
                                                partition pitch
die width                       664 um          4 x 156 + 3 x 10 + 2 x 5 um
channels between partitions     10 um           within the limit of 12 um
south strip                     46 um           40 um keep-out and 6 um above it
die height                      217.35 um       46 + 2 + 84 + 10 + 72 + 3.35 um
==============================  ==============  =====================================

The regions are placed as in the following table. Coordinates are in um from
the south-west corner.

==========================  ==================  ===============  ===========================
Region                      x                   y                Contents
==========================  ==================  ===============  ===========================
partitions                  5 + 166c to         142 to 214       ``u_ch<c>``, channel 0 west
                            161 + 166c
channels between them       10 um wide          142 to 214       top routing and clock only
north margin                0 to 664            214 to 217.35    PHY port buffers
upper halo                  0 to 664            132 to 142       repeaters, hold buffers,
                                                                 channel register boxes
macro band                  0 to 664            48 to 132        sixteen resident-row macros
lower halo                  0 to 664            46 to 48         repeaters, clock branches
south strip                 0 to 664            0 to 46          host link, APB, row table,
                                                                 engine, reset synchronizers
PLL keep-out                624 to 664          0 to 40          no cells, no signal wires
==========================  ==================  ===============  ===========================

Under each partition the four macros stand in two facing pairs. The pin
channel of each pair is 14 um wide and centred 41.5 um either side of the
partition's middle, because each channel carries about 1,060 macro pins up
to the partition and 8 um left too few vertical tracks (top routing pass 1).
The west macro of a pair is turned (R180) and the east one mirrored (MX), so
both M4 pin columns face the channel and the read pins come to the north end,
next to the partition. The pairs stand 2.5 um apart, reach 3.75 um past
each end of the partition's width, and leave 2.5 um to the macros of the
neighbouring channel. The buses climb over the macros on M5 to M7 into the
partition's south pins. The load multiplexers and the unload captures sit in
the pin channels.

Between the two pin channels of a partition run the shared write bus, the load
word and the unload word, each 256 bits wide, and next to each pin channel the
read data of the inner macro fans out to its pin block. In the top's
congestion pass about 1,200 nets crossed an inner macro's pin edge, against
roughly 1,400 tracks of horizontal capacity there at global routing, most of
it on M6, the only horizontal layer over the macros. The band therefore stands
10 um under the partitions and 2 um over the strip, so that the fan-out to the
partition's pins has M2, M4 and M6 in 29 rows of upper halo, and the lower
halo joins the top rows of the strip. The channels between partitions carry a
placement blockage. The flip-flops of the shared logic, the gates that feed
only them and the buffers that placement puts between them are held in the
middle 460 um of the strip, while the words, captures and select registers of
each channel settle by its macros. The buffers of the clock trees that reach
only flip-flops and clock gates of one region join that region at the mean
of their sinks once the tree is built, since the legalizer would otherwise
push them out over its edge (section 6.1).

Every port of the top meets a buffer of its own at the port, because the
sign-off command asks for one at each port that switches. The PHY ports,
straight above their partition's pins, get theirs in the four rows of the
3.35 um north margin, and the few microns of wire from there to the
partition take no repair at this level, since the partition meets their hold
on its own side, with input data up to 50 ps early and outputs held 40 ps
past the mean clock edge.

The top's own cells take about 2,944 um2 (16,000 x 0.16 um2 x 1.15). With the
macros (44,688 um2) they fill 49% of the area that the partitions and the
keep-out leave to the top.

The PLL keep-out holds the bridge PLL, which the integrator places. It has no
cells of the top and no signal wires on M1 to M7, and the rows are cut back to
its west edge. The top's pins are given in the following table. A pin
row is spread evenly over its range, each pin on an M5 track.

=======  =================================================  ======  ======
Edge     Ports                                              Pins    Layer
=======  =================================================  ======  ======
north    ``phy0_`` to ``phy3_``, each at the x and on the   2,592   M5
         layer of the partition pin that it feeds
south    ``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]``     4 x 8   M5
         under partition c (x 65 + 166c to 77 + 166c um)
south    ``scan_en``, ``scan_mode``, ``scan_in[19:16]``     10      M5
         and ``scan_out[19:16]`` (x 202 to 220 um)
south    host link with ``ck_host`` and ``rst_host_n``      262     M5
         (x 252 to 390 um)
south    APB with ``ck_apb``, ``rst_apb_n`` and             91      M5
         ``rst_core_n`` (x 420 to 500 um)
south    ``ck_core``, just west of the keep-out             1       M5
         (x 618 to 622 um)
east     none                                               0
west     none                                               0
=======  =================================================  ======  ======

The host link and APB face the shared logic in the middle of the south
strip. The four chains of each channel leave the die under its partition.
The south edge uses about 3% of its M5 tracks.

5.3 Routing layers
------------------

The layers of each level are given in the following table.

===============  ===============  ============================================
Level            Signals          Power
===============  ===============  ============================================
``gdm_channel``  M1 to M6         rails on M1 and M2, straps on M5 and M6,
                                  supply pins on M6
``gdm_top``      M1 to M7         rails on M1 and M2, straps on M5 to M7,
                                  mesh on M8 and M9 with the bumps on M9
===============  ===============  ============================================

Over a partition the top routes on M7 only. M8 and M9 carry no signal.

6. Clocking
===========

6.1 Core clock tree
-------------------

``ck_core`` comes from the bridge PLL, leaves the west side of its keep-out
and enters the top at the south edge just west of it. Insertion delay is
counted from that port to every clock pin of both levels and is at most
600 ps. Each partition builds its own tree, and the top's tree is built by
the tree builder from the port, balanced against the clock latency of the
partition's timing views, 500 ps nominal. The following table gives the
budget.

====================================  ============  ==========
Part                                  Wire          Budget
====================================  ============  ==========
port to a partition's clock pin                     270 ps
inside a partition                    up to 150 um  230 ps
spread, scheduled sinks less offset                 100 ps
insertion delay                                     600 ps
====================================  ============  ==========

The 270 ps allow 0.41 ps a micron of top clock wire, buffers included. That
rests on the low resistance of M6 and M7 and is an estimate until the first
tree is built. Only a later group of the skew schedule (section 6.2) is clocked
later than that, so for every other sink the spread of 100 ps is the only
margin on the limit.

Both trees use SLVT clock buffers. In release 1.1 the partition's routed
tree has an insertion delay of 204.9 ps at SS and a spread of 30.8 ps
(release 1.0: 200.3 ps and 23.7 ps). With LVT buffers the top's insertion
came to 607.8 ps at SS on the final grid of release 1.0 (run record
"Closure on the commit-first staging", section 2). The routed figures of
the top of release 1.1 are given in the following table, measured flat at
nominal delay on the final layouts of commit f595fd0 (``make clock-tree``,
with the parasitics extracted as sign-off extracts them). A partition's
arrival is read at its clock pin, the input of its first clock buffer.

=====================================  ==========  ==========  ==============
Figure                                 SS          FF          Release 1.0 SS
=====================================  ==========  ==========  ==============
insertion delay                        563.0 ps    364.9 ps    527.9 ps
spread, scheduled sinks less offset    84.1 ps     65.3 ps     78.1 ps
arrival at ``u_ch0``                   350.2 ps    240.5 ps    309.1 ps
arrival at ``u_ch1``                   338.5 ps    230.0 ps    283.7 ps
arrival at ``u_ch2``                   335.1 ps    226.4 ps    288.2 ps
arrival at ``u_ch3``                   344.8 ps    234.3 ps    317.7 ps
=====================================  ==========  ==========  ==============

The arrivals at the partitions exceed the 270 ps of the budget by up to
80 ps. The tree builder balances the partitions against the latency of
their timing views, which read the routed partition early, so the step
after routing puts buffers in front of each partition's clock pin, one at a
time, while its earliest register comes before the top's earliest (six in
all on the final layout, one or two a partition; run
record "Release 1.1", section 3). The latest sink is a top register, the
row table's, at 563.0 ps, so the insertion limit of 600 ps is met with
37 ps to spare at SS.

The top's flip-flops stand in placement regions (section 5), and the tree
builder's buffers join none, so the legalizer pushed each buffer that the
builder had placed among a region's flip-flops out over the region's edge,
tens of microns from its sinks. On the first layout of release 2.0 that gave a
clock slew of 69.7 ps at TT at the receive FIFO's gated leaves and a spread
of 113.7 ps at SS. Since then a tree buffer whose sinks all lie in one
region joins that region at the mean of its sinks, from the leaves up.

The placer puts a register clock gate beside the logic of its enable, up to
185 um from its gated tree, so the tree step moves each register gate to
the first buffer of its gated tree. The gate balance then feeds a gate that
comes late from higher up the tree, through a feeder beside the buffer that
it taps, and a feed wire longer than 100 um gets repeaters at even steps.
Feeders, repeaters and trims are padded so that they do not crowd one
stretch of rail. On the first extraction of the routes, after the partition
balance, a gate whose registers start more than 88 ps before the top's
latest register takes a small buffer in front of it, since the tree step's
estimates read the tree's long upper wires short and the row table's gated
groups came out up to 33 ps early. On the routed 18 Gb/s top of release
2.0 the insertion delay is 546.5 ps at SS and 371.3 ps at FF, and the
spread 86.2 ps and 72.0 ps (run record "Release 2.0", section 8).

The floorplan was drawn for a trunk along the south strip to a central tap,
with branches of equal wire length to the four partitions, so that wire
rather than padding cells would keep the partitions together at FF. That
trunk is not built, because its routed tree missed the spread limit. It was
built on the grid before the final one, with SLVT trunk buffers and the
clock gates balanced after the tree, and timed on the layout tool's
extraction (run record "ck_core: skew schedule and the top's tree",
section 4). It reached the partitions within 9.6 ps of each other at SS,
against 23.2 ps for the stock tree, but the tap's tree for the top's own
sinks gave 612.3 ps of insertion and 121.6 ps of spread at SS, against
590.1 ps and 92.4 ps for the stock tree of that build. Balanced once more on
the global routes, it gave 592.0 ps and 102.3 ps, with the resident-row
macros 29.6 ps late against the 25 ps that their row allows. The trunk was
not built again after the tree took SLVT buffers (run record "Closure on the
commit-first staging", section 5).

6.2 Skew schedule
-----------------

A few groups of sinks are clocked earlier or later on purpose, to move time
to the paths that need it. Every such offset is a row of
``constraints/skew_schedule_18g.tsv`` or ``constraints/skew_schedule_20g.tsv``
with its group, its clock pins found by query, the offset, the offset
measured at FF, the paths that it serves and the reason. The offset is
the group's mean clock arrival less the mean arrival of the level's sinks
outside the schedule. The following rules apply.

- An offset lies between -150 ps and +150 ps.
- A later offset is allowed only while the insertion delay, with the group's
  sinks counted at their real arrival, stays within the level's limit
  (section 6.1).
- The spread is at most 100 ps over every sink of the level, each scheduled
  sink counted at its arrival less its row's offset.
- The read and write clocks of a staging macro share one net and one offset.
  A read and a write of one word on the same edge then return the old word,
  which the forwarding history covers (section 3.3).
- An offset that moves a wide bus toward hold at FF is kept only if the
  hold-buffer area stays within its limit.

The schedule has the groups in the following table. A negative offset clocks
a group earlier and a positive one later. Every group is at 0 ps in both
grades, for the reason that the routed slack below shows.

=======  =================================  =================================  ==============================
Group    Sinks                              Paths served                       Cost
=======  =================================  =================================  ==============================
RR       resident-row macros, against the   macro reads and masked-commit      setup of the address and
         partition's boundary registers     reads into the partition, hold at  write-data paths into the
                                            the macro inputs                   macros
STG      tag flip-flops and compare         staging compare and select into    setup of tag allocation
         operands, against the staging      the staging read address
         macros
BANK     decode registers, against the      decode into the bank-state update  setup of the CA-to-decode
         bank-state registers                                                  path, hold into bank state
=======  =================================  =================================  ==============================

The routed levels of release 1.1 give the slack of each group's paths in the
following table, setup at SS and hold at FF, measured flat at nominal delay on
the final layouts of commit f595fd0 (``make skew-slack``). Paths out are
launched from the group's clock pins and paths in are captured at them. An
earlier clock adds its offset to the setup slack out and the hold slack in,
and takes it from the other two. A later clock does the reverse.

=======  ==========  ==========  ==========  ==========  ====================
Group    Setup out   Setup in    Hold out    Hold in     Worst setup of level
=======  ==========  ==========  ==========  ==========  ====================
RR       +200.2 ps   +38.2 ps    +163.0 ps   +15.5 ps    +19.2 ps (top)
STG      +68.8 ps    +81.7 ps    +12.0 ps    +9.1 ps     +16.1 ps (partition)
BANK     +110.8 ps   +171.6 ps   +16.7 ps    +23.7 ps    +16.1 ps (partition)
=======  ==========  ==========  ==========  ==========  ====================

The routed levels of the 20 Gb/s grade give the slack in the following
table, measured in the same way on the final layouts of that grade
(``make GRADE=20g skew-slack``, run record "The 20 Gb/s grade", section
2.3).

=======  ==========  ==========  ==========  ==========  ====================
Group    Setup out   Setup in    Hold out    Hold in     Worst setup of level
=======  ==========  ==========  ==========  ==========  ====================
RR       +159.0 ps   +52.0 ps    +161.8 ps   +18.8 ps    +22.9 ps (top)
STG      +49.6 ps    +103.4 ps   +11.7 ps    +9.0 ps     +22.9 ps (partition)
BANK     +101.6 ps   +165.6 ps   +12.4 ps    +14.2 ps    +22.9 ps (partition)
=======  ==========  ==========  ==========  ==========  ====================

In either grade no offset in either direction raises the worst setup slack
of its level, so every group stays at 0 ps. Each level's worst paths end at the partition's
read CRC registers (+19.2 ps at the top and +16.1 ps in the partition,
flat, in the 18 Gb/s grade, and +22.9 ps in the 20 Gb/s grade), which no
group launches or captures. The resident-row figures rest on the macros'
typical-only view and are estimates. In release 1.1 the top's load select is registered beside the
macros and the read data is captured beside them, so both sides of the RR
group have setup to spare, and a later RR clock would take from the hold of
the registered load select into the write data (+15.5 ps at FF). In release 1.0 the top's worst
path ran from the partition's load select into the macros' write data
(+8.2 ps), and a trial partition with STG 40 ps and BANK 30 ps earlier lost
2.5 ps of worst setup slack and needed hold buffers of 8.63% of its
standard-cell area, over the limit of 8%.

An offset is applied by the clock tree step, after the tree is built and
before timing repair, until the mean offset over SS and FF is within 4 ps of
the row. The group's drivers are the leaf buffers of its sinks. A clock gate
(``ICG`` cell) that feeds only the group's sinks is the driver in place of
the buffers below it. A leaf buffer that also drives other sinks gets a copy
for the group's sinks. A clock gate is never copied or removed, so a group
sink driven straight from a gate that also feeds other sinks stops the step.

- Earlier: the drivers climb the tree one buffer level at a time, never past
  a clock gate. Climbing loads the upper nets of the tree, so the other sinks
  get later too, and an earlier offset can also cost insertion delay.
- Later: a stage of delay buffers is put in front of the drivers, one beside
  each, in the ``BUFx2`` of whichever threshold voltage the level allows that
  lands nearest the row. Stages are added one at a time. A stage that would take the latest sink at
  SS past the level's insertion limit is taken out, and the group is left
  short of its row with a warning.

In the 18 Gb/s grade the clock tree check measures each group against its
row at SS and at FF, within 25 ps. In the 20 Gb/s grade a row is the SS
value, the check holds each group within 5 ps of it at SS, and the FF offset
is recorded beside the row (section 10.1). The clock tree step aims at the
mean of SS and FF in both grades. Every row is 0 ps, where the two aims
agree. A non-zero 20 Gb/s row needs the step to aim at its SS value, which
it does not do yet. Its insertion counts every sink at its real arrival, and its
spread every sink at its arrival less its row's offset, so a group's own
spread is bounded too.

An offset trades setup on one side of a register for hold on the other. The
schedule follows the treatment of constructive skew in EE382 Processor Design,
Chapter 2 Lectures: Clocking and Pipelining, slides 31 and 32, and the
minimum-delay condition with skew in Multi-GHz Systems Clocking, sections 1.1
and 2.2. The one-sided hold constraint that an intentional clock delay
creates, and the cases of data sent with and against the clock, are treated in
Timing Constraints for High Speed Counterflow-Clocked Pipelining, sections
II.B, III.A and III.B. None of their circuits enters the design, which uses
edge-triggered flip-flops on a conventional tree.

6.3 Other clocks
----------------

``ck_host`` and ``ck_apb`` have small trees in the south strip, whose
buffers join the strip as section 5 gives. The port
budgets of every clock count from the mean clock arrival of its domain and
are given in the Ohio-GDM Integration Notes, section 2. In ``shift`` every
clock runs at 10 ns from its own port, and ``scan_en`` has a buffer tree of
its own.

6.4 Macro clock gates
---------------------

A macro's clock pin draws power on every edge, accessed or not (section 7.1),
so every macro is clocked through a clock gate of its own behind the wrapper
``gdm_clock_gate``. The gate is enabled by the registered enables that drive
the macro's own enables in the same cycle, so it passes exactly the edges at
which the macro captures an access, and ``scan_en`` is its test enable. The
following table gives the gates.

=====================  =======  =========================  =====================================
Macro                  Gates    Enable                     Clock pins driven
=====================  =======  =========================  =====================================
staging, a partition   5        ``wen`` or ``ren``         ``wclk`` and ``rclk`` on one net
resident-row, the top  16       ``ce``                     ``clk``
=====================  =======  =========================  =====================================

Each gate is an ``ICGx8DC_ASAP7_75t_SL`` placed at its macro's clock pins,
and the flow holds it and its output net from repair. The wrapper's default
``ICGx1_ASAP7_75t_R`` took 171 ps at SS into the pin in a trial, which would
have clocked the macros about 150 ps late. The tree builder does not see the
gates. Each is fed after the tree is built from the input of the leaf buffer
nearest to it, in place of that buffer, so that its macro is clocked about
with the flip-flops of that leaf. The RR group of the skew schedule is the
resident-row gates' output, and the clock tree step moves the gate's feed to
meet the row (section 6.2).

One gate drives both clock pins of a staging macro, so ``rclk`` and ``wclk``
stay on one net. A read and a write of one word on the same edge therefore
still return the old word (section 3.3).

The test enables of each group of gates (the five of a partition, the four
of a channel at the top) hang on a branch of their own from the ``scan_en``
port, of buffers at most 60 um apart that repair does not touch. On the shared
enable tree a hold buffer once served two gates and other loads, and its
slew failed at both. In both modes the constraints hold ``scan_en``
constant, so no path through these branches is timed.

7. Power
========

7.1 Measured power
------------------

The power of release 1.0, with every macro on the free-running clock, is
given in the following table, as the sign-off command measured it at the
typical corner (0.7 V) on the final layouts in the workload run
(``runs/signoff/gdm_top.txt`` of that release). The macros' figures
rest on their typical-only views and are estimates. A macro's figure is the power of its Liberty view plus
the specification's allowance for its array, 6 mW for a resident-row macro
and 2 mW for a staging macro.

=========================================  =======  =========  =========
Item                                       Count    Each       Total
=========================================  =======  =========  =========
``fakeram7_256x256``                       16       9.20 mW    147.2 mW
``fakeregfile_64x64``                      20       8.20 mW    164.0 mW
partition logic and clock                  4        11.56 mW   46.2 mW
top logic and clock                        1        16.5 mW    16.5 mW
total                                                          373.9 mW
=========================================  =======  =========  =========

In release 1.1 each macro is clocked through its own gate (section 6.4),
with targets of at most 33 mW a partition and 260 mW for the top on the
workload in the 18 Gb/s grade. The 20 Gb/s grade is held within 5% of
release 1.1 scaled to its clock, at most 36.5 mW a partition and 287 mW for
the top (section 10.3). The top draws 246.2 mW on its final layout, against 373.9 mW in
release 1.0 (sign-off run of the clean-checkout build, run record "Release
1.1", section 6): 104.3 mW in the sixteen resident-row macros (6.52 mW
each), 125.2 mW in the four partitions and 16.7 mW in the top's own logic
and clock. A partition draws 31.29 mW on the final layout, against 52.56 mW
in release 1.0, divided as in the following table (whole sign-off run of
the release 1.1 partition, run record "Release 1.1", section 1). Leakage
(0.68 mW) is counted in each group.

=========================================  ===========  ===========
Group                                      Release 1.0  Release 1.1
=========================================  ===========  ===========
clock tree                                 2.65 mW      2.33 mW
flip-flops                                 6.23 mW      6.20 mW
combinational logic                        2.68 mW      2.71 mW
staging macros                             41.00 mW     20.05 mW
total                                      52.56 mW     31.29 mW
=========================================  ===========  ===========

The earlier estimate of 30 mW a partition counted 2 mW for each staging
macro and 20 mW of logic. The logic draws less than half of that, but the
staging macro's Liberty view charges 1.345 pJ on each edge of each clock pin
(6.06 mW at 1.125 GHz) whether or not the macro is read or written. Its read
and write enables are high in 11% of the workload's cycles. The
resident-row macro's single clock pin draws 3.03 mW in the same way, with
its chip enable high in 6% of the cycles. The gates pass only the edges of
those cycles. A staging macro's remaining 4.0 mW is the specification's
allowance of 2 mW for its array and the charge of its accessed edges.

7.2 IR drop
-----------

The static drop limit of 3% on each rail is shared between the levels,
because their drops add. The following table gives the shares.

===============  =======  =========
Level            Share    At 0.7 V
===============  =======  =========
``gdm_channel``  1.0%     7 mV
``gdm_top``      2.0%     14 mV
===============  =======  =========

The partition grid has rails on M1 and M2 at every row, straps on M5 at a
pitch of 2.16 um and on M6 at 4.32 um, with the M6 straps as the partition's
supply pins. The partition's logic draws 1.1 uA an um2 over the outline, so
a rail carries about 0.6 uA an um and drops well under 0.1 mV between
straps. The drop of the cells is therefore mostly in the vias from M2 to M5.
A staging macro takes its 8.2 mW through its own M4 rails, and with M5
straps at 4.32 um the partition's drop reached 1.06%. The M5 straps are
therefore at 2.16 um, and the partition's drop check passes at 0.61%.

The top is fed from a flip-chip bump array on M9, and its grid is derived
from the current density of each region at the measured power. The
following table gives the loads of one rail.

==========================  =========  ==========  ===============  ===================
Region                      Power      Current     Area             Density
==========================  =========  ==========  ===============  ===================
partition                   49.9 mW    71.3 mA     156 x 72 um      6.3 uA/um2
resident-row macro          9.18 mW    13.1 mA     33.25 x 84 um    4.7 uA/um2
macro band, average         146.9 mW   210 mA      664 x 84 um      3.8 uA/um2
top's cells                 10.9 mW    15.6 mA     about 55,000     0.3 uA/um2
                                                   um2
==========================  =========  ==========  ===============  ===================

The grid is given in the following table. Coverage counts both rails.

=======  ========================  ========  ==========  ==========
Layer    Where                     Width     Pitch       Coverage
=======  ========================  ========  ==========  ==========
M1, M2   every row                 0.018 um  0.54 um     rails
M5       cells                     0.12 um   5.4 um      4.4%
M5       resident-row macros       0.12 um   4.32 um     5.6%
M6       cells                     0.288 um  10.8 um     5.3%
M6       resident-row macros       0.288 um  8.64 um     6.7%
M7       cells and macros          0.544 um  10.8 um     10.1%
M7       partitions                0.544 um  4.32 um     25.2%
M8, M9   whole die                 2.0 um    6.0 um      66.7%
=======  ========================  ========  ==========  ==========

Each step below was judged by running the drop analysis of the sign-off
command on the routed top with the candidate grid, before the top was built
again. The figures are the worst drop on VDD.

Bumps. A bump feeds the load of its lattice cell, a current of J p^2 for a
rail's pitch p. Over a partition a pitch of 36 um puts eight bumps of each
rail on it, 8.9 mA each. Below the partitions the macro band averages
3.8 uA an um2, and a pitch of 50 um gives about 9.4 mA a bump. Each rail's
lattice is offset from the other's by half a pitch, so neighbouring pads of
16 um stand 25.5 um apart over a partition and 35 um below. With a 50 um
pitch over the partitions too, 15.9 mA a bump, the drop was 2.30% against
1.59% at 36 um.

M8 and M9. They carry no signal, so their straps are as wide as the kit
allows, 2 um (M8's MAXWIDTH in the technology LEF, and rules M8.W.5 and
M9.W.5 of the DRC deck), with the 1 um between them that rules M8.S.8 and
M9.S.8 ask for along wide straps. At 6 um a rail they cover a third of each
layer for each rail, a sheet of 1.2 ohm a square against 5.4 ohm a square at
1.6 um and 21.6 um. The spreading drop of a bump, (R I / 2 pi)(ln(b/a) -
1/2) with b the radius of a disc of its lattice cell and a the pad's 8 um,
is then 0.7 mV over a partition and 1.4 mV below. The wider straps alone
took the drop from 10.67% to 4.48%, and the bumps to 2.84%.

M7 over the partitions. A partition's supply pins are 16 M6 straps of each
rail, 0.288 um wide at 4.32 um. The drop check draws the partition's current
from the middle of each pin, so 4.5 mA a pin runs along 1.3 ohm an um of M6
from the M7 straps to the middle. M7 over a partition therefore follows the
pin pitch, 0.544 um straps (the widest of M7's width table) at 4.32 um, with
a via array at each of the 36 x 16 crossings of a rail. The drop fell from
2.84% to 1.59%, nearly all of it in the pins and the vias to them.

M5 and M6 over the macro band. A resident-row macro's 13.1 mA comes through
109 M4 rails of each supply, 0.096 um wide and 0.768 um apart across the
macro. M5 straps at 4.32 um take 1.6 mA each, and M6 straps at 8.64 um pass
the current to M7 at 10.8 um. Each span of M5 and M6 then drops about
0.7 mV (J L^2 R / 8 along the strap), against 2.9 mV for M5 at 10.8 um, and
the drop at the macros fell from 1.04% to 0.71%.

Cells. The top's cells draw 0.3 uA an um2 on average, but clock and port
buffers are local loads of several uA each. M5 straps at 5.4 um in place of
10.8 um took the cells beside the pin channels from 1.24% to 0.67%. M6
stays at 10.8 um under the cells, because it carries most of the top's
horizontal routing (46% of its tracks at global routing).

The drop measured by the top's drop check is given in the following table.

=================================================  ========  ========
Region                                             VDD       VSS
=================================================  ========  ========
partitions                                         1.59%     1.28%
resident-row macros                                0.71%     0.75%
cells in the pin channels (y 52 to 136 um)         0.64%     0.82%
upper halo (y 136 to 142 um)                       0.56%     0.43%
south strip and lower halo (y below 52 um)         0.45%     0.51%
north margin and channels between partitions       0.55%     0.24%
=================================================  ========  ========

The worst drop is 11.2 mV (1.59%) on VDD and 9.0 mV (1.28%) on VSS, both at
a partition, within the top's share of 2%. The largest current in one
branch of the grid is 6.5 mA.

8. Scan
=======

The design is full scan. Every flip-flop is a scan flip-flop but those of the
reset synchronizers, and clock gates are held open by ``scan_en`` during the
shift. Chains are split by clock domain, so that each shifts on one clock.
The partition has 4 chains, all on ``ck_core``, of 1,815 or 1,816 flip-flops
each on the routed layout. The top passes the partitions' chains to scan
bits 0 to 15 and has its own chains on bits 16 to 19, as given in the
Ohio-GDM Interface Specification, section 9. Chains are stitched by placement after the first
global placement, and no chain ends on the first stage of a synchronizer. At
10 ns a chain of 1,816 flip-flops shifts in 18.2 us.

No chain needs a lockup latch. Every chain shifts on one clock, and each
partition's chains run whole between the top's scan ports, so no link joins
a partition's flip-flop to one of the top's. Every link is a hold path in
``shift``, and hold repair covers the clock skew between its two flip-flops.
The following table gives the worst hold slack of the links, from flat
timing of the routed top in ``shift`` at FF.

==========================================  ======  ================
Links                                       Count   Worst hold slack
==========================================  ======  ================
flip-flop to flip-flop, in a partition      29,036  +4.9 ps
flip-flop to flip-flop, in the top          7,430   +4.9 ps
top scan port to a partition's chain        16      +96.4 ps
top scan port to a top chain                4       +3.4 ps
==========================================  ======  ================

9. Sign-off
===========

The installed command ``signoff`` signs off each level of each grade
against its locked limits: ``gdm_channel`` and ``gdm_top`` in the 18 Gb/s
grade, ``gdm_channel_20g`` and ``gdm_top_20g`` in the 20 Gb/s grade, each
with a limits file of its name in ``signoff/``. In each grade the partition
runs first, because the top's run needs the partition's pass of the same
grade on the same layout and RTL. A grade is signed off when one full build
gives SIGNOFF PASS at both its levels with its skew schedule unchanged and
the project's own checks pass (``make signoff GRADE=18g`` or
``GRADE=20g``). Until then each
miss stands in ``signoff/pending`` with its figure. CI runs the command's
lock, design, bench, mutant and coverage checks and its early check of each
level's constraints, in both grades, on every landing.

In the partition's final run the mutant check catches 28 of 30 mutants in
the full draw and 18 of 20 in the control draw, within its bars. All four
survivors lie in the staging issue logic that passes due drops in one cycle
(section 3.4). A later step of the staging run, drops across the wrap of the
staging, catches two of them (97 and 98 of that run). Mutant 14 leaves entry
28 out of a due range that wraps from an issue index above 28 to a due index
of 29 to 31. The step of due drops around all of staging reaches that range
on every channel, and the last entry of the pass is then never committed,
which its reads show.

Mutant 15 issues entry 41 in place of entry 45 where entry 45 is the oldest
due clean entry below the issue index. The issue index is then 46 or 47, so
this follows only the commit of entry 46 with the other 47 places due and
entry 45 the only clean one among them. The step of due drops around all of
staging reaches this state on every channel, and the mutant shows nothing
there. Entry 46 is held from its window close on by read hits, so a command
in each of those cycles claims the port, and every entry allocated in them,
entry 41 among them, is a WRM that a later WRM to the same address retires,
up to entry 45. The extra commit writes a word of entry 45's address, which
entry 45's commit overwrites next, and reads hit entry 45 in between. The
mutant can show only where entry 46 is held by four older commits that wait
for a macro read in every cycle, so that entry 41 can be a write that error
injection poisons. A poisoned write leaves the macro word of the last clean
write to its place, whose commit is then repeated, and that is seen only
where the address has newer data in its row. No step holds a commit in that
way, so mutant 15 stays a survivor.

At the top, two survivors change nothing that a port or register can show.
They are given in the following table.

=======  =======  =============================================================
Mutant   Draw     Change
=======  =======  =============================================================
26       all      ``rst_core_n`` held high in ``beat_reset_n`` of ``u_regs_c1``
92       control  reset value of ``read_done`` in ``u_ch1.u_staging`` set to 1
=======  =======  =============================================================

In mutant 26 the beat registers beside the partition of channel 1 follow the
link reset alone. The link reset is formed from the first stage of the core
reset's distribution and reaches these registers two stages later, one cycle
after the partition's reset. It is released only after the link has
restarted, long after the core reset ends, and a host reset leaves the core
reset high. Only the first cycle of a core reset therefore changes. In that
cycle the unload word clears a cycle late and the load word can shift in one
more beat. The engine is already in reset then and captures zeros instead of
the unload beat. The partition can enter reset one edge before or after the
top's units (section 2.3), so a load access granted in that cycle may still
write the changed load word. It writes only a row of a bank that the core
reset marks empty, and the bank is ready again only after a new load has
written all 64 words of its row. Every later load word takes four new beats
before its macro write.

In mutant 92 the boundary registers of the staging read in channel 1 take
the macro's output in every cycle of reset and in the first cycle after it,
where they would otherwise keep their last word. Reset empties the staging,
so no read hit or commit can use a word from before it. Every read hit and
commit after the reset reads the macro and captures its own word before the
word is used, and the write merge and the commit port take these registers
only then.

The workload run of the testbench reports the lowest of the four channels'
bursts per 1,000 cycles in its sustained window, and the goal is 1,000, one
burst a cycle.

In release 1.0, the partition's whole run on its final layout gives
SIGNOFF PASS with 28 checks passed, 52.6 mW on the workload and a drop of
0.62% (``runs/signoff/gdm_channel.txt``). The top's whole run on its final
layout gives SIGNOFF PASS with 29 checks passed, 26 of 30 mutants caught against
the bar of 85% and 18 of 20 in the control draw (``runs/signoff/gdm_top.txt``).
Its survivors are the two of the table above (numbered 29 and 92 in that
run), one in the reset value of the row engine's load request (12), and
three in the staging issue logic of section 3.4 (20, 25 and 95), which
changed after freeze. Each of the three fails the staging run when applied
to a scratch copy of the RTL.
The step of due drops around all of staging catches a free pointer of
channel 3 that steps from 92 to 0 in a double free, with ``OVERFLOW`` at 28
where none is expected, and a lower search of channel 0 that never takes
entry 31. The step of fold sources retired as they are passed catches an
issue in channel 2 that ignores a retire of entry 29 in the same cycle. The
commit of that retired entry completes after its place is allocated again,
which retires the new entry, and its read returns the older word.
A later step of the host reset run catches mutant 12. It opens
banks of channels 1 to 3 during the reset, so a swap starts within a few
cycles of the engine's release, while reads and commits fill every cycle of
bank group 0 of channel 0. A request to channel 0 left set by reset is then
still waiting when the swap starts on another channel. Only a grant of the
swap's own channel clears it, so the first swap never finishes.

In release 1.1 (commit 0bb1d10), with the macro gates, the registered load
select and the unload capture, a ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels, 28 checks in the partition and 29 at the
top (run record "Release 1.1", section 6). The partition's survivor is
mutant 15 as above. The top catches 28 of 30 in the full draw and 19 of 20
in the control draw, with three more proved equivalent by the command. Its
survivors are mutants 29 and 92, the two of the table above, and mutant 16,
which holds the test enable of one resident-row gate high. That gate then
passes every edge, so its macro is clocked in every cycle with its chip
enable low, and by reasoning from the macro's model only its power changes.
The release runs at commit 0bb1d10 end ``SIGNOFF PASS gdm_channel: 29
passed`` and ``SIGNOFF PASS gdm_top: 30 passed`` (run record "Release 1.1",
section 7).

In release 2.1, with the lookup of a chased commit (section 3.3), the
whole runs give SIGNOFF PASS at both levels, 28 checks in the partition and
29 at the top (run record "Folds of entries whose commit is issued",
section 5). The partition's survivor, numbered 16 in that run, is mutant 15
as above. The top catches 27 of 30 in the full draw and 19 of 20 in the
control draw. Its survivors are the two of the table above and the
resident-row gate's test enable (31, 93 and 16 in that run), and mutant 6,
which holds one bit of the word that the lookup takes from the commit queue
at 0 in one channel. No run of the testbench finds a chased commit waiting
in the queue. It waits there only when two commits of the WRM's bank group
are issued back to back and the WRM's own row read holds back the first,
and the streams tried do not reach that state, so mutant 6 stays a
survivor.

Release 1.0 (commit abff3e6) was run with the command's release bars at
both levels on the same layouts, with the bench that holds the steps above.
The partition gives SIGNOFF PASS with 29 checks, its mutant check catching
29 of 30 and 20 of 20 with survivor 15 left, and the top gives SIGNOFF PASS
with 30 checks, catching 29 of 30 and 19 of 20, its survivors being the two
mutants of the table above (``runs/release.rst``).

The project's own checks cover what the command does not measure. They are
given in the following table with their results on the final layouts of
both levels of release 1.1 (run record "Release 1.1", sections 5 and 6).
Release 1.0's results are in ``runs/closure.rst``.

==========================  ==============================================  ==================  ===================
Check                       Limit                                           ``gdm_channel``     ``gdm_top``
==========================  ==============================================  ==================  ===================
flat timing                 no negative setup or hold slack at SS and FF,   +16.1 ps setup,     +19.2 ps setup,
                            ``func`` and ``shift``                          +6.1 ps hold        +6.2 ps hold
insertion delay and spread  600 ps from the port, 100 ps of spread,         204.9 ps at SS,     563.0 ps at SS,
                            offsets within 150 ps either way                30.8 ps spread      84.1 ps spread
hold-buffer area            under 8% of cell area in a partition, 10% at    7.34%               7.06%
                            top
SLVT share                  at most 28% of cells                            4.85%               2.27%
floorplan                   utilization (section 5.1), keep-outs, pin       met                 met
                            sides, macro orientation, scan chains,
                            routing layers
scan shift                  every chain shifts a pattern through            4 chains            20 chains
reset state                 no control output unknown after reset, in a     met                 met
                            four-state simulation
==========================  ==============================================  ==================  ===================

The partition's insertion limit inside the partition is 230 ps (section
6.1). At FF the insertion is 123.3 ps in the partition and 364.9 ps at the
top. Flat timing and the clock check read parasitics that OpenROAD's
extractor takes from each level's final DEF, with the kit's resistance on
each via, as the sign-off command's extraction does, because the layout
tool's own extraction gave the wires of a resident-row read up to 13% more
capacitance, and vias at 0 ohm left a long net's resistance 26% short.

The floorplan check is ``scripts/check_floorplan.tcl``. CI runs it on the
partition's floorplan and global placement, and ``make signoff`` on the final
layouts of both levels. On a final layout it also requires every signal wire
to stay at or below the level's top routing layer and, at the top, out of the
PLL keep-out, because the flow's last step deletes the keep-out's routing
obstructions before it writes the DEF. The scan shift, reset state,
hold-buffer area and SLVT share checks are the targets of
``scripts/checks.mk``. A check that cannot run fails.

10. Speed grades
================

10.1 Grades
-----------

One RTL serves two speed grades of the device. They differ only in the
``ck_core`` period and in the constraints and views that follow from it, as
the following table gives.

==================================  ==============================  ==============================
Item                                18 Gb/s grade (``18g``)         20 Gb/s grade (``20g``)
==================================  ==============================  ==============================
data rate per pin                   18 Gb/s                         20 Gb/s
``ck_core`` period                  888.9 ps (1.125 GHz)            800.0 ps (1.25 GHz)
channel bandwidth                   288 Gb/s                        320 Gb/s
sign-off configurations             ``gdm_channel``, ``gdm_top``    ``gdm_channel_20g``,
                                                                    ``gdm_top_20g``
period-dependent constraints        ``constraints/grade_18g.sdc``   ``constraints/grade_20g.sdc``
skew schedule                       ``skew_schedule_18g.tsv``       ``skew_schedule_20g.tsv``
build folder                        ``build/18g``                   ``build/20g``
==================================  ==============================  ==============================

The grade file sets the ``ck_core`` period of ``func``, the bound of every
crossing and of the core reset (one ``ck_core`` period, in both modes), and
the budgets of the partition's ``rr_`` ports, which assume the RR row of
that grade's skew schedule. ``shift`` keeps every clock at 10 ns in both
grades. The constraints read the grade from ``GDM_GRADE``, which the make
files and each sign-off configuration set. It has no default, so the
constraints stop where it is missing. Every other constraint, the
floorplan, the flow settings and the testbench are shared.

The other port budgets are absolute and shared. The PHY's input and output
delays (330 ps and 350 ps) are the PHY's own. The partition's hold figures
of -50 ps on its PHY inputs and -40 ps on its PHY outputs are its allowance
for the top's clock spread, because the top has no room for hold buffers on
the PHY nets. The host and APB budgets belong to their own clocks. The budgets of the
``ld_``, ``row_``, ``cfg_``, ``sts_`` and ``rst_core_n`` ports split a core
cycle between the partition and the top with margin at both grades, and
the 88.9 ps that the 20 Gb/s grade takes falls on the partition's side. The
sign-off command's port check and flat timing across both levels hold each
pair at each grade.

Every target of the requirements applies to both grades. The requirements
give the PHY delays, the clock uncertainty, the macro power allowances and
the cooling behind the SLVT limit for the 18 Gb/s grade, and they are
assumed unchanged at 20 Gb/s. The workload's throughput goal of 1000 bursts
a kcycle and every latency in ``ck_core`` cycles hold at both grades.
Latencies that cross into ``ck_host`` change in core cycles (section 4.3).
The testbench runs the 20 Gb/s levels at a core period of 0.8 ns. There a
``ck_host`` cycle is exactly four core cycles, so the crossings are
exercised at one phase of the two clocks, where the 18 Gb/s runs let the
phase drift. The testbench is locked, so the 20 Gb/s crossings rest on the
crossing check of the sign-off command and on the 18 Gb/s runs.

A skew schedule row of the 18 Gb/s grade is the mean offset over SS and FF,
held within 25 ps at both corners. A row of the 20 Gb/s grade is its SS
value, where its setup is judged, held within 5 ps at SS, and the offset at
FF that results is recorded beside it, because a delay stage moves a group
by about 1.3 times as much at SS as the mean of the two corners.

10.2 Closure at 20 Gb/s
-----------------------

The budget of the 20 Gb/s grade was first estimated from the routed slack
of release 1.1 less 88.9 ps on every path. That estimate put the partition's
read and write CRC paths, the commit write data into the resident-row
macros, the top's load select into the macros' write data and both sides of
the staging tag compare under zero (Ohio-GDM Design Review, rows SG-1 to
SG-5). A trial with the flow of release 1.1 unchanged, synthesized and laid
out at 800 ps, closed both levels with every schedule row at 0 ps and no
change of RTL, because synthesis and the flow's repair rebuild each path for
the shorter period. The following table gives the trial's routed figures
against release 1.1 (run record "The 20 Gb/s grade", section 2).

===================================  ================  ================
Figure                               Release 1.1, 18g  Trial, 20g
===================================  ================  ================
partition setup / hold, sign-off     +19.7 / +6.1 ps   +23.2 / +4.3 ps
top setup / hold, sign-off           +29.6 / +6.2 ps   +29.3 / +5.2 ps
top flat setup SS / hold FF          +19.2 / +6.2 ps   +22.9 / +5.2 ps
ck_core insertion, SS / FF           563.0 / 364.9 ps  534.2 / 354.8 ps
ck_core spread, SS / FF              84.1 / 65.3 ps    83.2 / 65.1 ps
partition cells after routing        35,779            36,172
top cells after routing              77,606            73,461
top global-route overflow            1,698 tracks      9,310 tracks
===================================  ================  ================

The 20 Gb/s top's global route ends with 9,310 tracks over capacity, in the
same places as the 18 Gb/s one's 1,698 (the pin edges of the resident-row
macros and the mouths of their pin channels under partitions 1 and 2), and
the detailed router leaves no violation. The cause of the rise is not yet
read.

The project's own checks passed on the trial's layouts. The following table
gives their figures.

===================================  ================  ================
Figure                               Release 1.1, 18g  Trial, 20g
===================================  ================  ================
hold-buffer area, partition / top    7.34% / 7.06%     7.01% / 6.46%
SLVT share, partition / top          4.85% / 2.27%     7.83% / 2.97%
partition clock insertion, SS        204.9 ps          197.0 ps
top flat shift setup / hold          --                +346.5 / +5.2 ps
scan shift, reset state, floorplan   pass              pass
===================================  ================  ================

Figures that touch the resident-row or staging macros rest on their
typical-only views and are estimates.

10.3 Targets of the 20 Gb/s grade
---------------------------------

Every target of the requirements holds at 800 ps, and power is held within
5% of release 1.1 scaled to the clock. The whole sign-off runs of both
20 Gb/s levels on the trial's layouts, on the RTL of release 1.1, ended
SIGNOFF PASS (run record "The 20 Gb/s grade", section 5). The following
table gives their figures. Power and drop are estimates. The 20 Gb/s
levels of release 2.0's RTL are given in the run record "Release 2.0",
section 5.

===============================  ================  ==============  ==============
Figure                           Release 1.1, 18g  20g             20g limit
===============================  ================  ==============  ==============
partition power, workload, TT    31.29 mW          33.96 mW        36.5 mW
top power, workload, TT          246.2 mW          259.4 mW        287 mW
partition drop, VDD / VSS        0.30% / 0.28%     0.32% / 0.30%   1.0%
top drop, VDD / VSS              1.00% / 0.98%     1.39% / 1.52%   2.0%
throughput, lowest channel       1000 / kcycle     1000 / kcycle   1000 / kcycle
===============================  ================  ==============  ==============

A partition at 20 Gb/s draws 2.62 mW in its clock tree, 6.93 mW in its
flip-flops, 3.11 mW in combinational logic and 21.31 mW in its staging
macros, and the top's own logic 18.4 mW.

11. References
==============

- EE382 Processor Design, Chapter 2 Lectures: Clocking and Pipelining.
- Multi-GHz Systems Clocking (invited paper).
- Timing Constraints for High Speed Counterflow-Clocked Pipelining.
