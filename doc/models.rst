==============================
Ohio-GDM Protocol Models
==============================

1. Purpose and method
=====================

Two Murphi models cover the staging, replay, commit and row load and unload
rules of Ohio-GDM. ``model/messages.m`` checks the messages between the
controller, staging, the row table, the load and unload engine, the host
link and the emulator, with a message that a state does not expect treated
as an error. ``model/pipeline.m`` checks the staging and resident-row port
cycle by cycle, with only the stalls and bypasses that sections 5 and 6 of
the Ohio-GDM Interface Specification state and that ``gdm_staging`` and
``gdm_rr_port`` implement.

The first version of the staging RTL was written while the pipeline model
was being built, and it was checked against the model's findings
afterwards. Both models follow the current specification and RTL, which
means repeated RESTARTs with sequence numbers and UNLOAD_END on the link,
and full-word commits in staging.

Both models are explicit-state checked with rumur 2025.02.02 (Debian package
``rumur``). The generated verifier is compiled with ``gcc -O2 -mcx16`` and runs
on 4 threads. ``make -f model/model.mk model`` builds and runs every
configuration through ``model/check.sh`` outside CI. A configuration passes
only when it ends with the expected outcome within 300 s, so a time-out, a
build error or a different error is a failure. Fields that a state does not
use are undefined so that they do not multiply the states.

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
Columns                 2          a load or unload can be cut part way
Byte lanes              2          masked writes and folds
Data values             2          lane 0 of bank 0, column 0 only
Staging depth           3          poisoned write between two clean ones
Receive FIFO places     2          8 in the design
Emulator FIFO places    1, and 3   1 for credited beats, 1 for every RESTART
                                   of a run
Controller commands     5          ACT, PRE, WR, WRM, corrupted WR, any order
Resets                  2          core or host, at any point
RESTART numbers         3          counted modulo resets + 1
======================  =========  =============================================

Banks, columns and lanes are symmetric in the model, so a single byte carries
a data value and every other byte is written as 0. Commands may come at any
time. Window close, engine steps, link beats and credits are separate
atomic steps, so every interleaving of them is explored.

A run sends at most one RESTART at power-up and one for each reset, and a
host reset clears every RESTART and acknowledgement in flight. Numbers
counted modulo 3 therefore never repeat within a run, and the model's
comparison gives the same result as the 8-bit comparison of the design.

2.2 Restart
-----------

After a core or host reset the device completes any message that it had
started to send with filler beats of zero, each against a credit that it
still holds, and then sends RESTART with the next sequence number. A reset
that finds the link restarting sends another RESTART in the same way. The
device counts credits across a core reset while the cut message still needs
filler, ignores them from RESTART until RESTART_ACK, and takes only the
RESTART_ACK that returns its latest number. A host reset also resets the
emulator's end, the framing and the number, which then starts again at 0.

The engine sends UNLOAD_END after the last data beat of a complete UNLOAD.
The emulator writes an UNLOAD into its image only on UNLOAD_END, so an
UNLOAD that was completed with filler is discarded when RESTART follows it.
The emulator answers a RESTART before it takes the next beat, finishes a
LOAD_DATA that it had started, and returns the number of the RESTART that
it answers.

2.3 Properties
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
Link up only once every RESTART is answered    while the link is up, the emulator holds no RESTART
                                               that it has not answered
Image takes no filler beat                     the emulator never writes a filler beat into its
                                               image
Unexpected message                             every message is checked against the state
                                               that takes it
Drains once the controller stops               from every state the link comes up with full
                                               credits, staging empties and every open bank
                                               becomes ready (no deadlock or livelock)
=============================================  ===================================================

The reference image follows every clean write. A core reset loses staging
and modified rows (Ohio-GDM Interface Specification, section 2.2), so the
reference is taken again from the emulator's image when RESTART_ACK arrives.

2.4 Left out
------------

Cycle timing, the window length and timing violations are not modelled, so
any order of window close and commands is allowed, which includes every
timed order. Controller replay is a clean write of the same bytes, which the
free choice of writes already covers. Overflow, the APB interface, EDC and
DBI are outside the model. Round-robin selection of banks is replaced by any
choice. ``make model`` bounds runs to 5 commands and 2 resets. A run with 6
commands found no error in 13,291,822 states and 283 s, which is too close to
the limit of 300 s for the regular target.

3. Pipeline model
=================

3.1 Timing
----------

The model follows the partition pipeline. Stage k of a command is cycle n+k
for a command word in cycle n. The following table gives the stages that the
model keeps.

=====  =====================================================================
Stage  Action
=====  =====================================================================
n+3    tag compare against the registered tags, allocation at the end
n+5    retire of the fold source
n+6    staging read port claimed by a hit or fold, read address of RD and WRM
n+7    staging macro samples, resident-row macro samples for RD and WRM
n+9    merge, forwarding history h0 to h2, read data checked
n+10   staging macro write
=====  =====================================================================

A WRM reads its row word in its own read slot at n+7, as a RD does. Its
merge lays the new bytes over the fold source, or over the row word when it
folds nothing, so every staged entry holds a full word and every commit is
one macro write. Commits are modelled from the issue of the oldest due entry
to its free. The staging read is sampled one cycle after issue and enters
the commit queue one cycle later. The queue has 4 places, and a commit is
issued only while fewer than 4 are in flight between issue and write. Each
macro serves a read first, then commits, then a load or unload access.
``rr_wdata`` carries one commit write a cycle, which goes to the oldest
commit whose macro is free, so commits keep age order on each macro. An
entry is freed in the cycle after its commit write and stays visible until
then. A load or unload request is held until a macro cycle is left for it,
and its wait is counted.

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
Load or unload requests    8 cycles apart      8 cycles apart
Load or unload wait        8 (4 for flow)      2(W + F) + 12
Forwarding history         3                   3
Commit queue               4                   4
Window W                   8 (1 for flow)      8 to 32
Margin M                   6                   S, 16 at W = 32
Depth D                    3, 2, or W + M      48
=========================  ==================  ====================================

The margin is a number of cycles, not a share of the depth. It is the worst
delay from the close of a window to the free of the entry, set by the commit
latency, by the slots that reads and WRM reads take from a macro and by the
shared write bus. A load or unload access takes no slot that a commit asks
for. Two macros at tCCDL 2 carry the same load per macro as four, and
the write bus is shared in both, so the margin carries over in cycles, and
D = W + M in the model as D = W + S in the design at its largest window. The window cannot shrink
below 7 (section 5), so a depth of 6 cannot hold a window and its margin.
Traffic with hits runs at W = 8 and D = 14. Traffic without hits runs at
W = 1 and D = 7, because there a window is only a delay and nothing reads a
staged word, and once more at W = 8 for the wait of a load or unload access,
which grows with the window. The worst margin measured is 6 cycles (a margin
of 5 overflows), within the 16 that the specification gives the design at
the depth of 48. The worst wait of a
load or unload access is 4 cycles at W = 1 and 8 cycles at W = 8 (a bound of
7 fails), within the design's bound of 2(W + F) + 12 cycles.

3.3 Traffic
-----------

The following table lists the traffic of each configuration. Sustained
traffic is one column command in every cycle at legal tCCDL and tWRM, with
load or unload requests at any legal time unless stated.

=====================  ===============================================================
Configuration          Traffic
=====================  ===============================================================
random                 4 commands with gaps of up to 3 cycles (RD, WR, WRM of either
                       lane and corrupted WR on the tracked address, RD, WR and WRM on
                       another word of its macro, RD and WR on the other macro) and
                       one load access, at depth 3
sparse                 3 such commands with gaps of up to 12 cycles, at depth 2
new writes             WR and WRM to new addresses, without load or unload requests
full writes            WR to new addresses
same address           one write to a new address, then WR and WRM to one address of
                       each bank group at tCCDL
read hits              6 writes, then read hits in every cycle
writes and reads       WR to new or reused addresses and read hits in turn
masked swap            WR and WRM to new addresses, with load or unload requests
mixed                  RD that misses, WR and WRM to new addresses, in any legal order,
                       with load or unload requests
mixed window           the same without WRM, at W = 8
claims 16, claims 32   a window of WR to new addresses, then WRM folds at the claim
                       limit (3 in 16 cycles) with WR to new addresses between them,
                       at W = 16 and W = 32, without load or unload requests
retired runs           in every 16 cycles, WR to three tracked words, the same WRs
                       again, which retire the first three, and WR to new addresses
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
Commit queue never overflows           at most 4 commits between issue and write
Row holds the youngest clean write     once staging drains (no lost or duplicated
                                       commit, commits to one word in age order,
                                       and no stale row word in a full commit)
No overflow, occupancy within W + M    under sustained traffic with W at its maximum
Commit within the margin               at most M cycles after the window closes,
                                       claimed cycles included, except in the hit
                                       runs, which break the claim limit
Load or unload wait within its bound   a held request is served within the
                                       configured number of cycles under sustained
                                       traffic
=====================================  ==============================================

3.5 Left out
------------

Bank state, PRE, ACT and old-row marking are covered by the message model
only, as is the timing between ``row_old_busy``, ``row_open`` and the start of
a swap in the top. Only lane 0 of one address carries data, and the load
and unload accesses take slots but carry no data. A clean write's own
burst, DBI, EDC and error injection timing are not modelled, and poisoning
is a free choice. Sustained traffic without hits runs with a window of 1,
and the mixed traffic once more at a window of 8 without WRMs, because with
them it does not finish within 300 s. Random traffic is limited to 4
commands, or to 3 with long gaps. Four bank groups are not modelled, so a
stream in which each of four bank groups hits an entry 4 or more cycles
older in turn is unchecked. Streams that break the claim limit of the
Ohio-GDM Interface Specification, section 5.5, are not generated, except
read hits alone, which allocate nothing.

The model drops every due retired or poisoned entry ahead of the oldest due
clean one and issues that one in a cycle, as ``gdm_staging`` does. It frees
one entry a cycle, or two in the claim and retired-run configurations as the
RTL does, and writes a commit in the cycle in which it is chosen, while
``gdm_rr_port`` chooses each access two cycles ahead of its slot. The choice
ahead is not checked. The model has no ``WINDOW`` write, so a change of the
window in mid-traffic is covered by the bench only.

4. Results
==========

One run of ``make model MODEL_THREADS=3`` on the committed models gave the
results in the following table, every row included. Run times are those of
the verifier, without the rumur and gcc steps, and the whole target took
652 s. Every configuration ended with its expected outcome, and every
counterexample still reports its error.

==============================  ===========  ========  ===========================================
Configuration                   States       Time (s)  Outcome
==============================  ===========  ========  ===========================================
messages                          4,087,688        87  no error
pipeline_random                  21,652,737       146  no error
pipeline_sparse                   1,850,403        12  no error
pipeline_new_writes                   1,853         0  no error, M = 6
pipeline_full_writes                    421         0  no error, M = 6
pipeline_same_address                28,767         1  no error, M = 6
pipeline_read_hits                    2,151         0  no error, M = 6
pipeline_writes_and_reads           122,473         2  no error, M = 6
pipeline_masked_swap                 20,933         1  no error, M = 6, wait within 4
pipeline_mixed                    3,704,187        74  no error, M = 6, wait within 4
pipeline_mixed_window             5,965,661        99  no error, M = 6, wait within 8
pipeline_claims_16                      457         0  no error, M = 9, claimed cycles counted
pipeline_claims_32                      749         0  no error, M = 11, claimed cycles counted
pipeline_retired_runs                   226         0  no error, M = 5
messages_ready_at_act               152,696         1  read returns the youngest clean write
messages_credit_in_restart          336,520         2  emulator holds more credits than device places
messages_framing_lost               107,077         0  link up only once every RESTART is answered
messages_stale_ack                      998         0  link up only once every RESTART is answered
messages_image_on_data              870,552         6  image takes a filler beat
messages_message_cut              4,085,556        89  drains once the controller stops
pipeline_window_6                   427,955         2  commit read a word before its entry was written
pipeline_retire_after_free          218,568         1  retire of an entry freed and allocated again
pipeline_fold_claims                  4,698         0  overflow under sustained traffic
pipeline_age_order                  135,594         1  overflow under sustained traffic
pipeline_load_first                 374,250         5  overflow under sustained traffic
pipeline_margin_5                       511         0  overflow under sustained traffic
pipeline_claims_8                        66         0  overflow under sustained traffic
pipeline_claims_margin_8                 59         0  overflow under sustained traffic
pipeline_retired_margin_4                13         0  overflow under sustained traffic
pipeline_load_wait_7                816,589        10  load or unload access waits longer than its bound
==============================  ===========  ========  ===========================================

The counterexample configurations pass when they report the error named in
the last column, with the rule of section 5 that fixes it turned off.
``pipeline_margin_5`` and ``pipeline_load_wait_7`` instead set the margin and
the bound on the wait one below the worst figures measured, so that both
properties are seen to fail. State counts of counterexamples change from run
to run, because the threads reach the error in a different order.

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
messages_framing_lost         a data beat whose top byte is 0x03 and       the link input in ``ck_host`` keeps
                              whose low byte matches the number is taken   message framing through a core reset
                              as RESTART_ACK after a core reset, and the   (model_restart_framing)
                              link is up before the emulator has seen
                              RESTART
messages_stale_ack            a second reset sends RESTART 1 while the     the device takes only the RESTART_ACK
                              emulator answers RESTART 0, the device       that returns its latest number
                              takes RESTART_ACK 0 and is up while          (model_restart_stale_ack)
                              RESTART 1 is unanswered
messages_image_on_data        a core reset cuts an UNLOAD, the device      the emulator writes an UNLOAD into its
                              completes it with filler, and an emulator    image only on UNLOAD_END, which follows
                              that writes at the last data beat takes      only a complete UNLOAD
                              the filler into its image                    (model_restart_mid_unload)
messages_message_cut          the emulator aborts LOAD_DATA on RESTART,    the emulator finishes a started message,
                              the device counts RESTART_ACK as data and    without credits, before RESTART_ACK
                              never comes up                               (model_restart_mid_message)
============================  ===========================================  ==========================================

A stale RESTART_ACK that the device takes brings the link up while the
emulator still has a RESTART to answer. The emulator then forgets the
credits that the device has just given it, and its later RESTART_ACK
reaches a link that is up. The sequence number closes this for any number
of resets.

The specification left the following points open, and the model fixed them
as given here:

- RESTART_ACK is sent without a credit, like RESTART. The device takes it at
  the link input.
- The emulator needs a receive place for every RESTART that can be
  outstanding, or must take RESTART without a place, because the device
  sends a RESTART for every reset. It answers a RESTART before it takes the
  next beat.
- Credits that reach the device between RESTART and RESTART_ACK are not
  counted, and those that reach it before RESTART are counted only while
  filler is still to be sent.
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
pipeline_age_order            sustained writes to new addresses with a     commits keep age order on each macro
                              swap, a commit waiting for the load access   only, and the write bus goes to the
                              idles the shared write bus, each lost cycle  oldest commit that can write
                              is kept, staging overflows even with a       (model_commit_order)
                              margin of 16
pipeline_load_first           WR and WRM to new addresses alternating two  a commit takes its macro before a load
                              bank groups during a swap, a load access on  or unload access, which takes the
                              one macro and a WRM read on the other leave  cycles that reads and commits leave
                              the write bus idle, at one write a cycle     (model_commit_first)
                              the lost cycle is never made up, staging
                              overflows even with a margin of 16
pipeline_window_6             with a window of 6 a commit samples the      the window in use is at least 7 cycles,
                              staging word before the entry is written     and the minimum of 8 leaves one
                                                                           (model_window_minimum)
============================  ===========================================  ==========================================

Full-word commits are checked with the same properties as the masked
commits that the model had before. No commit writes a stale row word, because every older entry
of the same word that can still reach the macro is visible at the WRM's
compare, and the WRM then takes that entry's full word in place of the row
word. The worst margin fell from 12 cycles to 7, because a commit no longer
reads and merges its row word.

With the load or unload access served before commits, the write bus idles
under WR and WRM in every cycle during a swap, and the lost cycle is never
made up, whatever the margin (``pipeline_load_first``). With commits first,
the same traffic needs a margin of 6, as it does without any swap, and the
access waits at most 3 cycles. ``pipeline_age_order`` now needs both rules
off: with commits first, age order over all commits no longer overflows the
model's traffic, but the design keeps age order on each macro only.

Sustained read hits take the staging read port in every cycle, and no
commit is issued while they last. Occupancy does not grow, because reads
allocate nothing. Such runs break the claim limit, so their configurations
check the margin with the claimed cycles left out (model_read_hit_stream).

Every other configuration counts the claimed cycles in the margin. A window
of writes to new addresses followed by folds at 8 claims in 16 cycles leaves
a backlog of due entries that a write in every free cycle never drains, so
the model overflows a depth of 48 at W = 32 (``pipeline_claims_8``). At the
claim limit of 3 in 16 the same stream needs a margin of 9 at W = 16 and 11
at W = 32, and one less overflows (``pipeline_claims_margin_8``). A run of
three retired entries among writes in every cycle needs a margin of 5 at
W = 8 (``pipeline_retired_margin_4`` overflows with 4). With one drop a
cycle the model needs the same margin for that stream, because two
bank groups cannot carry the four retired entries in a row of the case that
failed on four groups, so that case is covered by the bench.

The model also confirmed the following rules as written:

- a forwarding history of 3, because a write 3 cycles older is written on
  the edge on which the younger read samples
- visibility until the cycle after the commit write
- youngest match only, also with a poisoned write between two clean ones
- a commit queue of 4 places.

It fixed two details. The youngest match is selected relative to the
allocation pointer registered with the match vector, and one entry freed a
cycle is enough.

5.3 Bench steps seen to fail
----------------------------

Two bench steps of the overflow run and four of the staging run were run on
inputs that they must fail on, with the outcomes in the following table. The
staging changes were made in scratch copies of ``gdm_staging`` outside the
repository.

========================  ======================================  ==============================================
Step                      Bad input                               Outcome
========================  ======================================  ==============================================
claims at the limit       ``+claims=8``, a fold in every second   BENCH FAIL, ``OVERFLOW`` at 8 on every channel
after a burst             cycle
claims at the limit       staging that drops one retired or       BENCH FAIL, ``OVERFLOW`` at 52 on every channel
after a burst             poisoned entry a cycle                  and wrong read data
runs of retired entries   the same staging, with or without the   no error of its own, ``OVERFLOW`` unchanged and
                          WRM folds of the step                   ``STAGE_OCCUPANCY`` within 40
runs of retired entries   staging that drops one entry a cycle,   occupancy assertion of ``gdm_staging`` fails
                          only in a free port cycle               in the step
due drops across the      issue that misses entry 9 of a due      BENCH FAIL, the clean entry after the drops is
staging wrap, runs of 23  range across the wrap                   never committed, 40 read errors
due drops across the      issue that finds no lower entry at      BENCH FAIL, as above
staging wrap, runs of 23  entry 5 when it follows the wrap
due drops across the      issue of entry 1 in place of a clean    no error, the dropped entry's commit into a
staging wrap, runs of 23  entry 5 after the wrap                  closed bank is not seen on its resident row
due drops across the      due range across the wrap from due      no error, the run of drops is not due in front
staging wrap, runs of 29  index 29 to 31 that ends before entry   of the issue pointer when the reads stop
                          28
due drops around all of   the same due range                      BENCH FAIL, the last entry of the pass is never
staging                                                           committed, 40 read errors
due drops around all of   issue that finds no lower entry at      BENCH FAIL, as above
staging                   entry 31
due drops around all of   free pointer of channel 3 that steps    BENCH FAIL, ``OVERFLOW`` of channel 3 at 28
staging                   from 92 to 0 in a double free           where 0 is expected
due drops around all of   issue of entry 41 in place of a clean   no error, the extra commit is a retired WRM to
staging                   entry 45 below the issue index          entry 45's address, overwritten by its commit
fold sources retired as   issue that ignores a retire of entry    BENCH FAIL, the completion of the extra commit
they are passed           29 in the same cycle                    retires the last WRM, 36 read errors
========================  ======================================  ==============================================

The step of retired runs was given WRMs in slots 8, 10 and 12 of every 16
cycles that fold the entry four commands older, at the claim limit, so that
seven entries are dropped in every 16 cycles. It still cannot fail on a
staging that drops one entry in any cycle. With one column command a cycle
every allocation costs such a staging one cycle, a drop or a commit, and a
cycle claimed by a hit can still take a drop, so it keeps up with every
legal stream that starts from an empty staging. That weakness stays, and
only the step of claims after a burst, whose backlog is built beforehand,
catches such a staging.

The step of due drops across the staging wrap parks the issue pointer on a
clean entry with read hits, so that a run of poisoned entries that ends past
the wrap comes due in front of it. The runs of 29 drops did not fail on the
bad due range that ends before entry 28. Their 31 writes take nearly the
whole largest window, and the first entry's window can close before the
first read hit claims the port, so the run does not come due at once. The
step of due drops around all of staging starts its read hits 28 cycles after
the clean entry, since a window closes 35 cycles after the command, and
fails on that bad due range. The issue of entry 1 in place of entry 5 and of
entry 41 in place of entry 45 stay unchecked. A poisoned write is never
written to the macro, so a commit of a drop repeats the word of the last
clean write to its place, and a commit of a retired WRM is overwritten by
the commit of the WRM that retired it.

6. Unchecked
============

The following points were not model-checked:

- Four bank groups. A stream in which the bank groups in turn read or
  fold-write entries 4 or more cycles older can hold the staging read port
  in every cycle while masked writes allocate, which overflows. The claim
  limit of the Ohio-GDM Interface Specification, section 5.5, excludes it,
  and it needs more addresses than the model can carry within 300 s.
- The wait of a load or unload access at the design's windows. The model
  measures it at windows of 1 and 8 only, and the design's bound of
  2(W + 16) + 12 cycles is derived by hand.
- Random traffic beyond 4 commands, messages beyond 5 commands in the
  regular target, and sustained traffic that mixes every class at once.
- A write of ``WINDOW`` under traffic, the fix of finding R3-3 of the
  Ohio-GDM Design Review. The model has no ``WINDOW`` write, so no model
  run covers that fix, and only the bench step "WINDOW written from 32 to 8
  under writes" checks it.
- The swap time under traffic to the swapping bank's group, finding R3-4.
  No model run covers it. The bench measures one swap, which took 1,998
  cycles from ACT to ready against the stated worst of 15,000, and that
  worst figure is derived by hand.
- The timing of ``row_old_busy`` and ``row_wr`` against the swap decision in
  the top.
- The RTL's choice of a macro access two cycles ahead of its slot, its two
  frees a cycle, and a drop and an issue in one cycle.
- Wrap of the 8-bit RESTART number, which needs 256 RESTARTs without a host
  reset.
