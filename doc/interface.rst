Sundsvall-TCC interface
=======================

``tcc_top`` takes per-packet updates on the update link at its west edge and
sends export records on a 256-bit AXI4-Stream at its east edge. It samples the
time of day and is configured over APB at its north edge. The formats of the
signature, the latency bucket, the store record and the export record are given
in the Sundsvall-TCC specification, Formats. The counter rules and the effect
and minimum length of each reset are given in its sections Counter ranges and
Reset.

Top ports
---------

==================  ===  =====  =====  ==============================================
port                dir  width  edge   function
==================  ===  =====  =====  ==============================================
``core_clk``        in   1      south  core clock, 943 ps
``core_rst_n``      in   1      south  core reset, active low, asynchronous at the pin
``upd_valid``       in   1      west   update offered
``upd_ready``       out  1      west   update accepted in this cycle, registered
``upd_signature``   in   64     west   [1:0] bank, [9:2] set, [63:10] tag
``upd_ingress_ts``  in   32     west   ingress time stamp, ns
``upd_egress_ts``   in   32     west   egress time stamp, ns
``upd_bytes``       in   16     west   bytes of the packet
``upd_losses``      in   8      west   losses reported with the packet
``tod_ns``          in   48     north  time of day, ns, sampled every cycle
``exp_tvalid``      out  1      east   export beat valid, registered
``exp_tready``      in   1      east   export beat accepted
``exp_tdata``       out  256    east   export beat data, registered
``exp_tlast``       out  1      east   second beat of a record, registered
``apb_clk``         in   1      north  APB clock, 10 ns, asynchronous to core_clk
``apb_rst_n``       in   1      north  APB reset, active low, asynchronous at the pin
``apb_psel``        in   1      north  APB select
``apb_penable``     in   1      north  APB enable
``apb_pwrite``      in   1      north  APB write
``apb_paddr``       in   12     north  byte address
``apb_pwdata``      in   32     north  write data
``apb_prdata``      out  32     north  read data, registered
``apb_pready``      out  1      north  access complete, registered
``apb_pslverr``     out  1      north  access error, registered
``scan_en``         in   1      south  scan shift enable
``test_mode``       in   1      south  test mode, clock gates transparent
``scan_in``         in   40     south  [8b+7:8b] chains of ``u_bank<b>``, [38:32]
                                       top core chains, [39] APB chain
``scan_out``        out  40     south  same order as ``scan_in``
==================  ===  =====  =====  ==============================================

In the RTL the top's own ``scan_out`` bits are tied to zero, and the bank bits
come from the banks' ``scan_out``. Chains are stitched after placement.

Update link
-----------

An update is transferred at a rising edge of ``core_clk`` at which ``upd_valid``
and ``upd_ready`` are both high. ``upd_ready`` leaves a register and does not
depend on ``upd_valid``, and an update offered while it is high is accepted. The
update fields are sampled only at a transfer, so the sender may change or
withdraw an update that has not been accepted. ``upd_ready`` can be high while
``upd_valid`` is low.

``upd_ready`` is low from the 6th ``core_clk`` edge after ``core_rst_n`` falls,
while the store is being cleared, and until the configuration has been received
after the reset. A core reset discards every count that the block holds,
including those of updates accepted up to that edge. ``upd_ready`` rises between
512 and 1,024 ``core_clk`` cycles after ``core_rst_n`` rises, provided the APB
side is out of reset, and 526 cycles after it when the APB side is idle. After
that it falls only when the bank addressed by the update at the head of the
ingress has no credit, or when the ingress skid buffer is full. This is
head-of-line blocking by design, so an update for a free bank can wait behind
one for a busy bank.

The time stamp of an update is the value of ``tod_ns`` sampled at the edge that
accepts it. ``tod_ns`` is expected to count in ns and is compared modulo 2^48.
The latency and its bucket are computed from the two time stamps as the
Sundsvall-TCC specification, Formats, states.

Export stream
-------------

A beat is transferred at a rising edge of ``core_clk`` at which ``exp_tvalid``
and ``exp_tready`` are both high. Once ``exp_tvalid`` is high, it stays high and
``exp_tdata`` and ``exp_tlast`` stay unchanged until the beat is accepted.
``exp_tvalid`` does not wait for ``exp_tready``. There is no TKEEP, TSTRB, TID,
TDEST or TUSER.

A record is sent as two beats. The first carries record bits [255:0] with
``exp_tlast`` low, and the second carries record bits [383:256] in
``exp_tdata[127:0]``, zeros above, with ``exp_tlast`` high. The stream can send
one beat a cycle and one record every two cycles. ``exp_tready`` may stay low
for any time. Records then wait in the FIFO and the banks, and when those are
full the update link slows down, but no count is lost.

Records of one bank leave in the order the bank made them. The records of one
flow all come from one bank, so they leave in order, and their last-seen times
do not decrease. Records of
different banks are interleaved by a round-robin arbiter, and their relative
order is free. When an age or flush operation exports both ways of a set, way
0's record leaves before way 1's. The export time in a record was sampled at
least 3 ``core_clk`` edges before the record's first beat.

``exp_tvalid`` is low from the 6th ``core_clk`` edge after ``core_rst_n`` falls
until the reset has ended, and the reset can end a record after
its first beat. The second beat of such a record is never sent, and the first
beat after the reset is always the first beat of a record, with ``exp_tlast``
low. The receiver must drop the incomplete record.

APB
---

The APB slave has a 12-bit byte address and 32-bit data. The register is
selected by the whole of ``apb_paddr``, so an address that is not word aligned
is an unmapped address. A write always writes the whole register.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` leave registers, and
``apb_prdata`` is zero for writes and for errors, with the one exception given
under Requests that meet. ``apb_penable`` is not used, and an access is taken
from its setup phase.

A read of an APB-domain register, and any access to an unmapped address,
completes in the first access-phase cycle with no wait state. A write to a
configuration register completes the same way unless a configuration transfer is
in flight. It then waits, with ``apb_pready`` low, until that transfer has been
acknowledged (at most 32 ``apb_clk`` cycles while the core is out of reset),
because the configuration registers themselves are the data of the transfer. An
access to a core register waits for a request and acknowledge handshake to the
core. It completes within 32 ``apb_clk`` cycles of its setup phase while the
core is out of reset, and in about 9 cycles at the nominal clocks. Such an
access completes with ``apb_pslverr`` high and read data zero if the
synchronized core-in-reset flag is set when it starts or becomes set while it
waits. During an APB reset ``apb_pready`` is low.

Registers
---------

=======  =================  ======  ============  ======  ============================================
address  name               access  reset         domain  fields
=======  =================  ======  ============  ======  ============================================
0x000    ID                 RO      0x7CC0_0100   APB     constant
0x004    CTRL               RW      0x0000_0001   APB     [0] AGE_EN
0x008    WALK_INTERVAL      RW      0x0000_0100   APB     [15:0] core cycles between age operations,
                                                          0 is taken as 1
0x00C    AGE_THRESHOLD      RW      0x000F_4240   APB     [31:0] ns (1 ms)
0x010    RESIDENCE          RW      0x0001_86A0   APB     [31:0] residence limit R, ns (100 us)
0x020    STATUS             RO                    core    [0] READY, [1] FLUSH_BUSY, [2] INIT_BUSY
0x024    FLUSH              WO                    core    [0] write 1 to request a flush, reads 0
0x028    UPDATES            RO      0             core    [31:0] accepted updates, wraps
0x02C    EXPORTS            RO      0             core    [31:0] exported records, wraps
=======  =================  ======  ============  ======  ============================================

Bits not listed read as zero, and writes to them are ignored. A write to a
read-only register is ignored and completes without error. An access to any
other address completes with ``apb_pslverr`` high and read data zero.

CTRL, WALK_INTERVAL, AGE_THRESHOLD and RESIDENCE form the configuration. After a
write to one of them, the core uses the new values within 32 ``apb_clk`` cycles
of the write's completion, unless a reset intervenes. When a new WALK_INTERVAL
applies is given in the Sundsvall-TCC specification, Walker and aging. The core always uses a set
of values that was held in the APB registers at one time, never a mix of two.
AGE_THRESHOLD must exceed RESIDENCE plus one walk period (256 x WALK_INTERVAL
core cycles, and 768 for WALK_INTERVAL below 3), which software must keep and
the hardware does not check.

STATUS.READY is set when the store has been cleared and the configuration
received after a core reset. STATUS.INIT_BUSY is set from the core reset until
every clear operation of the store clear has left the banks' walk queues. A
write of 1 to FLUSH sets STATUS.FLUSH_BUSY 2 ``core_clk`` edges after the core
serves the write. It falls when all 256 flush operations have left every bank's
walk queue, and records of the flush can then still be in the export path. A
FLUSH write while INIT_BUSY or FLUSH_BUSY is set is ignored. UPDATES counts
updates accepted on the update link. EXPORTS counts records whose second beat
was accepted. A read of a core register returns the value that it held at the
``core_clk`` edge that served the request, which lies between the start of the
access and its completion.

Bank ports
----------

``tcc_bank`` has the parameter ``DEPTH`` (default 10) and no other. All outputs
leave registers.

=================  ===  =====  =====  ===============================================
port               dir  width  edge   function
=================  ===  =====  =====  ===============================================
``core_clk``       in   1      south  core clock
``core_rst_n``     in   1      south  synchronous reset, active low, registered again
``stb_valid``      in   1      north  one update for this bank
``stb_key``        in   62     north  {tag, set}
``stb_bucket``     in   3      north  latency bucket
``stb_bytes``      in   16     north  bytes
``stb_losses``     in   8      north  losses
``stb_latency``    in   24     north  saturated latency
``stb_time``       in   48     north  current time in every cycle, and the update's
                                      stamp when ``stb_valid`` is high
``stb_credit``     out  1      north  one pulse per update taken from the input
                                      queue, in the cycle after it is taken
``cfg_residence``  in   32     north  residence limit R, ns
``walk_valid``     in   1      north  one walk operation
``walk_op``        in   2      north  0 clear set, 1 age set, 2 flush set,
                                      3 drain buffer
``walk_set``       in   8      north  set of operations 0 to 2
``walk_cutoff``    in   48     north  aging cutoff time, operation 1
``walk_credit``    out  1      north  one pulse per walk operation, in the cycle
                                      after it leaves the walk queue
``bex_valid``      out  1      south  one export record
``bex_key``        out  62     south  key of the record
``bex_record``     out  256    south  store record
``bex_reason``     out  2      south  0 evicted, 1 aged, 2 flushed, 3 counter
``bex_credit``     in   1      south  one pulse per free receive slot at the top
``scan_en``        in   1      south  scan shift enable
``test_mode``      in   1      south  test mode
``scan_in``        in   8      south  scan chains
``scan_out``       out  8      south  scan chains, tied to zero in the RTL
=================  ===  =====  =====  ===============================================

Each cycle in which a valid or credit signal is high stands for one item, so at
most one item crosses each of them in a cycle. The sender of each kind of item
holds credits, and it sends only when it holds one.

======================  ============  ==============  ===================================
items                   sender        credits         credit returned
======================  ============  ==============  ===================================
updates                 top ingress   8 (IQ_DEPTH)    when the update leaves the input
                                                      queue
walk operations         top walker    4 (WQ_DEPTH)    ops 0 to 2 when issued into the
                                                      pipeline, op 3 when every entry
                                                      that held counts when the op
                                                      reached the head of the walk
                                                      queue has been drained and the
                                                      last of those drains has entered
                                                      the pipeline
export records          bank          0, then 3       when the arbiter frees a receive
                                      (ARB_SLOTS)     slot
======================  ============  ==============  ===================================

The walker relies only on the order that the credit of op 3 gives, in which the
drains of a drain-buffer operation enter the pipeline ahead of every later walk
operation of the bank. The cycle in which that credit returns moves the
flush's records by a few cycles and is otherwise not seen at the top's ports.

The ingress and walker reset their counters to the full value. The bank starts
with no export credit, and the arbiter pulses ``bex_credit`` three times after
reset and once for each slot freed later. ``bex_valid`` is high for one cycle
per record, and records can leave in consecutive cycles. The bank's
``stb_credit``, ``walk_credit`` and ``bex_valid`` are low while its registered
reset is set, and its data outputs are undefined. The bank ignores ``stb_valid``,
``walk_valid`` and ``bex_credit`` while its registered reset is set, which
includes the first cycle in which ``core_rst_n`` is high at its port, and the
top sends nothing on them before the bank is out of reset. ``cfg_residence``
changes only when a configuration transfer completes, and a new value applies
from the next cycle.

When ``stb_valid`` is low, ``stb_time`` holds ``tod_ns`` as sampled two
``core_clk`` edges earlier. An update reaches ``stb_valid`` at the earliest two
edges after it was accepted on the update link, so its stamp is then also two
edges old. ``stb_time`` never goes back behind a stamp already sent.

Requests that meet
------------------

The outcomes below hold at the ports. Where the order is free, the testbench
must accept each order listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two updates to one flow
     - The link carries one update a cycle, so two updates never arrive in one
       cycle. Back-to-back updates merge in consecutive cycles without a stall.
   * - An update in the cycle its entry drains
     - It merges into the cleared entry and is carried by the next drain. No
       count is lost or counted twice.
   * - A drain and a walk operation on one set
     - They execute one after the other in issue order, and the result equals
       that serial order. Drains issue first, except that a clear, age or flush
       operation issues after at most four drains have passed it, and a clear
       operation issues ahead of a drain that waits for export room. A
       drain-buffer operation never holds drains back. Which goes first is
       free. A flush after a drain exports the drained counts as flushed, and a
       flush before it leaves the drain to allocate a new record.
   * - A second drain of a flow before the first one's write-back
     - The second sees the first's result through the bypass. The flow keeps
       one record, and each count is added once.
   * - A drain one operation after an age or flush operation on its set
     - Each way that the walk operation cleared is seen as invalid, and the
       drain allocates a new record. A cleared record is never merged into.
   * - Eviction of a flow against its reallocation
     - The evicted record is exported. The flow's next drain, even one operation
       later, misses and allocates a new record, which can evict another. The
       evicted record leaves before any later record of the flow.
   * - Aging against new updates of the flow
     - A record whose last-seen time is before the cutoff is aged even when
       newer counts of the flow wait in the buffer. Those counts form a new
       record. The rule on AGE_THRESHOLD keeps this from happening to a flow
       that updates at least once per walk period.
   * - Flush against updates
     - Updates are accepted during a flush. A flush covers the counts that had
       reached a bank's buffer when the bank took the drain-buffer operation,
       and the records valid in a set when its flush operation reaches it. These
       are exported as flushed, or earlier as evicted or counter. Updates that
       were still in the steering pipeline or the input queue at that moment,
       and updates accepted during the flush, can be in its records or stay in
       the buffer or the store, and both are allowed. Each bank takes one
       drain-buffer operation in a flush, so an update that reaches its buffer
       after that leaves the buffer during the flush only when its entry drains
       for another cause (half range, the residence limit, or a miss that finds
       no free entry). A flush started after the
       update link has been idle for 64 ``core_clk`` cycles with ``exp_tready``
       high exports every held count. All its records have left once
       STATUS.FLUSH_BUSY reads 0 and ``exp_tvalid`` has then stayed low for 64
       ``core_clk`` cycles. The cycles in which its records leave are free.
   * - A FLUSH write during a flush or during the store clear
     - It is ignored and completes without error.
   * - An APB access against a core reset
     - A core-register access that is waiting or new while the synchronized
       core-in-reset flag is set completes with ``apb_pslverr`` high and read
       data zero. A FLUSH write in that state has no effect. When the
       acknowledge and the flag arrive in the same ``apb_clk`` cycle, the flag
       wins and the access completes with ``apb_pslverr``, and a read then
       returns the value that the core served rather than zero. A request raised
       before a core reset is never served by the core after it. APB-domain
       registers are not affected, and a configuration write during a core reset
       is sent when the flag falls.
   * - An APB access against an APB reset
     - An access in progress is abandoned without completion, and the master
       must start it again. Configuration writes are replaced by the defaults,
       which are sent to the core after the reset. A FLUSH request that reached
       the core before the reset is performed, otherwise it is dropped, and
       both are allowed.
   * - An access in the first cycle after a reset ends
     - After ``apb_rst_n`` rises, ``apb_pready`` stays low until the
       synchronized reset ends, and an access started then completes normally
       after those wait states. After ``core_rst_n`` rises, a core-register
       access completes with ``apb_pslverr`` until the flag has fallen in the
       APB domain, and normally afterwards. An update offered after a core reset
       waits for ``upd_ready``.
   * - A configuration write while a transfer is in flight
     - The write waits with ``apb_pready`` low until the transfer in flight
       has been acknowledged, so the core never sees a mix of two
       configurations. The register then takes the value and one more transfer
       follows with the whole configuration as it is then.
   * - Both resets together
     - The order in which they end is free. ``upd_ready`` rises only after the
       store clear and a configuration transfer that started after both resets
       ended.
