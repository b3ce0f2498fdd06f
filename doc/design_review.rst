===========================
Ohio-GDM Design Review
===========================

1. Findings
===========

The plan of Ohio-GDM was reviewed before design work, with each fault shown
by a case that fails. Rows DR-1 to DR-15 are the faults of that review, and
rows R2-1 to R2-7 are faults found when later work changed the architecture
or when the pipeline model ran. A fault is high when it loses or corrupts
data or stops the design, medium when it misses a limit or needs a rule that
the controller must keep, and low when it affects models or margins only.
The following table gives each fault with its fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Staging has one read port. Writes at full rate to two alternating
       addresses need a fold read and a commit read in every cycle once
       windows close, so no commit issues and staging is full after 63
       writes, whatever the window.
     - high
     - A write that folds an older entry retires it, so that entry drops
       without a commit. Each column command owns the read port at a fixed
       offset, and commits use the slots left over.
     - The pipeline model finds no overflow under sustained writes at the
       largest window (``pipeline_new_writes`` and ``pipeline_full_writes``,
       worst margin 7 cycles of 16). ``test=staging`` and ``test=workload``
       pass, with sustained writes at the largest window.
   * - DR-2
     - A second write to an address two cycles after the first reads staging
       before the first is written and folds nothing. A read just after a
       window closes misses staging before the commit lands and returns the
       old word.
     - high
     - An entry stays visible until the cycle after its commit is written
       and is freed only then. The merged data of the last three writes is
       forwarded to younger folds and hits.
     - The pipeline model checks every read against the youngest clean
       write at any distance and finds no error (``pipeline_same_address``,
       ``pipeline_writes_and_reads``, ``pipeline_random``). ``test=staging``
       passes, with writes to one address at tCCDL and one cycle apart, and
       a read on every cycle around a window close.
   * - DR-3
     - An activate to another row starts the unload while writes to the old
       row are in flight or in their window, so they commit where neither
       row lives. A write that is staged but not committed leaves the row
       clean, so no unload is queued.
     - high
     - Precharge marks the bank's entries old-row. They commit into the old
       row and hold back the unload and the load. A clean write marks its row
       dirty when it is staged, and a write to a bank that is not ready is
       poisoned and counted.
     - The message model finds no error, and ``messages_ready_at_act``
       gives back its counterexample with the rule off. ``test=rows``
       passes, with precharge and activate while writes are still staged.
   * - DR-4
     - A host reset alone in the middle of a load loses the beats in the
       crossing FIFO and leaves no correct credit count, so the core side
       waits forever or shifts every later row. A core reset alone leaves the
       two sides' FIFO pointers out of step.
     - high
     - ``rst_host_n`` comes from the emulator with ``ck_host`` and resets both
       ends. A host or core reset aborts the transfer at both ends, clears
       both sides of every crossing FIFO, returns the bank to its state before
       the swap, and the device announces its credits again.
     - ``test=reset_host`` and ``test=reset_core`` pass, each with a
       transfer in flight and traffic in the first cycles after the reset.
       The message model, with a core or host reset at any point, finds no
       error.
   * - DR-5
     - A command word holds two 20-bit slots. A precharge in the second slot
       beside a read is lost, and a later read of the bank returns the old
       row.
     - high
     - Both slots are decoded every cycle. Bank state takes one column and
       one row command a cycle, and a command or byte mask that spans two
       words is carried in a register.
     - ``test=timing`` passes, with commands in both slots and a same-bank
       pair counted. ``test=random`` passes with seeds 1 and 2.
   * - DR-6
     - From the clock port beside the PLL to the far corner of ``u_ch0`` is
       about 800 um of wire, at least 410 ps in LVT. A 150 ps later offset
       inside the partition then exceeds 600 ps.
     - high
     - A budget of 270 ps to the partition's pin, 230 ps inside and 100 ps
       of spread. Every offset clocks its group earlier.
     - Inside the partition, the insertion-delay and skew script gives
       212.0 ps at SS on the routed layout, against 230 ps, with a spread
       of 33 ps. The top's part (270 ps to the pin, 600 ps in all) is not
       run yet, because the top is still being routed. The script runs on
       the routed top at SS and FF.
   * - DR-7
     - Masked writes every two cycles to one bank group use every slot of its
       macro, so a load or unload of another bank in the group never gets
       one, the shared host FIFO fills and swaps stop on every channel.
       Commits also fall about W/2 behind after such a burst.
     - medium
     - A load or unload access takes the macro cycles that reads and
       commits leave, and waits at most 2(W+16)+12 cycles, derived from
       tCCDL and tWRM. WRMs to one bank group are at least four cycles apart
       (programmed, counted). The window margin is derived from the slot
       budget without a slot kept for loads.
     - ``test=rows`` passes, with masked writes to the bank group of a
       swap. ``test=workload`` passes, with a dirty row swapped on every
       channel under WR and WRM in every cycle. The pipeline model finds no
       wait above 8 cycles at its window of 8 (``pipeline_mixed_window``),
       and ``pipeline_load_wait_7`` fails one below it.
   * - DR-8
     - A swap takes about 1,000 cycles, but a GDDR6 controller reads tRCD
       after the activate, so every row miss reads a bank that is not ready.
     - medium
     - The bridge's activate-to-column minimum (tRCD) is programmed to cover
       the swaps that can be outstanding, and bank state checks and counts
       it.
     - ``test=timing`` and ``test=rows`` pass, with row misses at and just
       below the programmed minimum.
   * - DR-9
     - Lowering W from 40 to 8 in mid-traffic lets a younger entry close
       first and an older one overwrite it. After a core reset alone the
       core's copy of the configuration disagrees with the APB registers.
     - medium
     - Windows close in age order, and only the oldest entry is compared
       with W. The configuration lives in ``ck_core``, APB reaches it
       through a handshake, and the ``cfg_`` ports are ordinary timed paths.
     - ``test=apb`` passes, with a window change while writes and reads
       run. ``test=reset_apb`` and ``test=reset_core`` pass, with register
       read-back.
   * - DR-10
     - Clocking the bank-state registers later gains nothing on their loop
       to themselves, costs up to 150 ps on every path out of them, and
       breaks the insertion limit.
     - medium
     - BANK clocks the decode registers earlier. The loop is closed in logic
       by one-hot bank and command decode in the CA stage.
     - BANK stays at 0 ps, because the partition's placed timing had
       +151.3 ps on these paths. The routed partition meets flat timing in
       ``func`` and ``shift`` at SS and FF (worst +59.5 ps setup, +7.8 ps
       hold) and passes sign-off. The top's sign-off timing and its
       insertion-delay and skew script at SS and FF are not run yet.
   * - DR-11
     - Clocking the staging read clocks earlier shortens the compare path
       that ends at the read address (about 667 ps, estimate), and separate
       read and write offsets leave the same-edge outcome to placement.
     - medium
     - STG clocks the tag flip-flops and compare operands earlier. Both
       clocks of a staging macro share one net, the same-edge outcome is
       specified, and the match vector is registered.
     - STG stays at 0 ps, because the partition's placed timing had
       +103.7 ps on these paths, and the routed partition meets flat timing
       at SS and FF. The pipeline model confirms a forwarding history of 3
       for the same-edge case. ``test=staging`` passes, with read after
       write at every distance, the same-edge case included.
   * - DR-12
     - Five 28 um staging macros in a column need 140 um in a partition about
       74 um high.
     - medium
     - The five macros sit in one row north of the boundary-register band,
       not rotated, with their pins facing channels.
     - The floorplan check runs in CI on the partition. It checks the
       macro row, its orientation and the pin sides, and passed them on the
       placed layout.
   * - DR-13
     - Partitions near the PLL, balanced at SS with padding cells, drift about
       42 ps from ``u_ch0`` at FF, because cells speed up at FF more than wire
       does.
     - medium
     - One central tap, with branches of equal wire length to the four
       partitions.
     - Not covered. The trunk and branches of equal length were built on
       the grid before the final one and dropped, because the routed tree
       missed the spread limit (Ohio-GDM Specification, section 6.1). The
       top's tree is built by the tree builder from the port, and the ECO
       step balances the partitions' clock pins against the top's earliest
       registers. On the final layouts of release 1.1 the partitions are
       reached between 335.1 and 350.2 ps at SS and between 226.4 and
       240.5 ps at FF, 15.1 and 14.1 ps apart.
   * - DR-14
     - The kit's ``fakeregfile_64x64`` model has single-port pins, and both
       macros' kit models OR new data into the word, so every overwrite fails
       in simulation.
     - low
     - The project has its own behavioural models with the LEF pin names.
     - The 12 bench runs pass on RTL, in the simulator and in the sign-off
       command's bench check at both levels. The partition's routed netlist
       passes the command's gate-level simulation, and so does the top's
       (22 of 22 runs). ``test=staging`` and ``test=rows``
       overwrite words, which an OR-ing model fails.
   * - DR-15
     - Four macros and two 8 um pin channels take 149 of 150 um, and the
       macros fill the 84 um band with no halo.
     - low
     - Partition 156 x 72 um and die 664 x 216 um (217.35 um since the PHY
       port buffers), with halos around the
       macro band.
     - The floorplan check runs in CI on the partition's outline and macro
       band, and ``make signoff`` runs it on the final layouts of both
       levels, where it passed in release 1.1. Its utilization is judged to
       a whole percent against the limit.
   * - R2-1
     - Writes at full rate claim the staging read port for their fold in every
       cycle, so no slot is left for commits and staging overflows.
     - high
     - A command claims the staging read port only when its compare hits.
       Every slot of a command that misses goes to the oldest due commit.
     - ``test=workload`` passes, with sustained writes at full rate. The
       pipeline model gives back the overflow with the rule off
       (``pipeline_fold_claims``) and finds none with it on.
   * - R2-2
     - A host reset during a row load restored the bank's old state over words
       that the load had already overwritten.
     - high
     - A row is loaded only after the emulator's UNLOAD_ACK. The bank is
       marked loading before the first load word, becomes empty on an abort,
       and its open row is loaded again.
     - ``test=reset_host`` passes, with a host reset in mid-load. The
       message model finds no error.
   * - R2-3
     - A core reset alone left the emulator with stale credits and a transfer
       that never finished.
     - high
     - RESTART and RESTART_ACK. Credits are set afresh, and the device
       discards beats until the acknowledgement.
     - ``test=reset_core`` passes. The message model finds no error, and
       its RESTART counterexamples (``messages_credit_in_restart``,
       ``messages_stale_ack``, ``messages_message_cut``) come back with
       their rules off.
   * - R2-4
     - An asynchronous reset assertion reached synchronous-reset registers on
       different edges, so part of a pipeline ran while the rest was in reset
       and could launch a macro access with half its registers cleared.
     - high
     - Two plain flip-flops follow each reset synchronizer, so release is
       synchronous and timed in every domain, and so is assertion within
       each unit. A partition's strip register samples the synchronizer's
       asynchronously cleared stage, so on assertion a partition can enter
       reset one ``ck_core`` edge before or after the top's units and the
       other partitions. Within a channel every register takes the same
       copy, and a macro write across that edge reaches only a row that the
       reset marks empty (Ohio-GDM Specification, section 9, mutant 26).
     - ``test=reset_core``, ``test=reset_host`` and ``test=reset_apb``
       pass. The reset is a timed input in the partition's passing sign-off,
       and the per-channel reset copies pass the top's sign-off timing on
       its second routing pass.
   * - R2-5
     - The top's IR-drop check had no figure for the partitions' current.
     - medium
     - None in the design. The sign-off command adds each hardened block's
       own run power by default, and the partition's power is stated in the
       Ohio-GDM Specification, section 7.1.
     - The partition's own run gives 49.9 mW in its passing sign-off. The
       top's ir check adds that figure for each partition. It missed its 2%
       limit with 10.67% on the first grid, and passes at 1.59% with the
       grid and bump array of the Ohio-GDM Specification, section 7.2.
   * - R2-6
     - WR and WRM to new addresses in every cycle, alternating between two
       bank groups during a row swap, overflow staging even with the margin
       of 16. A load access on one macro and a WRM row read on the other
       leave the shared write bus idle, and at one write a cycle the lost
       cycle is never made up.
     - medium
     - A commit takes its macro before a load or unload access, so the
       write bus idles only when every waiting commit belongs to the macro
       being read. The specification's bound covers this traffic.
     - ``test=overflow`` passes, with no overflow under this traffic and
       the occupancy assertion armed. ``test=workload`` passes at 1000
       bursts a kcycle with this traffic during a swap on every channel.
       ``pipeline_masked_swap`` finds no overflow with a margin of 6, and
       ``pipeline_load_first`` gives the overflow back with loads served
       first.
   * - R2-7
     - Each macro pair's 8 um pin channel carries about 1,060 pins of two
       macros up to the partition, against about 370 vertical tracks. The
       top's first routing pass left 11.5% of the die over global-route
       capacity and 20,783 router violations.
     - medium
     - 14 um pin channels 41.5 um either side of each partition's middle
       (163.5 of the 166 um pitch), the channel register boxes in the 6 um
       gap under the partition, and the top's scan chains stitched in 10 um
       columns.
     - The top's second routing pass (``runs/gdm_top_route2.rst``): 3.7% of
       the die over capacity at global routing and no router violations.

A review of the changed staging and port rules, with a cycle model of the
rules as stated, found the faults R3-1 to R3-4 and checked R3-5 to R3-9. The
following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - At W = 32, 32 cycles of WR to new addresses over the four bank groups
       are followed by WRMs to two words of groups 0 and 2 that each fold
       the write four commands older, 8 claims in 16 cycles, with WR to new
       addresses in the other cycles. The burst's windows close one a cycle
       while the port is free in half the cycles, so about 16 due entries
       pile up, and a write in every free cycle keeps them from draining. A
       commit comes 30 cycles after its window closes and staging overflows
       from W = 26. The margin was derived without the claimed cycles.
     - high
     - The claim limit is 3 in 16 cycles (Ohio-GDM Interface Specification,
       section 5.5). The margin derivation of the Ohio-GDM Specification,
       section 3.5, counts the claimed cycles and the folds that retire
       nothing, and gives 16 cycles to the free at every window up to 34. The
       occupancy assertion and the bench's claim rule
       use the new limit, and traffic beyond it stays excluded.
     - ``pipeline_claims_16`` and ``pipeline_claims_32`` pass with margins
       of 9 and 11 with the claimed cycles counted, and
       ``pipeline_claims_8`` overflows a depth of 48 at 8 claims in 16.
       ``test=overflow`` step "claims at the limit after a burst of writes"
       at W = 32 checks ``OVERFLOW`` and ``STAGE_OCCUPANCY``.
   * - R3-2
     - In every 16 cycles, four writes to new words, then the same words
       written again, which retires the first four, then writes to new
       addresses. The four retired entries come due together and were
       dropped one a cycle, each in a free port cycle that a commit needed.
       At W = 24 commits came 20 cycles late, and the occupancy assertion
       fired on legal traffic.
     - medium
     - The issue pointer passes every retired or poisoned due entry up to
       the oldest due clean entry in one cycle, and an entry retired in that
       cycle counts as retired. Dropped entries are freed two a cycle.
     - ``test=overflow`` step "runs of retired entries at W = 24" with the
       occupancy assertion armed. ``pipeline_retired_runs`` passes with a
       margin of 5, and ``pipeline_retired_margin_4`` overflows.
   * - R3-3
     - A write of ``WINDOW`` from 32 to 8 during WR to new addresses in every
       cycle closes windows at 1.5 a cycle for 48 cycles, so about 24 due
       entries pile up. Occupancy reaches 37 against a bound of 24, and the
       RTL assertion fails on a legal register write.
     - medium
     - The bound is stated and asserted against the largest window in use
       since occupancy was last within the bound of the window in use,
       because under a write in every cycle the early-closed entries stay
       due until the traffic leaves free port cycles. The ``WINDOW`` row of
       the Ohio-GDM Interface Specification, section 5.7, gives the outcome.
     - ``test=overflow`` step "WINDOW written from 32 to 8 under writes"
       with the occupancy assertion armed.
   * - R3-4
     - Bank 0 swaps while banks 1 to 3 of its group carry phased traffic at
       W = 32, 32 cycles of WR and then 40 of WRM and RD in turn. 64 word
       accesses take up to 925 cycles against 507 on an idle macro, so the
       swap no longer fits the largest tRCD that the interface claimed to
       cover it.
     - medium
     - The Ohio-GDM Interface Specification, section 6.3, states a worst
       swap time under legal traffic of 128 accesses at 2(W+16)+15 cycles
       each, taken as 15,000 cycles at W = 32, which no tRCD covers. It
       states that tRCD covers a swap only while the group has no traffic,
       and that a command to a bank still swapping meets the not-ready
       outcome of section 4.2.
     - ``test=overflow`` step "row swap under phased traffic to its bank
       group" measures ACT to ready against the stated worst swap time.
   * - R3-5
     - Checked: the bound on the load or unload wait. Its algebra holds,
       L ≤ 2(W+16)+12, and the grant comes at 111 cycles at W = 32. Its
       premise, that staged entries are at most W+16 cycles old, rests on
       the commit bound that R3-1 broke.
     - low
     - The premise is restated on the commit bound with the new claim
       limit.
     - ``pipeline_load_wait_7`` and ``pipeline_mixed_window``.
   * - R3-6
     - Checked: sustained WR and WRM to new addresses in one, two and four
       bank groups during a swap, with W from 8 to 32. The worst delay is 6
       cycles and the write bus never idles because of a load or unload.
     - low
     - None needed.
     - ``pipeline_masked_swap``, ``pipeline_mixed`` and
       ``pipeline_load_first``.
   * - R3-7
     - Checked: PRE with staged writes, old-row entries and the commit order
       per word with commits first. The unload reads the committed word, and
       two commits in flight to one word land in age order.
     - low
     - None needed. The old-row drain is slower under the claim limit, which
       the worst swap time of R3-4 includes.
     - ``messages_ready_at_act``, ``pipeline_random`` and the bench row
       "PRE and ACT with writes still staged".
   * - R3-8
     - Checked: ``WINDOW`` at its minimum and maximum. At W = 8 a commit
       read leaves one cycle after the entry's write, and at 6 both fall on
       one edge (``pipeline_window_6``). The maximum of 32 needed the fix of
       R3-1.
     - low
     - None needed for the minimum. The maximum holds with the claim limit
       of R3-1.
     - ``pipeline_window_6`` and ``pipeline_claims_32``.
   * - R3-9
     - Checked: a core reset in the middle of a swap. The request, grant,
       commit queue and staging registers clear on the edge of the engine
       and the row table, and no stale grant can meet a request.
     - low
     - None needed.
     - The core-reset case of ``test=reset_core`` in mid-swap.

Release 1.1 changes the clocking of the macros and the macro write and unload
ports (Ohio-GDM Specification, sections 4.1 and 6.4). A review of that
change, against the requirements and the changed specification, with RTL
harnesses that ran the old and new ports side by side, found the faults
R5-1 to R5-5. The following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The registers meant to stand beside a macro pair did not. The region
       script put every unnamed flip-flop of the top in the south strip,
       the 64 load select copies and 8 capture-take bits among them, at y
       29 to 46 um against write-data pins at y 60 to 96 um, and the capture
       registers spread up to 151 um from their pair. On the global routes
       capture-take to the unload word read -80.9 ps at SS.
     - high
     - The capture registers and their select copies have a region in the
       upper 37 um of their pair's pin channel, beside the read pins. The
       load select copies join no region and settle by the multiplexers
       that they drive.
     - Routed top at SS: worst setup into and out of the capture registers
       and the write data (``runs/release_1_1.rst``).
   * - R5-2
     - Any RR row that needed the clock step stopped it: the macro gates are
       held from repair, and reconnecting a held gate's clock pin fails
       (RR at -20 ps and +30 ps on the placed top). A row of 0 ps was
       skipped, so the gate's tap error (+7.9 ps at SS, +6.3 ps at FF) was
       never closed.
     - high
     - The clock step clears the hold around each reconnect, and meets a
       row of 0 ps too when the group is driven by its own gates.
     - Clock step with the RR row applied; clock tree check of the RR row
       at SS and FF.
   * - R5-3
     - The capture multiplexer of a macro pair was selected by one register
       per bank group with a fan-out of 256, the structure that RV1-1
       removed on the load side: -85.1 ps on the global routes.
     - medium
     - Four copies of the transfer's group bit, one for each 64-bit quarter,
       select it. The bank stands for the whole transfer.
     - Routed top setup into the capture registers; bench unloads from both
       groups of each pair (``test=rows``, ``test=workload``).
   * - R5-4
     - The specification was wrong in places: the transmit FIFO pushes (now
       4 and 6 cycles after the grant), the macros' power on the
       free-running clock, the RR row's reason from the release 1.0 load
       select path, and the spacing of the test-enable buffers.
     - low
     - Text corrected in sections 4.3, 6.4 and 7.1. The RR row's reason is
       taken from the routed release 1.1 top.
     - Reading of the text against the RTL and the routed top.
   * - R5-5
     - The trial's slew misses were on a scan enable tree buffer and a
       register gate's test enable, not on macro gates, and both stay on the
       shared tree that hold repair pads.
     - low
     - The ECO splits a slew miss at a driver pin at its far loads, which
       the trial's ECO could not do, and never splits a clock or held net.
     - Electrical check of the top's whole sign-off run.


Release 2.0 adds the 20 Gb/s grade (Ohio-GDM Specification, section 10).
The plan's budget for it, each path class of release 1.1 less 88.9 ps, was
reviewed against the trial at 800 ps. The rows SG-1 to SG-5 give what that
review found, in the same form. Each fix was judged on the trial's routed
levels (run record "The 20 Gb/s grade").

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - An RR row of about 80 ps, set as the mean of SS and FF, is about
       105 ps at SS. The macro read into the partition, +184.2 ps at 18g
       and +95.3 ps at 20g by the estimate, then fails by 9.5 ps, and the
       macros, near the level's mean of about 530 ps, pass the 600 ps
       insertion limit at about 70 ps.
     - high
     - A 20 Gb/s row is given at SS, with its FF offset recorded, and the
       clock tree check holds it within 5 ps at SS. No RR offset is taken:
       the commit write data into ``wd_in`` keeps +51.3 ps at global route
       and the RR group +52.0 ps into it, routed and flat, at SS.
     - ``make GRADE=20g clock-tree skew-slack``; sign-off slack of
       ``gdm_top_20g``.
   * - SG-2
     - Two classes were missing from the budget: the write CRC tree into
       ``crc_delay``, estimated at about -60 ps, and the top's load select
       into ``wd_in`` at -0.6 ps, inside the RR group where no offset
       reaches it.
     - high
     - The budget is built from every endpoint under +88.9 ps at SS at both
       levels, by class (``make LEVEL-class-timing``). At 800 ps synthesis
       and repair leave the write CRC at +10.6 ps and the load select at
       +52.9 ps at global route, with no change.
     - Class tables at placement and global route of both grades; sign-off
       slack of both 20 Gb/s levels.
   * - SG-3
     - STG at -20.1 ps out and -7.2 ps in by the estimate can only be
       balanced at -13.7 ps on both sides by an offset, and the fallback of
       a later staging read is used up.
     - high
     - None needed at 800 ps. The routed 20 Gb/s partition gives STG
       +49.6 ps out and +103.4 ps in at SS, so the compare keeps its form
       and the row stays at 0 ps.
     - ``make GRADE=20g skew-slack``; sign-off slack of
       ``gdm_channel_20g``.
   * - SG-4
     - BANK at 0 ps is +21.9 ps out and +82.7 ps in by the estimate. A
       30 ps row takes its hold out from +16.7 to about -0.7 ps on the
       decode that drives all 16 banks.
     - medium
     - BANK stays at 0 ps. Routed at 20 Gb/s it has +101.6 ps out and
       +165.6 ps in at SS, and +12.4 ps of hold out at FF.
     - ``make GRADE=20g skew-slack``.
   * - SG-5
     - The shared constraints carried 18 Gb/s figures, and the partition's
       ``rr_`` budgets assume RR at 0 ps, so an RR offset would leave the
       partition signed off against budgets that the top does not give.
     - medium
     - The period, the crossing and reset bounds and the ``rr_`` budgets
       stand in a grade file of their own, read through ``GDM_GRADE``. With
       RR at 0 ps the budgets of both grades are equal.
     - Sign-off port check of ``gdm_channel_20g``; early runs of both
       grades in CI.

A review of the changed specification, with the requirements and the
changed specification alone, worked cases through both grades and found the
faults R6-1 to R6-10. The following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The power targets of 33 mW a partition and 260 mW for the top were
       given without a grade. Release 1.1 scaled to 1.25 GHz is 33.6 to
       34.7 mW a partition, over the first.
     - high
     - Targets are given per grade: 33 mW and 260 mW at 18 Gb/s, 36.5 mW
       and 287 mW at 20 Gb/s (section 7.1).
     - Sign-off power of the 20 Gb/s levels on the workload.
   * - R6-2
     - The 20 Gb/s closure was stated with setup, hold and the clock tree
       only, without hold-buffer area, SLVT share, shift mode or the
       floorplan check.
     - high
     - Section 10.2 gives the own checks' figures of the trial and marks
       the macro figures as estimates.
     - ``make GRADE=20g checks check-floorplan-final flat-timing``.
   * - R6-3
     - The schedule's rules disagreed between the grades. The clock tree
       step aims at the mean of SS and FF, while a 20 Gb/s row is its SS
       value. A +100 ps row would move about 54 ps at FF, and the FF spread,
       counted less the row, would reach about 111 ps.
     - high
     - Section 6.2 gives the rules of each grade. Every row is 0 ps, where
       the step's two aims agree. Aiming the step at the SS value for a
       non-zero 20 Gb/s row, and counting the FF spread less the FF offset,
       stay open.
     - Clock tree check of both grades, which records the FF offset.
   * - R6-4
     - Latencies that cross into ``ck_host`` change in core cycles. At
       20 Gb/s a row takes 512 cycles on the link, as many as the engine,
       so the engine no longer sets the pace alone.
     - medium
     - Section 4.3 gives the 20 Gb/s figures, and section 10.1 limits
       the claim of unchanged latencies to ``ck_core`` cycles.
     - Bench runs of the 20 Gb/s levels at 0.8 ns (``test=rows``,
       ``test=workload``).
   * - R6-5
     - At 0.8 ns a ``ck_host`` cycle is exactly four core cycles, so the
       testbench meets the crossings at one phase only.
     - medium
     - None in the testbench. Section 10.1 says so, and the 20 Gb/s
       crossings rest on the sign-off command's crossing check and on the
       18 Gb/s runs.
     - Open.
   * - R6-6
     - The port budgets did not say which are absolute and which share the
       period.
     - medium
     - Section 10.1 names them. Only the ``rr_`` budgets and the bounds are
       per grade.
     - Sign-off port check and flat timing of both grades.
   * - R6-7
     - The requirements give the PHY delays, uncertainty, macro power
       allowances and cooling for 18 Gb/s only.
     - medium
     - Section 10.1 lists them as assumed unchanged at 20 Gb/s.
     - Reading of the text.
   * - R6-8
     - ``GDM_GRADE`` fell back to 18g, so a 20 Gb/s layout timed with it
       unset passed at 888.9 ps.
     - medium
     - The constraints have no default and stop without it. The make files
       and every sign-off configuration set it.
     - The constraints stop with it unset (``constraints/grade.sdc``).
   * - R6-9
     - The 20 Gb/s top's global route has 9,310 tracks over capacity, 5.5
       times the 18 Gb/s one, with fewer cells, and no cause is given.
     - medium
     - Open. The detailed router cleared it with no violation.
     - Run record "The 20 Gb/s grade", section 4.
   * - R6-10
     - Wording: the design section named one clock and one data rate, and
       the schedule one file.
     - low
     - Sections 1 and 6.2 name both grades.
     - Reading of the text.


2. Status
=========

In release 2.0, which is in progress, SG-1 to SG-5 are settled by the
20 Gb/s trial, in which both levels closed with the flow and RTL of
release 1.1 and every schedule row at 0 ps, and the partition's whole
sign-off run of that grade ended SIGNOFF PASS. R6-1, R6-2, R6-4, R6-6 to
R6-8 and R6-10 are fixed in the text or the constraints. R6-3 is fixed for
rows of 0 ps and open for a non-zero 20 Gb/s row, and R6-5 and R6-9 are
open. Release 2.0 also mends the retire of a fold source near the head of
staging, the start of a swap in the row table, and a register write that
the core registers performed after a short core reset. At 18 Gb/s both of
its levels pass the whole sign-off command and the project's own checks,
the top laid out again on the mended RTL after further mends of the flow's
clock-tree step; the 20 Gb/s levels have not been run whole on this RTL
(run record "Release 2.0", sections 6 to 8).

In release 1.1 (commit 0bb1d10) both levels are routed to GDS and pass the
whole sign-off command and the project's own checks on the same layouts,
in a ``make signoff`` from a clean checkout (Ohio-GDM Specification,
section 9). The 12 bench runs pass at both levels and both models run
with no open finding. The rows R5-1 to R5-5 are fixed and covered as the
table gives, on the routed top of that release: the capture registers
and the load select copies beside the macro pairs, the RR row met at SS
and FF by the clock step, the capture select at a fan-out of 64, the
corrected text, and the electrical check passing. DR-13 keeps the
tree builder's tree in place of the central tap, with the partitions
reached within 15.1 ps of each other at SS. Partition mutant 15 has no
catching test.
