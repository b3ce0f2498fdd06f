=====================================
Ohio-GDM Interface Specification
=====================================

1. Overview
===========

Ohio-GDM presents four x16 GDDR6 channels to a memory controller through an
abutting PHY and keeps the memory image in an emulator reached over a 128-bit
host link. Each channel accepts one 40-bit command word and one 256-bit burst
in every ``ck_core`` cycle. The device holds the open row of each bank in a
resident-row macro, loads a row over the host link when another row is
activated, and writes a modified row back before it is replaced.

This document specifies what is seen at every port and register of the two
levels, ``gdm_top`` and the channel partition ``gdm_channel``. Cycle numbers
count ``ck_core`` rising edges. A word is "in cycle n" when it is sampled by the
rising edge that ends cycle n. Every output is driven from a register, so an
output "in cycle m" is the value set by the rising edge that ends cycle m-1.

2. Clocks and resets
====================

The three clocks are asynchronous to each other.

============  ==========  ============================================
Clock         Period      Domain
============  ==========  ============================================
``ck_core``   888.9 ps    PHY, partitions, macros, row table, engine
``ck_host``   3.2 ns      host link
``ck_apb``    10 ns       APB4 slave
============  ==========  ============================================

Each reset is active low, asserted asynchronously and released through a
synchronizer in the top. The released reset passes two more flip-flops without
asynchronous reset before it reaches the logic, so that its release reaches
every register of its domain on one clock edge. Its assertion does so in
``ck_host`` and ``ck_apb``. In ``ck_core`` each partition's copy of the two
flip-flops samples the synchronizer's asynchronously cleared stage, beside
the synchronizer's own first plain stage, so on assertion a partition can
enter reset one edge before or after the top's units and the other
partitions. Within a channel every register takes the same copy. Every
register behind a synchronizer takes the reset through its data input.

2.1 Release latency
-------------------

Let edge 0 be the first rising edge of a clock that samples its reset port
high. Logic of that domain runs normally from edge 4 on. For ``ck_core`` the
command word sampled at edge 4 is the first one executed, and words sampled
at edges 0 to 3 are ignored. The same count applies to the first APB setup
phase after ``rst_apb_n`` and to the first host beat after ``rst_host_n``.

Assertion passes the same two flip-flops, so the logic of a domain enters
reset at the third rising edge of its clock after its reset port falls, and
its outputs are at their reset values from then on. A partition can enter
reset one ``ck_core`` edge apart from the top's units (section 2).

2.2 Reset of one domain alone
-----------------------------

The following table gives the effect of each reset asserted alone. No port
accepts a transfer while the logic behind it is in reset.

==============  ============================================================
Reset           Effect
==============  ============================================================
``rst_core_n``  Every ``ck_core`` register returns to its reset value.
                Staging is emptied and its uncommitted writes are lost. Every
                bank is closed, counters are cleared and the configuration
                returns to its defaults. The row table marks every bank
                empty, so modified rows that were not yet unloaded are lost.
                The transfer in flight is aborted at both ends and the host
                link restarts (section 7.3). PHY outputs are zero during
                reset, ``phy_ca`` is ignored, and APB accesses to core
                registers complete with an error.
``rst_host_n``  The host end of the link and both ends of each crossing FIFO
                are cleared. The emulator resets its own end with the same
                signal. The transfer in flight is aborted: a bank being
                unloaded returns to dirty and is unloaded again, a bank being
                loaded becomes empty and its open row is loaded again once
                the link has restarted. Staging, bank state and PHY traffic
                are not affected. ``host_in_credit`` and ``host_out_valid``
                stay low during reset.
``rst_apb_n``   The APB slave and its half of the register handshake are
                reset. Core configuration and counters keep their values.
                An access in flight is abandoned. A write that the core
                had already performed keeps its effect.
                ``apb_pready`` stays low during reset.
==============  ============================================================

3. PHY interface
================

The PHY ports of channel n are ``phy<n>_`` at the top and ``phy_`` at the
partition.

=============  =====  =========  ==========================================
Port           Dir    Width      Function
=============  =====  =========  ==========================================
``ca``         in     40         command word, two 20-bit slots
``wdata``      in     256        write burst
``wdbi``       in     32         write DBI, one bit a byte
``rdata``      out    256        read burst
``rdbi``       out    32         read DBI, one bit a byte
``edc``        out    32         CRC of the read or write burst
=============  =====  =========  ==========================================

3.1 Command word
----------------

The word holds two command slots, one for each CK cycle of the device clock.
Slot 0 is ``ca[39:20]`` and slot 1 is ``ca[19:0]``. Each slot has the fields
of the following table.

=========  ========  =================================================
Bits       Field     Meaning
=========  ========  =================================================
[19:16]    opcode    command
[15:12]    bank      bank 0 to 15, bank group ``bank[3:2]``
[11:0]     operand   row for ACT, column in ``[5:0]`` for RD, WR, WRM
=========  ========  =================================================

The opcodes are listed in the following table. Other values are reserved.

======  =======  =========================================================
Code    Name     Function
======  =======  =========================================================
0x0     NOP      no operation
0x1     ACT      open row ``operand[11:0]`` in the bank
0x2     PRE      close the bank's row
0x4     RD       read column ``operand[5:0]`` of the open row
0x5     WR       write all 32 bytes of the column
0x6     WRM      write the bytes that the byte mask enables
======  =======  =========================================================

A WRM is legal only in slot 0. Its 32-bit byte mask is carried in the next
two slots: slot 1 of the same word holds ``mask[19:0]`` in all its bits, and
slot 0 of the next word holds ``mask[31:20]`` in its bits [11:0]. Neither
mask slot is decoded as a command. Mask bit i set enables byte i. Slot 1 of
the next word is decoded normally.

A word can hold one column command (RD, WR or WRM) and one row command (ACT
or PRE), or two row commands, to different banks. The following cases are
violations. Each is counted once in ``VIOL`` and the named command is
ignored.

=====================================================  ===================
Case                                                   Ignored
=====================================================  ===================
two commands to one bank in one word                   slot 1 command
two column commands in one word                        slot 1 command
WRM in slot 1                                          the WRM
reserved opcode                                        that slot
ACT to an open bank                                    the ACT
=====================================================  ===================

For these cases a NOP or a reserved opcode is no command, and an ignored
command still is one. A command that falls under several cases is counted
once. An ignored WRM has no mask slots. Operand bits that the tables do not
name, and bits [19:12] of the second mask slot, are ignored.

3.2 Bursts
----------

A burst is 16 beats on 16 pins. Byte i of ``wdata`` or ``rdata`` is bits
[8i+7:8i]. It is beat ``i/2`` on lane ``i%2`` (pins 8 to 15 for lane 1), and
its DBI bit is bit i of ``wdbi`` or ``rdbi``. Row bytes follow the same
numbering, so byte i of column c is byte 32c+i of the 2 KB row.

The write burst of a WR or WRM in cycle n is on ``wdata`` and ``wdbi`` in
cycle n+7 (WL = 7). The read burst of a RD in cycle n is on ``rdata`` and
``rdbi`` in cycle n+11 (RL = 11). In every other cycle ``rdata`` and ``rdbi``
are zero.

3.3 Data bus inversion
----------------------

A write byte whose DBI bit is set is inverted by the device before it is
used. The device inverts a read byte that has five or more bits at zero and
sets its DBI bit, so a byte with exactly four zeros is sent as it is.

3.4 EDC
-------

The CRC is CRC-8 with polynomial x^8+x^2+x+1, initial value zero and no final
inversion. One CRC covers one lane and one half burst: 8 beats of 8 data pins
and the DBI pin, 72 bits. For lane l and half h, the message is taken beat by
beat for beats 8h to 8h+7, and within a beat as data pins 0 to 7 of the lane
followed by its DBI pin. Bit k of the message enters as below.

::

   feedback = crc[7] ^ message[k]
   crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00)

The result goes to ``edc[8(2h+l)+7 : 8(2h+l)]``. Both CRCs are taken over the
pins as they are on the port: the received write burst (after any injected
error) and the sent read burst (after DBI encoding).

The EDC of any column command in cycle n is on ``edc`` in cycle n+12. For a
read this is one cycle after its data, and for a write it is 5 cycles after
its burst. The EDC of a read or write that returns error data or is dropped
is computed in the same way. In other cycles ``edc`` is zero.

4. Bank state and timing
========================

4.1 Programmed timings
----------------------

Each channel keeps the open row and timers of its 16 banks. Timings are
counted in cycles between command words, and both slots of a word count as
the same cycle. A command that breaks a timing is counted once in ``VIOL``
and then executed normally.

==========  ==========================  =====  =========  =========
Timing      From, to                    Bits   Range      Reset
==========  ==========================  =====  =========  =========
tRCD        ACT to RD, WR, WRM          11     8..2047    1200
tRP         PRE to ACT                  6      2..63      12
tRAS        ACT to PRE                  7      2..127     24
tCCDL       column to column, group     3      2..7       2
tWRM        WRM to WRM, group           4      4..15      4
==========  ==========================  =====  =========  =========

tRCD, tRP and tRAS are checked per bank, tCCDL and tWRM per bank group. tRCD
is the bridge's activate-to-column minimum. It must cover the row swaps that
the controller can have outstanding (section 6.3).

4.2 Column commands to a bank that is not ready
-----------------------------------------------

A bank is ready when it is open and the row table reports its open row as
resident (``row_ready``). A row that is already resident is ready at most
6 cycles after its ACT, or after the bank's last old-row entry is freed,
whichever is later (section 5.6). A column command to a
closed or not-ready bank is counted in ``NOTREADY``. A read returns error
data, which is all zero bytes before DBI encoding (``rdata`` all ones,
``rdbi`` all ones) with its EDC. A write is staged poisoned (section 5.3)
and never reaches a row.

5. Staging
==========

5.1 Entries and the replay window
---------------------------------

Every executed write takes one staging entry in cycle n+3, for a command in
cycle n. Staging holds ``STAGING_DEPTH`` (D) entries, 48 in this design. An
entry stays uncommitted for a replay window of W cycles, programmed in
``WINDOW``. The value in use is ``WINDOW`` limited to the range 8 to the
largest window W for which the bound of section 5.5 on the entries in use,
W+S, is at most D. The margin of S entries covers the writes that arrive
while the entries of closed windows wait for their commits and frees. The
following table gives the range at some depths.

=====  =============  ====================
D      Window range   Entries in use, most
=====  =============  ====================
32     8 to 16        32
40     8 to 24        40
48     8 to 32        48
56     8 to 38        56
64     8 to 45        64
=====  =============  ====================

A write that finds every entry in use is an overflow. It is counted in
``OVERFLOW``, takes no entry and changes no row. Its EDC is returned as
usual.

5.2 Fold
--------

A clean write finds the youngest older entry of the same bank and column
that is clean, not retired and not of an old row. If there is one, the new
entry holds that entry's bytes with its own enabled bytes on top, and its
mask is the union of both masks. The older entry is retired: it is dropped
when its window closes, because the younger entry carries its bytes. An
older entry whose commit is already issued is not retired, and both entries
are committed in age order.

5.3 Poisoned entries
--------------------

A write is poisoned when the error-injection unit corrupted its burst
(section 7.4) or when its bank was not ready (section 4.2). A poisoned entry
folds nothing, retires nothing, is never folded into a younger write, never
returned by a read, and is dropped when its window closes. The row keeps its
old data until the controller's replay lands.

5.4 Reads
---------

A read returns, for every byte, the value of the youngest clean write in an
earlier cycle to the same bank, row and column whose mask enables that byte,
and the byte of the resident row where there is none. Overflowed and
poisoned writes are never returned. This holds at any distance between the
write and the read, including one cycle (which breaks tCCDL) and every cycle
around the close of a window.

5.5 Commit and drop
-------------------

Windows close in age order: only the oldest entry is compared with W. A
clean entry is committed into its bank's row (its enabled bytes replace the
row's bytes) and a poisoned or retired one is dropped. A committed entry
stays visible to later reads and writes until its place is freed, in cycle
c+3 for its commit write on ``rr_we`` in cycle c: the macro samples the
write at the end of cycle c, and a write allocated in cycle c+3 can take the
place. A change of ``WINDOW`` in mid-traffic keeps the order of commits.

Staging has one read port. A command is a claiming command when its compare
hits, it needs the older bytes (a read hit or the fold of a WRM), and the
entry it matches was written at least four commands earlier. The bytes of
the three youngest writes are forwarded from the fold pipeline, and a WR
enables every byte, so neither of these is a claiming command. A claiming
command takes a cycle of the port, except a WRM whose source's commit is
already issued when the fold would retire the source. That WRM takes the
older bytes from the commit, or from its own row read when the commit write
came first, and retires nothing. Every port cycle that a claiming command
takes therefore either allocates nothing (a read hit) or retires an entry.
Every port cycle that no command takes is offered to the oldest due clean entry.
Every poisoned or retired due entry ahead of it is dropped in the same cycle
without the port, so drops never take a port cycle from a commit. A commit then waits
only for claiming commands, for a read of its own macro and for older commits
of its macro on the shared write bus. Commits of one macro keep age order. A
commit of another macro may pass one that waits for a read of its macro. A
load or unload access never holds a commit back.
It takes a macro cycle that reads and commits leave (section 6.2).

The bound on the commit delay needs one rule beyond the timings of section
4.1: at most 3 of any 16 consecutive cycles carry a claiming command (the
claim limit). Under traffic that keeps the timings and the claim
limit, an entry's place is freed within F cycles of its window closing, and staging holds at most W+S
entries, the one allocated in the cycle included.
W is the largest window in use since occupancy was last within that bound
(section 5.7). The window range of section 5.1 keeps W+S within the depth,
so no write overflows. This includes WR and WRM to new addresses in every
cycle, to any bank groups, while row swaps run, a window-long burst of
writes followed by claims at the limit, and WRMs at the limit that fold
entries whose commits are issued. The following table gives F and S
for every window in use up to a depth of 64. The derivation is given in the
Ohio-GDM Specification, section 3.5.

=========  ========  ==========
W          F         S
=========  ========  ==========
8 to 28    16        16 entries
29 to 32   18        16 entries
33         18        17 entries
34 to 41   18        18 entries
42 to 44   21        18 entries
45         21        19 entries
=========  ========  ==========

The bound does not cover the following traffic. Under it staging can fill,
and a write that finds it full is an overflow, counted in ``OVERFLOW`` as
section 5.1 states.

- Column commands to one bank group closer than tCCDL, or WRMs to one bank
  group closer than tWRM. Both are counted in ``VIOL``, and both can ask a
  macro for more accesses than it has cycles.
- More than 3 claiming commands in 16 consecutive cycles, which hold commits
  back while they last. After a burst of writes the due entries then pile up
  faster than the free port cycles can take them, and the backlog stays for
  as long as a write comes in every free cycle. Read hits allocate nothing, so a run of them alone
  never overflows. A WRM that folds an entry four or more commands older
  adds an entry, and a run that holds such WRMs can fill staging.

5.6 Precharge
-------------

When a PRE in cycle n is executed, every entry of that bank allocated before
cycle n+4 is marked old-row. Old-row entries no longer fold or hit, and still
commit or drop into the row that was open when they were written. The row
table starts no unload or load of that bank until all of them are freed
(``row_old_busy``). A PRE to a closed bank is no violation. It restarts tRP
and marks the bank's entries like any PRE.

5.7 Outcomes where requests meet
--------------------------------

The following table gives the outcome wherever two requests meet on one
address or resource.

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
read after write, any distance                  read returns the write's bytes (section 5.4)
two writes to one address at tCCDL              the second folds the first
read on each cycle around a window close        every read returns the committed bytes
poisoned write between two clean ones           the third folds the first, skips the second
write to a full staging                         overflow, counted, no effect on the row
PRE and ACT with writes still staged            old-row entries commit into the old row
                                                before its unload
commit against a read of the same word          the read returns the same bytes either way
load or unload against a read or commit         order is free, they never share a bank
same-edge read and write of a staging word      the read returns the old word, and the
                                                design forwards the new one
APB write to a field in use                     timings apply from the next command
                                                checked; the window in use moves to a
                                                new WINDOW by one cycle in every two,
                                                and windows keep their order
decrease of ``WINDOW`` under a write in         the entries whose windows closed early
every cycle                                     stay due until the writes leave free
                                                port cycles, so occupancy stays up to
                                                the old window plus its S (37 entries
                                                after a write from 32 to 8), and
                                                nothing overflows
==============================================  ============================================

6. Partition ports to the top
=============================

The following ports connect each partition to the top. All are ``ck_core``
signals driven from registers.

6.1 Resident-row macros
-----------------------

Each channel has four ``fakeram7_256x256`` macros in the top, one for each
bank group. Macro g holds banks 4g to 4g+3, and its word address is
``{bank[1:0], column[5:0]}``.

===============  =====  =====  ===================================================
Port             Dir    Width  Function
===============  =====  =====  ===================================================
``rr_addr``      out    32     address of macro g in bits [8g+7:8g]
``rr_ce``        out    4      chip enable of macro g
``rr_we``        out    4      write enable of macro g
``rr_ld_sel``    out    4      macro g takes its write data from the load word
                               in the next cycle
``rr_wdata``     out    256    write data shared by the four macros
``rr_rdata``     in     1024   read data of macro g in bits [256g+255:256g]
===============  =====  =====  ===================================================

A macro samples its inputs at the rising edge that ends the cycle in which
they are driven, and its read data is on ``rr_rdata`` in the next cycle.
``rr_ld_sel`` is the exception: it is driven one cycle ahead of the write
that it selects for, and the top registers it beside the macro.

6.2 Load and unload access
--------------------------

The engine in the top asks for one word access at a time.

=============  =====  =====  =====================================================
Port           Dir    Width  Function
=============  =====  =====  =====================================================
``ld_req``     in     1      a word access is wanted
``ld_write``   in     1      1 for a load (macro write), 0 for an unload (read)
``ld_bank``    in     4      bank
``ld_col``     in     6      column
``ld_grant``   out    1      the access is driven to the macro in this cycle
=============  =====  =====  =====================================================

The request is held until ``ld_grant``. In the cycle of the grant the
partition drives ``rr_ce`` and ``rr_addr`` of the bank's macro with
``rr_we`` equal to ``ld_write``, ``rr_ld_sel`` of that macro equals
``ld_write`` in the cycle before, and the top drives the load word to that
macro. Unload data is on ``rr_rdata`` in the next cycle.
The top registers ``ld_grant`` before it acts on it, so it changes the
request two cycles after the grant, and the partition ignores ``ld_req`` in
the cycle after a grant. On each macro, reads are served first, then
commits, then a load or unload access. The partition registers the request,
so the grant comes 3 cycles after ``ld_req`` rises when the macro is free,
and later by the cycles in which a read or a commit holds it. Under traffic
within the commit bound of section 5.5, the access waits at most 2(W+F)+12
cycles, so the grant comes at most 2(W+F)+15 cycles after ``ld_req`` rises
(115 cycles at the largest window of 32). The engine spaces its requests at
least 8 cycles apart.

6.3 Row table
-------------

===================  =====  =====  =================================================
Port                 Dir    Width  Function
===================  =====  =====  =================================================
``row_open``         out    16     bank is open, from cycle n+3 for an ACT or PRE
                                   in cycle n
``row_open_row``     out    192    open row of bank b in bits [12b+11:12b], from
                                   cycle n+3 for an ACT in cycle n
``row_wr``           out    1      a clean write was staged in this cycle
``row_wr_bank``      out    4      its bank
``row_old_busy``     out    16     bank has old-row entries in staging, set from
                                   cycle n+3 for a PRE in cycle n (for at least two
                                   cycles) and cleared one cycle after the bank's
                                   last old-row entry is freed
``row_ready``        in     16     the open row of bank b is resident and usable
===================  =====  =====  =================================================

The row table keeps, for each of the 64 banks, the resident row and its
state: empty, loading, ready (clean), dirty or unloading. A clean write
marks its row dirty when it is staged. ``row_ready`` is set while the bank is
open, its state is ready or dirty, the resident row equals the open row, and
``row_old_busy`` of the bank is clear.

A bank whose open row is not resident is swapped once ``row_old_busy`` is
clear. A dirty resident row is unloaded first, and the emulator's
acknowledgement of the unload is awaited. The bank is then marked loading,
before its first load word is written, and the open row is requested and
loaded. Once its last word is written the bank is ready. A bank that is not
dirty is loaded without an unload. The device follows the last data beat of
an UNLOAD with UNLOAD_END, which an UNLOAD completed with filler beats after
a reset never gets. The emulator writes an UNLOAD into its image only on its
UNLOAD_END, and then returns UNLOAD_ACK, so neither an unload cut by a reset
nor one that is sent again after a host reset can change the image
wrongly.

After UNLOAD_ACK the bank is ready (clean) with the unloaded row. The load
that follows is requested for the bank's open row at that moment, and none
is requested if the bank is closed or open on the resident row again. The
requested row is recorded as resident. If the open row changes during a
load, the loaded row becomes resident and ready (clean) and a second swap
follows. The engine serves one transfer at a time,
taking banks in round-robin order.

A swap moves 128 words (64 unloaded and 64 loaded). The engine spaces its
word requests 8 cycles apart, so on a macro that no read or commit holds a
swap takes about 1,100 cycles with its messages. Under legal traffic to the
swapping bank's group each word access can wait up to 2(W+F)+15 cycles
(section 6.2). The worst swap time is therefore 128 times that wait, 14,720
cycles at W = 32, plus the old-row drain and the messages, which is taken as
15,000 cycles. The following table gives the tRCD coverage that follows.

=====================================  ================  =======================
Traffic to the swapping bank's group   Worst swap        Covered by tRCD
=====================================  ================  =======================
none during the swap                   1,155 at 18 Gb/s  one outstanding swap in
                                       and 1,163 at      the device, from 1,163
                                       20 Gb/s, from     (the reset value of
                                       the ACT           1,200 covers it)
within the commit bound (section 5.5)  15,000 at W = 32  none, tRCD is at most
                                                         2,047
=====================================  ================  =======================

One engine serves all four channels, so the cover of the first row holds
only while the controller leaves one swap outstanding in the whole device. A
swap that outlasts the programmed tRCD leaves the bank not ready. A column
command that reaches the bank before ``row_ready`` is counted in
``NOTREADY``, a read returns error data and a write is staged poisoned
(section 4.2). The controller can avoid this by holding back traffic to the
group, or by waiting for ``ROWSTATE`` to show the bank ready. For every ACT,
tRCD or the controller's wait must also cover the old-row drain of the bank
after its PRE (the bound of section 5.5), which ``ROWSTATE`` does not show.

6.4 Configuration and status
----------------------------

The ``cfg_`` inputs carry the fields of section 7 to every partition, and the
``sts_`` outputs carry each partition's counters. Counters are 16 bits and
saturate. ``cfg_clear`` clears them for one cycle, and each counter reads
zero from cycle n+2 for ``cfg_clear`` high in cycle n.
``sts_occupancy`` shows an entry allocated in cycle a from cycle a+2, and an
entry freed in cycle f from cycle f+1.

7. Host link
============

7.1 Ports and credits
---------------------

The link moves 128-bit beats in ``ck_host``, at most one beat a cycle in each
direction.

===================  =====  =====  ==================================================
Port                 Dir    Width  Function
===================  =====  =====  ==================================================
``host_in_valid``    in     1      a beat from the emulator
``host_in_data``     in     128    its data
``host_in_credit``   out    1      one credit to the emulator for one beat
``host_out_valid``   out    1      a beat to the emulator
``host_out_data``    out    128    its data
``host_out_credit``  in     1      one credit to the device for one beat
===================  =====  =====  ==================================================

A credit is one cycle with the credit signal high. The receive FIFO of the
device has 8 places. After the link starts, the device gives 8 credits, one a
cycle, and then one credit for every beat that leaves its receive FIFO. The
emulator sends a beat only against a credit it holds. The device sends a beat
only against a credit it holds, except RESTART.

7.2 Messages
------------

Every message starts with a header beat. Bits [127:120] give its type and
the fields below it give the bank. Unused bits are zero.

=====  ===============  ===========  ==============================================
Type   Name             Direction    Content
=====  ===============  ===========  ==============================================
0x01   LOAD_DATA        to device    header and 128 data beats of the row
0x02   UNLOAD_ACK       to device    header only
0x03   RESTART_ACK      to device    header only, sequence number alone
0x81   LOAD_REQ         to emulator  header only
0x82   UNLOAD           to emulator  header and 128 data beats of the row
0x83   RESTART          to emulator  header only, sequence number alone
0x84   UNLOAD_END       to emulator  header only, after a complete UNLOAD, with
                                     the channel, bank and row of that UNLOAD
=====  ===============  ===========  ==============================================

The header fields are channel in [119:118], bank in [117:114] and row in
[113:102]. RESTART carries a sequence number in [7:0], which starts at zero
after ``rst_host_n`` and is incremented with every RESTART. RESTART_ACK
returns it in the same bits, and the device compares only the type and
these bits. ``host_out_data`` is defined only while ``host_out_valid`` is
high. Data beat j carries row bytes 16j to 16j+15, with byte 16j+k in
bits [8k+7:8k]. A device message that the engine does not expect (a
LOAD_DATA for another bank or row, an UNLOAD_ACK for another row, or an
unknown type) is discarded with its data beats and counted in ``LINKERR``.
A message of unknown type is taken as a header alone.

7.3 Start and restart
---------------------

A message is never cut on the link. Each end keeps track of where messages
begin in both directions, and only a header beat is read as a message type.
This framing state and the device's count of credits for sending are reset
by ``rst_host_n`` alone, which also resets the emulator's end, so both ends
then start at a message boundary.

After a reset of either ``ck_host`` or ``ck_core``, the device first
finishes any message it had started to send, using filler beats of zero
against the credits it holds. It then sends RESTART without a credit,
discards every beat it receives until the RESTART_ACK that returns this
RESTART's sequence number, sets its count of credits for sending to zero,
and sends nothing else. Discarded beats never enter the receive FIFO and
earn no credit, and ``host_in_credit`` stays low from the reset until the
acknowledgement. An acknowledgement of an older RESTART is discarded,
so two resets close together cannot pair a stale acknowledgement with the
new request. The emulator, on RESTART,
aborts its transfer. If it had started a message, it finishes it with filler
beats that need no credit, because the device discards them. It then forgets
the credits it holds, sends RESTART_ACK (which, like RESTART, needs no
credit), and from the next cycle gives its
credits to the device again. The device counts ``host_out_credit`` from the
cycle after it receives RESTART_ACK and then gives its 8 credits. Neither
end adds credits to an old count, so no beat of an aborted transfer is taken
as part of a new one.

7.4 Error injection
-------------------

When injection is enabled for a channel, every P-th executed write of that
channel is corrupted: bit B of the received burst is inverted before DBI
decoding and before its EDC is computed, and the write is poisoned. P and B
come from ``INJECT``, and a P of zero injects nothing. The count restarts
while injection is disabled and whenever P or B changes. Each corrupted write
is counted in ``INJECTED``. Every write that is not ignored counts toward
P, including writes to a bank that is not ready and writes that overflow.

8. APB4 registers
=================

8.1 Access
----------

The APB4 slave has a 12-bit address and 32-bit data. ``apb_pstrb`` enables
bytes of a write and ``apb_pprot`` is ignored. The ID register is answered
in ``ck_apb`` with no wait state. Every other register lives in ``ck_core``
and is reached through a request and acknowledge handshake, so its access
takes wait states. An access to an unmapped address, or a write to a
read-only register, completes with ``apb_pslverr`` and has no effect. While
the core domain is in reset, an access to a core register completes with
``apb_pslverr`` and ``apb_prdata`` of zero, and an access whose setup phase
was sampled before a core reset is never performed after it, however short
the reset and wherever it falls in the ``ck_apb`` cycle. After ``rst_core_n`` rises, a setup
phase sampled before edge 4 of ``ck_apb``, counted as in section 2.1,
completes with ``apb_pslverr``. A read of CLEAR returns zero, and
``apb_paddr[1:0]`` is ignored.

8.2 Register map
----------------

The registers are listed in the following table, where c is the channel and
b the bank. Fields not named read as zero.

=================  ===============  ======  ==============================================
Offset             Name             Access  Fields (reset value)
=================  ===============  ======  ==============================================
0x000              ID               RO      0x47444D01
0x004              STATUS           RO      [0] core out of reset, [1] link up
0x008              WINDOW           RW      [6:0] W (16)
0x00C              TRCD             RW      [10:0] tRCD (1200)
0x010              TBANK            RW      [5:0] tRP (12), [14:8] tRAS (24),
                                            [18:16] tCCDL (2), [27:24] tWRM (4)
0x014              INJECT           RW      [0] enable (0), [15:8] P (0), [23:16] B (0),
                                            [27:24] channel mask (0xF)
0x018              CLEAR            WO      [0] write 1 to clear every counter
0x01C              LINKERR          RO      [15:0] discarded link messages
0x100 + 0x20 c     VIOL             RO      [15:0] violations
0x104 + 0x20 c     NOTREADY         RO      [15:0] not-ready column commands
0x108 + 0x20 c     OVERFLOW         RO      [15:0] staging overflows
0x10C + 0x20 c     INJECTED         RO      [15:0] corrupted writes
0x110 + 0x20 c     STAGE_OCCUPANCY  RO      [7:0] entries in use
0x200 + 0x40 c     ROWSTATE         RO      [11:0] resident row, [14:12] state
+ 4 b
=================  ===============  ======  ==============================================

ROWSTATE encodes empty as 0, loading 1, ready 2, dirty 3 and unloading 4.
A new value of a RW field reaches each partition through two registers, so
it is used by every command checked from the third cycle after the core
applies it.

9. Scan
=======

Both levels declare ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``.
The partition has 4 chains. The top passes chain i of channel c to
``scan_in[4c+i]`` and ``scan_out[4c+i]``, and has its own chains on bits 16
and 17 (``ck_core``), 18 (``ck_host``) and 19 (``ck_apb``). In the RTL the
scan outputs are zero until the chains are stitched.
