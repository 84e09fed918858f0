Sundsvall-TCC design review
===========================

The plan was reviewed against the requirements before any design work. Each row
below is a fault shown by a worked case, with the fix now in the Sundsvall-TCC
specification and the run that covers it. Rows R1 to R10 come from the first
review of the plan and rows S1 to S3 from a second reading of it. Rows M1 to M5
are the counterexamples of the protocol models that no earlier row holds
(Sundsvall-TCC specification, Decisions from the protocol models). The models
found the cases of R1, S1 and S2 as well. Rows C1 to C8 come from the closure of
both revisions, after the first full sign-off.

Testbench runs are named by their ``test`` plusarg, and all twelve pass on the
current RTL. Layout runs are named by the title of their run record. The bank's
layout rows rest on its trial placement at ``DEPTH`` = 8 and are run again at
``DEPTH`` = 10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Macro read data is used after the macro has moved on. An operation reads
       in cycle 0 and merges in cycle 2, but the write edge of the operation
       ahead reloads the macro outputs with another set's word, and an idle edge
       gives an unknown value. The export FIFO's second beat has the same fault.
     - high
     - All 640 read bits are captured at the first edge after the read, with
       the bypass in front of that register. The FIFO takes its read data only
       in the cycle after the read, into the beat registers or a landing
       register.
     - ``test=pipeline`` (back-to-back operations on neighbouring sets,
       ``exp_tready`` toggling), ``test=backpressure``, idle macro cycles in
       every run
     - passes
   * - R2
     - A hot flow wraps a buffer counter when its drain is blocked. With
       ``exp_tready`` low, the FIFO and the export queues fill, no operation
       issues, and hits keep merging into the entry.
     - high
     - A hit to an entry at or past three-quarter range stalls the input queue
       unless the entry drains in the same cycle. Drains take export room ahead
       of walk operations.
     - ``test=backpressure``
     - passes
   * - R3
     - Buffer entries escape aging. A flow with 1,000 buffered updates that then
       stops never drains in a quiet bank, and a slow active flow is aged again
       and again while its counts wait in the buffer.
     - high
     - Each entry keeps the time of its oldest undrained update and drains
       after the residence limit R. The age threshold must exceed R plus one
       walk period.
     - ``test=aging``
     - passes
   * - R4
     - A core reset alone leaves the core's configuration at its reset values
       with nothing to send it again, and an APB access raised just after the
       reset starts waits for the whole reset.
     - high
     - A synchronized core-in-reset flag ends pending and new core-register
       accesses with ``apb_pslverr``. When it falls the whole configuration is
       sent again, and ``upd_ready`` rises only after that and the store clear.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``,
       ``test=reset_sweep``
     - passes
   * - R5
     - Gated registers miss their synchronous reset. A buffer entry whose gate
       enable is its match alone sees no clock edge during reset and keeps its
       counts. From an all-ones start every entry stays valid.
     - high
     - Only valid and control bits have a reset, and they are never gated.
       Data registers have no reset, so no gate needs the reset in its enable.
     - ``test=reset_core`` and ``test=reset_both`` (random start state) on the
       RTL, the same runs on the netlist from random and all-ones starts
     - passes on the RTL, netlist runs pending
   * - R6
     - Traffic of new flows runs at half rate. Once the 2,048 records of the
       store are full each new flow evicts one, and the stream carries one
       record every two cycles, so intake falls to about 0.53 G updates/s.
     - medium
     - None, because the bound is that of the export stream. The specification
       states it, and the sustained workload keeps within it.
     - ``test=workload`` (1,060.4 updates per microsecond on the hot phase,
       1.9995 cycles per record on the flush of the full store)
     - passes
   * - R7
     - Store counters saturate within microseconds. At full rate a 12-bit
       bucket count reaches 4,095 after 3.9 us and stays there while the packet
       count goes on.
     - medium
     - A merge that takes a store counter to half range exports the record with
       reason counter and restarts the way.
     - ``test=counter``, ``test=workload``
     - passes
   * - R8
     - The bank's south end is walled off. With the tag column on the south
       edge, only about 24 um of that edge is open for more than 300 pins, and
       the export queue reaches the far way only through the other channel.
     - medium
     - The tag column stands 20 to 30 um above the south edge (28 um in the
       floorplan). Both channels meet below it, where the export queue sits.
     - "tcc_bank: outline from the placed area" and "tcc_bank: placement and
       timing at the slow corner" (no global-route overflow), the floorplan
       check of the tag foot, the bank's layout picture
     - passes
   * - R9
     - Utilization is ambiguous and the channels are fuller than it shows. The
       sign-off figure counts macros (about 78%), and hold buffers on about 700
       macro inputs and the clock tree come later into the same channels.
     - medium
     - Utilization is the project's own figure from the placed database, as
       defined in the specification. Hold buffers and the tree are counted in
       the channel budget, and the macros are clocked from the register tree.
     - the utilization script ``scripts/check_floorplan.tcl`` ("tcc_bank:
       placement and timing at the slow corner", 53.6%, and "tcc_bank: the
       flow's checks seen to fail"), a routed bank with hold met and no
       overflow
     - script passes, routed bank pending
   * - R10
     - The kit's SRAM models OR each write into the old word and start unknown,
       so the clear after reset cannot clear a valid bit and an eviction ORs two
       tags together.
     - medium
     - The SRAM wrappers have their own models, which overwrite the word and
       give an unknown value on an idle read, and both levels use them.
     - ``test=reset_both`` (first lookups of every set from a random start
       state), ``test=pipeline`` (one tag evicting another)
     - passes
   * - S1
     - Aging and flush starve behind drains. With all export queues full and a
       drain always waiting, a walk operation that needs two places never
       issues, so an idle record is never aged or flushed and a flush never
       completes.
     - high
     - After four drains have passed a waiting clear, age or flush operation,
       drains are held until it has its room and issues, which bounds its
       wait.
     - ``test=saturate``
     - passes
   * - S2
     - The write register and bypass carried only the chosen way, but a walk
       operation clears both. A flush of set 5 followed one operation later by a
       drain of flow Y (way 1) hits Y's stale record and counts it twice
       (1,000 + 1,010).
     - high
     - The write register carries tag word, valid bit, record and write enable
       for each way, and every way that the previous operation writes is
       bypassed into the read register and the tag compare.
     - ``test=flush_race``
     - passes
   * - S3
     - The peak latency field has 24 bits for a 32-bit latency. A latency of
       0x01000005 would be stored as 5 and its peak lost.
     - medium
     - The latency is binned at full width and saturated to 0xFFFFFF for the
       peak field before any maximum is taken.
     - ``test=latency``
     - passes
   * - M1
     - The macros start with valid tags, and a drain follows the last clear
       operation of the store clear. With a bypass of one way it hits a record
       from before the reset.
     - high
     - The clear operation's zero tag words go through the bypass of both ways.
     - ``test=reset_both``, ``test=pipeline``
     - passes
   * - M2
     - The starvation count also ran for the drain-buffer operation, which
       never enters the pipeline. After four drains it held every drain back,
       its marked entries could not drain, and the bank deadlocked.
     - high
     - The count runs only for a clear, age or flush operation at the head of
       the walk queue.
     - ``test=saturate``, ``test=flush_race``
     - passes
   * - M3
     - A count drained just before the bank takes the drain-buffer operation
       sits in the drain register, and a flush operation issued ahead of it
       leaves the count in the store after the flush.
     - medium
     - The drain-buffer operation completes only when its drains have left the
       drain register, and drains go ahead of the flush operations.
     - ``test=flush_race``, the closing flush of every run
     - passes
   * - M4
     - A hit that matched only entries with counts let a drained flow take a
       second entry, and a later hit then loaded both.
     - high
     - A hit matches every valid entry by key, with or without counts.
     - ``test=workload``, ``test=counter``
     - passes
   * - M5
     - An operation that may issue in any cycle reads on the edge at which the
       operation three cycles ahead writes, which single-port macros cannot do.
     - high
     - Operations issue only on one parity of cycle, set by a flop from reset.
     - ``test=pipeline``
     - passes
   * - C1
     - Setup repair at the top's tree stage put delay buffers in front of the
       clock gates of bank 2's export-arbiter slots, so those slot registers
       stood about 24 ps after the other slots: useful skew taken on registers
       at a partition boundary, against the skew target (+49.2 ps at SS in
       signoff_third).
     - high
     - Gates whose registers sit at a bank's data pins take no delay for
       setup, and their enables are repaired in the data path.
     - flat timing of run boundary_skew
     - passes in the first revision; the second revision is open (signoff/pending)
   * - C2
     - The top's registers at the banks' data pins sat on branches that the
       tree builder balanced at one corner: the steering registers of the
       time and walk fields at 485 to 490 ps and those of the key, latency
       and bytes at 461 to 471 ps at SS, within 4 ps of each other at FF.
     - medium
     - The leaves of boundary registers are evened out at SS and FF together,
       by size and Vt swaps and delay cells, at the top's tree stage and
       again on the routed wires, and at the bank's global route.
     - flat timing of run boundary_skew
     - passes in the first revision; the second revision is open (signoff/pending)
   * - C3
     - The top's tree, built of BUFx4 to BUFx12f, padded its registers with
       chains of small buffers that slow down 1.7 times from FF to SS, while
       the banks' trees of large buffers slow down about 1.6 times. The
       banks' registers came 1 to 8 ps before the top's at SS and 11 to 16
       ps after them at FF, and a tree balanced on placement estimates moved
       by 40 ps once routed.
     - high
     - The top's tree is built of the banks' large sizes, and the banks'
       clock pins are delayed on the routed, extracted top with strong cells,
       judged at both corners together.
     - flat timing of run boundary_skew
     - passes in the first revision; the second revision is open (signoff/pending)
   * - C4
     - The second revision's strip of 25 rows was sized from the floorplan's
       estimate of the free area, and the bank reached only 55.8% against
       56%. The floorplan check, at 2 points either way, passed it.
     - medium
     - The strip is sized from the first revision's measured cell and free
       area with a margin for the second revision's own placement (29 rows),
       and the check holds the window that the row grid leaves.
     - run second_revision_strip, ``make bank-check-strip-broken``
     - passes
   * - C5
     - Nothing proved that the second revision was built from the same
       netlist and kept the first revision's ports and pins.
     - medium
     - Each second-revision sign-off configuration has a frozen table
       against the first revision's final layout of the same level (ports,
       pins and pin order, the north pins excepted).
     - frozen item of the second revision's sign-off runs
     - passes
   * - C6
     - The second revision's scan chains differed from the first revision's:
       placement restitched them, and 7,748 of the bank's 7,770 flops took
       their scan input from another flop, so one set of test patterns and
       one equivalence proof could not serve both revisions.
     - medium
     - Both levels can stitch the first revision's chains in their order,
       read from its stitched layout. The top does so, and its repair keeps
       the logic in both revisions. The bank, stitched so, overflowed its
       global routes, and keeping the logic through its repair left it with
       router markers, so its chains still follow its own placement. A bank
       derived from the first revision's final netlist, tree and places kept
       the chains and passed the logic item, but did not route either. The
       first revision's bank made from the second's final layout routed and
       kept one netlist, but the second revision's top then did not route.
     - frozen logic item of the second revision's sign-off runs, scan shift
       script (run release_1_1; runs second_revision_derived_netlist and
       shared_bank, working builds at commits c271ff9 and d5eae55)
     - top passes (frozen logic PASS); bank open (signoff/pending)
   * - C7
     - A partition's port-register clocking depended on its outline: in the
       shorter second-revision bank the placer put the export head's clock
       gate on the other side of the tag column, and the export registers
       came 25 to 30 ps late through a channel-mouth buffer.
     - high
     - Four attempts at the bank (a derived layout, placed gates, a bypass
       of the extra buffer, gates held at the first revision's places) did
       not keep the boundary within 30 ps, and are recorded. The fix is at
       the top: each bank view lists, for every data port, the earliest and
       latest arrival of the registers behind it, the banks' clock pins are
       aimed 5 ps after the top's boundary registers, and each top leaf at a
       bank's data pins is moved into the window of its own partners by
       driver swaps and delay cells, so that the bank's spread no longer
       needs to follow its outline.
     - flat timing of both revisions (run release_1_1), run boundary_skew,
       attempt d
     - passes in both revisions
   * - C8
     - No limit held the transition on clock paths, and a clock net of the
       bank reached 181.5 ps at SS at a leaf buffer's input (signoff_fourth),
       where it had carried 100.8 ps.
     - medium
     - Both levels' constraints hold clock paths to 100 ps once the trees
       exist, the flow repairs clock nets to nine tenths of it on global
       routes and again on the routed level, and the clock slew script fails
       without a limit.
     - clock slew script, runs clock_transition and release_1_1
     - passes in both revisions; the second revision's bank, whose split
       copy stood at 150.5 ps, moves that copy halfway toward its clock gate
       on the routed level
