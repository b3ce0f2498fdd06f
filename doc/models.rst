==============================
Ohio-GDM Protocol Models
==============================

1. Purpose and method
=====================

The staging, replay, commit and row load and unload rules of Ohio-GDM were
model-checked before the staging RTL was written. Two Murphi models cover
them. ``model/messages.m`` checks the messages between the controller, staging,
the row table, the load and unload engine and the emulator, with a message
that a state does not expect treated as an error. ``model/pipeline.m``
checks the staging and resident-row port cycle by cycle, with its tables and
only the stalls and bypasses that sections 5 and 6 of the Ohio-GDM Interface
Specification state.

Both models are explicit-state checked with rumur 2025.02.02 (Debian package
``rumur``). The generated verifier is compiled with ``gcc -O2 -mcx16`` and runs
on 4 threads. ``make model`` builds and runs every configuration through
``model/check.sh`` outside CI. A configuration passes only when it ends with
the expected outcome within 300 s, so a time-out, a build error or a
different error is a failure. Fields that a state does not use are undefined
so that they do not multiply the states.

Each rule that a model settled is a constant in the model. Setting it to its
old value gives back the counterexample that it fixes, and ``make model``
runs those configurations as well and expects the named error.

2. Message model
================

2.1 Sizes
---------

The model runs at the smallest size at which requests meet, given in the
following table.

======================  =========  =============================================
Item                    Size       Reason
======================  =========  =============================================
Channels, bank groups   1, 1       both banks share one macro
Banks                   2          one bank swaps while the other is used
Rows a bank             2          a swap needs another row
Columns                 2          a load can be partly written
Byte lanes              2          masked writes and folds
Data values             2          lane 0 of bank 0, column 0 only
Staging depth           3          poisoned write between two clean ones
Receive FIFO places     2          8 in the design
Emulator FIFO places    1
Controller commands     6          ACT, PRE, WR, WRM, corrupted WR, any order
Resets                  2          core or host, at any point
======================  =========  =============================================

Banks, columns and lanes are symmetric in the model, so a single byte carries
a data value and every other byte is written as 0. Commands may come at any
time. Window close, engine steps, link beats and credits are separate
atomic steps, so every interleaving of them is explored.

2.2 Properties
--------------

The following properties are checked in every reachable state.

=============================================  ===================================================
Property                                       Meaning
=============================================  ===================================================
Read returns the youngest clean write          a read of a ready bank merges the youngest clean
                                               match over the resident word and equals the
                                               reference image
No write lost or duplicated                    staging, the resident row and the emulator's image
                                               together hold the reference image of every row
Clean row equals the image                     a bank in state ready matches the emulator's row
Resident row never partly loaded               ready, dirty or unloading implies every macro word
                                               belongs to the resident row
Staging entries belong to the resident row     no clean entry commits into another row
Credits within places                          neither end holds more credits than the other
                                               end's FIFO places, and no FIFO overflows
Unexpected message                             every message is checked against the state
                                               that takes it
Drains once the controller stops               from every state the link comes up with full
                                               credits, staging empties and every open bank
                                               becomes ready (no deadlock or livelock)
=============================================  ===================================================

The reference image follows every clean write. A core reset loses staging
and modified rows, as section 2.2 of the specification states, so the
reference is taken again from the emulator's image when RESTART_ACK arrives.

2.3 Left out
------------

Cycle timing, the window length and timing violations are not modelled, so
any order of window close and commands is allowed, which includes every
timed order. Controller replay is a clean write of the same bytes, which the
free choice of writes already covers. Overflow, the APB interface, EDC and
DBI are outside the model. Round-robin selection of banks is replaced by any
choice. Runs are bounded to 6 commands and 2 resets.

3. Pipeline model
=================

3.1 Timing
----------

The model follows the partition pipeline. Stage k of a command is cycle n+k
for a command word in cycle n. The following table gives the stages that the
model keeps.

=====  ===============================================================
Stage  Action
=====  ===============================================================
n+3    tag compare against the registered tags, allocation at the end
n+5    retire of the fold source
n+6    staging read port claimed by a hit or fold, read address of RD
n+7    staging and resident-row macros sample
n+9    merge, forwarding history h0 to h2, read data checked
n+10   staging macro write
=====  ===============================================================

Commits are modelled from the issue of the oldest due entry to its free. The
staging read is sampled one cycle after issue and enters the commit queue
one cycle later. A full commit takes one write slot. A masked commit reads
the row word, merges two cycles later and writes in the third. Each macro
serves a read launched at n+6 first, then a load or unload access, then
commits. ``rr_wdata`` carries one commit write a cycle. An entry is freed
in the cycle after its commit write and stays visible until then.

3.2 Sizes and scaling
---------------------

The scaled model keeps every pipeline distance of the design and shrinks the
number of entries, macros and addresses, as given in the following table.

=========================  ==================  ====================================
Item                       Model               Design
=========================  ==================  ====================================
Macros (bank groups)       2                   4
Addresses                  3, and new ones     16 banks x 64 columns
tCCDL, tWRM                2, 4                2, 4 (minimum)
Load or unload access      1 in 8 cycles       1 in 8 cycles
Forwarding history         3                   3
Window W                   8 (1 for flow)      8 to D - 16
Margin M                   12                  16
Depth D                    3, 2, or W + M      64
=========================  ==================  ====================================

The margin is a number of cycles, not a share of the depth. It is the worst
delay from the close of a window to the free of the entry, set by the commit
latency (4 cycles for a full write, 7 for a masked one) and by the slots that
reads, masked merges and the load access take from a macro. Two macros at
tCCDL 2 carry the same load per macro as four, and the write bus is shared
in both, so the margin carries over in cycles, and D = W + M in the model
as D = W + 16 in the design. The window cannot shrink below 7 (section 5),
so a depth of 6 cannot hold a window and its margin. Traffic with hits runs
at W = 8 and D = 20. Traffic without hits runs at W = 1 and D = 13, because
there a window is only a delay and nothing reads a staged word. The model
measured a worst margin of 12 (a margin of 11 overflows), within the 16 of the
specification.

3.3 Traffic
-----------

The following table lists the traffic of each configuration. Sustained
traffic is one column command in every cycle at legal tCCDL and tWRM, with
load or unload requests at any legal time.

=====================  ===============================================================
Configuration          Traffic
=====================  ===============================================================
random                 4 commands with gaps of up to 3 cycles (RD, WR, WRM of either
                       lane and corrupted WR on the tracked address, RD, WR and WRM on
                       another word of its macro, RD and WR on the other macro) and
                       one load access, at depth 3
sparse                 3 such commands with gaps of up to 12 cycles, at depth 2
new writes             WR and WRM to new addresses
full writes            WR to new addresses
same address           one write to a new address, then WR and WRM to one address of
                       each bank group at tCCDL
read hits              6 writes, then read hits in every cycle
writes and reads       WR to new or reused addresses and read hits in turn
=====================  ===============================================================

3.4 Properties
--------------

The following properties are checked.

=====================================  ==============================================
Property                               Meaning
=====================================  ==============================================
Read returns the youngest clean write  every read of the tracked byte, at any
                                       distance from its writes
Forwarded and staged words             a hit takes the word of the entry it selected,
                                       from the history or the macro
Commit reads its own word              the staging word read for a commit was written
                                       by that entry
Retire hits the selected entry         a retire never lands on a later allocation
Commit written once                    no commit is written twice
Row holds the youngest clean write     once staging drains (no lost or duplicated
                                       commit, commits to one word in age order)
No overflow, occupancy within W + M    under sustained traffic with W at its maximum
Commit within the margin               at most M cycles after the window closes, not
                                       counting cycles in which a hit or fold holds
                                       the staging read port
=====================================  ==============================================

3.5 Left out
------------

Bank state, PRE, ACT and old-row marking are covered by the message model
only, as is the timing between ``row_old_busy``, ``row_open`` and the start of
a swap in the top. Only lane 0 of one address carries data, and the load
and unload accesses take slots but carry no data. A clean write's own
burst, DBI, EDC and error injection timing are not modelled, and poisoning
is a free choice. Sustained traffic without hits runs with a window of 1.
Random traffic is limited to 4 commands, or to 3 with long gaps. Four bank
groups are not modelled, so a stream in which each of four bank groups hits
an entry 4 or more cycles older in turn is unchecked.

4. Results
==========

The last ``make model`` run gave the results in the following table. Run
times are those of the verifier on 4 threads, without the rumur and gcc
steps, and the whole target took about 12 minutes.

==============================  ===========  ========  ===========================================
Configuration                   States       Time (s)  Outcome
==============================  ===========  ========  ===========================================
messages                        8,202,590    150       no error
pipeline_random                 41,130,959   194       no error
pipeline_sparse                 4,274,522    19        no error
pipeline_new_writes             4,373,989    58        no error, M = 12
pipeline_full_writes            1,737        0         no error, M = 12
pipeline_same_address           250,083      3         no error, M = 12
pipeline_read_hits              3,473        0         no error, M = 12
pipeline_writes_and_reads       267,819      3         no error, M = 12
messages_ready_at_act           88,544       0         read returns the youngest clean write
messages_credit_in_restart      109,453      0         emulator holds more credits than places
messages_framing_lost           28,633       0         RESTART_ACK before RESTART
messages_second_restart         517          0         RESTART_ACK before RESTART
messages_message_cut            8,201,926    157       drains once the controller stops
pipeline_window_6               46,509       0         commit read a word before it was written
pipeline_retire_after_free      262,306      1         retire of an entry freed and allocated again
pipeline_fold_claims            21,325       0         overflow under sustained traffic
pipeline_age_order              2,339,617    34        overflow with a margin of 16
pipeline_margin_11              486,979      6         overflow with a margin of 11
==============================  ===========  ========  ===========================================

The counterexample configurations pass when they report the error named in
the last column, with the rule of section 5 that fixes it turned off. Their
state counts change from run to run, because the threads reach the error in
a different order.

5. Findings and rules decided
=============================

5.1 Message model
-----------------

Every counterexample below is a testbench case in ``tests/cases`` and
changes a rule of the specification, given in the following table.

============================  ===========================================  ==========================================
Counterexample                Case                                         Rule
============================  ===========================================  ==========================================
messages_ready_at_act         WR staged, PRE, ACT to the same resident     a bank is not ready while
                              row, RD returns the row word without the     ``row_old_busy`` is set
                              write (model_pre_act_same_row)
messages_credit_in_restart    late LOAD_DATA beats discarded after a core  no credit from the reset until RESTART_ACK
                              reset return credits that the emulator       is taken, and a discarded beat returns
                              counts after forgetting its old ones         none (model_restart_credits)
messages_framing_lost         a data beat whose top byte is 0x03 is taken  the link input in ``ck_host`` keeps
                              as RESTART_ACK after a core reset            message framing through a core reset
                                                                           (model_restart_framing)
messages_second_restart       a second core reset sends a second RESTART,  a core reset while the link restarts sends
                              the first RESTART_ACK answers it             no new RESTART (model_restart_twice)
messages_message_cut          the emulator aborts LOAD_DATA on RESTART,    the emulator finishes a started message,
                              the device counts RESTART_ACK as data and    without credits, before RESTART_ACK
                              never comes up                               (model_restart_mid_message)
============================  ===========================================  ==========================================

The specification left the following points open, and the model fixed them
as given here:

- RESTART_ACK is sent without a credit, like RESTART. The device takes it at
  the link input. The emulator keeps one receive place for RESTART.
- The emulator writes an UNLOAD into its image only once its last data beat
  has arrived, then sends UNLOAD_ACK.
- After UNLOAD_ACK the bank is ready (clean) with the unloaded row. The load
  that follows is for the bank's open row at that time, and none is made when
  the bank is closed or open on the resident row.
- The row table records the row it requested as resident, so a load
  finishes as a clean row even when the open row changed meanwhile.

5.2 Pipeline model
------------------

The counterexamples of the pipeline model and the rules that fix them are
given in the following table.

============================  ===========================================  ==========================================
Counterexample                Case                                         Rule
============================  ===========================================  ==========================================
pipeline_fold_claims          one write to a new address, then same-       a hit or fold of an entry 1 to 3 commands
                              address writes at tCCDL in two bank groups,  older takes the forwarding history and
                              each fold claims the staging read port, the  claims no staging read, and a WR retires
                              older entry is never issued, staging         its match without reading it
                              overflows                                    (model_fold_claims)
pipeline_retire_after_free    F folds S in the last cycle S is visible, S  a pending retire is dropped when its
                              is freed, Z takes its place, F's retire at   target is freed first
                              n+5 retires Z and Z is lost                  (model_retire_after_free)
pipeline_age_order            sustained writes to new addresses with       commits keep age order on each macro
                              masked writes and a swap, a commit waiting   only, and the write bus goes to the
                              for its macro idles the shared write bus,    oldest commit that can write
                              each lost cycle is kept, staging overflows   (model_commit_order)
                              even with a margin of 16
pipeline_window_6             with a window of 6 a commit samples the      the window in use is at least 7 cycles,
                              staging word before the entry is written     and the minimum of 8 leaves one
                                                                           (model_window_minimum)
============================  ===========================================  ==========================================

Sustained read hits take the staging read port in every cycle, and no
commit is issued while they last. Occupancy does not grow, because reads
allocate nothing, but the delay of section 5.5 does not hold as written. The
model checks the bound of 12 cycles with the cycles held by hits or folds
left out, and section 5.5 is to state it that way (model_read_hit_stream).

The model also confirmed the following rules as written:

- a forwarding history of 3, because a write 3 cycles older is written on
  the edge on which the younger read samples
- visibility until the cycle after the commit write
- youngest match only, also with a poisoned write between two clean ones.

It fixed two details. The youngest match is selected relative to the
allocation pointer registered with the match vector, and one entry freed a
cycle is enough.

6. Unchecked
============

The following points were not model-checked:

- Four bank groups. A stream in which the bank groups in turn read or
  fold-write entries 4 or more cycles older can hold the staging read port
  in every cycle while masked writes allocate, which would overflow. It
  needs more addresses than the model can carry within 300 s, and a run with
  two addresses in one bank group did not finish.
- Random traffic beyond 4 commands, and sustained traffic that mixes every
  class at once.
- The timing of ``row_old_busy`` and ``row_wr`` against the swap decision in
  the top.
