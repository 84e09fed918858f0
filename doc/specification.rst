Sundsvall-TCC specification
===========================

Sundsvall-TCC is the in-band telemetry flow-context cache of a 2x400G NIC. It
keeps one record for each flow that the host collector watches, merges a stream
of per-packet updates into those records, and exports a record to the host when
the record is evicted, aged out or flushed, or when one of its counters reaches
half of its range. The block is built in ASAP7 for a core clock of 1.06 GHz
(943 ps). It is a top level, ``tcc_top``, that holds four copies of one hardened
partition, ``tcc_bank``, placed as ``u_bank0`` to ``u_bank3``. The bank index is
the instance number.

What is seen at the ports and registers, and the outcome wherever requests meet,
is given in the Sundsvall-TCC interface. The targets are those of the
Sundsvall-TCC requirements, Targets. Figures that rest on the estimated cell
counts or on the typical-only SRAM views are marked as estimates and are
replaced by the measured figures listed under Floorplan, Measured sizes.

Data flow
---------

The ingress unit takes one update per cycle from the packet pipeline on the
update link at the west edge. It registers the update, computes the latency as
egress minus ingress time stamp, bins it into one of eight buckets, saturates it
to 24 bits, and stamps the update with the time of day. Bits [1:0] of the
signature select the bank, and the update is sent on the steering bus, which is
pipelined through the channels between the banks. Flow control to each bank is
by credits.

In the bank, the update passes the input queue and reaches the pre-aggregation
buffer, where a repeated flow is merged in its arrival cycle. The buffer drains
aggregates one at a time into the read-modify-write pipeline, which merges them
into a 2-way, 256-set store of 512 records a bank (2,048 in all). Records that
leave the store go through the bank's export queue to the top's export arbiter,
which writes them into the export FIFO. The FIFO sends each 384-bit record as
two beats on the 256-bit AXI4-Stream at the east edge.

The walker clears the store after a core reset, ages idle records at a
programmed interval, and flushes the buffers and the store on request. The APB
register file at the north edge runs on its own asynchronous clock and carries
configuration to the core by handshake.

Units
-----

The top holds these units.

=========================  ====================================================
unit                       function
=========================  ====================================================
``tcc_ingress``            skid-buffered input register, latency, bucket and
                           saturation, time stamp, credit counters per bank,
                           steering bus source
steering channel pipeline  registers that carry the steering bus, the walk
                           operations and the credits through the channels
``tcc_walker``             store clear after reset, aging, flush
``tcc_export_arb``         receive slots per bank, round robin, bank index and
                           export time, one record every two cycles
export channel pipeline    register that carries the export records of
                           ``u_bank0``, the bank farthest from the arbiter
``tcc_export_fifo``        256 records of 384 bits in ``u_fifo_lo``
                           (fakeram7_256x256, bits 255:0) and ``u_fifo_hi``
                           (fakeram_256x128, bits 383:256), output registers
``tcc_regs``               APB register file in the ``apb_clk`` domain, with
                           the core-side configuration and status register and
                           the handshakes between the domains
=========================  ====================================================

Each bank holds these units, in data-flow order.

=======================================  ======================================
unit                                     function
=======================================  ======================================
input queue (``tcc_bank_inq``)           ``IQ_DEPTH`` = 8 updates in a head
                                         register and a ring of 7, one credit
                                         returned per update taken
pre-aggregation buffer (``tcc_preagg``)  ``DEPTH`` entries (10 in the RTL, 4
                                         to 12 allowed), fully associative on
                                         the 62-bit key
walk queue (``tcc_bank_walkq``)          ``WQ_DEPTH`` = 4 walk operations
read-modify-write (``tcc_rmw``)          merge, allocation, eviction, walk
                                         operations, same-set bypass
store                                    ``u_tag0``, ``u_tag1`` (256x64) and
                                         ``u_rec0a``, ``u_rec0b``, ``u_rec1a``,
                                         ``u_rec1b`` (256x128), behind SRAM
                                         wrappers
export queue (``tcc_bank_expq``)         ``EQ_DEPTH`` = 4 records in a head
                                         register and a ring of 3, waiting for
                                         an export credit
=======================================  ======================================

The queue depths and credit counts are constants of ``tcc_pkg``. ``DEPTH`` is
the only parameter of ``tcc_bank``.

Formats
-------

The 64-bit signature is split as follows. The key is ``{tag, set}``, the
signature without its bank bits.

===============  =======================
signature bits   field
===============  =======================
[1:0]            bank
[9:2]            set
[63:10]          tag (54 bits)
===============  =======================

The latency L is ``(upd_egress_ts - upd_ingress_ts) mod 2^32`` in ns, taken as
unsigned at its full 32 bits. The bucket is chosen from the full value.

======  =================================
bucket  latency L (ns)
======  =================================
0       L < 256
1       256 <= L < 1,024
2       1,024 <= L < 4,096
3       4,096 <= L < 16,384
4       16,384 <= L < 65,536
5       65,536 <= L < 262,144
6       262,144 <= L < 1,048,576
7       L >= 1,048,576
======  =================================

The peak-latency value of an update is ``min(L, 0xFFFFFF)``. It is saturated at
the ingress before any maximum is taken. A latency of 0x01000005 therefore
counts as 0xFFFFFF, not as 5.

Time is 48 bits of ns and is compared modulo 2^48. Time a is before time b when
``(b - a) mod 2^48`` lies in [1, 2^47). The time stamp of an update is the value
of ``tod_ns`` sampled at the ``core_clk`` edge at which the update is accepted.

The steering word is broadcast to all banks with one valid bit per bank.

==========  ======  ==========================
bits        width   field (bank port)
==========  ======  ==========================
[61:0]      62      key (``stb_key``)
[64:62]     3       bucket (``stb_bucket``)
[80:65]     16      bytes (``stb_bytes``)
[88:81]     8       losses (``stb_losses``)
[112:89]    24      saturated latency (``stb_latency``)
[160:113]   48      time (``stb_time``)
==========  ======  ==========================

The time field is valid in every cycle. In a cycle in which a valid bit is set
it is that update's stamp, and otherwise it is ``tod_ns`` as sampled two
``core_clk`` edges before the edge that presents it at the bank's port. Stamps
leave in acceptance order, so the time field never goes back behind a stamp
already sent.

An update accepted at edge E is held in the ingress head register, which
carries the stamp with it. When its bank has a credit it is loaded into the
steering register at edge E+1, passes the channel register at E+2 and is taken
into the bank's input queue at E+3. Without a credit it waits in the head
register, and the skid register behind it takes one more update.

A buffer entry holds a valid bit, the key, the narrow counters of Counter
ranges, the peak latency (24 bits), the last-seen time (48 bits), the time of
its oldest undrained update (48 bits), a has-counts bit and its place in the
order of least recent hits.

The tag word of a way is 64 bits.

=========  ========================================================
bits       field
=========  ========================================================
[53:0]     tag
[54]       valid
[63:55]    age, bits [24:16] of the last-seen time of the drain that
           last wrote the way (units of 65,536 ns)
=========  ========================================================

A clear operation writes both tag words as zero. An age or flush operation
writes a tag word with the valid bit low into each way that it invalidates and
leaves the other way alone. The bits of an invalid tag word other than the
valid bit are unspecified, and nothing reads them.

The store record of a way is 256 bits. Macro ``a`` of a way holds bits [127:0]
and macro ``b`` holds bits [255:128].

==================  ===========================================
bits                field
==================  ===========================================
[12i+11:12i]        count of latency bucket i, i = 0 to 7 (12)
[127:96]            packets (32)
[167:128]           bytes (40)
[183:168]           losses (16)
[207:184]           peak latency (24)
[255:208]           last-seen time (48)
==================  ===========================================

The export record is 384 bits. The signature is ``{key, bank index}`` and
equals the signature of the flow's updates. The export time is ``tod_ns`` as
sampled at the edge that loads the record into the FIFO's write register.

==========  ======  ==================================
bits        width   field
==========  ======  ==================================
[63:0]      64      signature
[319:64]    256     store record
[367:320]   48      export time
[369:368]   2       reason
[383:370]   14      zero
==========  ======  ==================================

Beat 1 carries record bits [255:0] with ``exp_tlast`` low. Beat 2 carries record
bits [383:256] in ``exp_tdata[127:0]``, zeros in ``exp_tdata[255:128]``, and
``exp_tlast`` high.

=======  =========  ======================================  ========================
reason   name       cause                                   way afterwards
=======  =========  ======================================  ========================
0        evicted    a drain misses in a set with both ways   holds the drained flow
                    valid, and the older way is the victim
1        aged       an age operation finds the way's         invalid
                    last-seen time before the cutoff
2        flushed    a flush operation finds the way valid    invalid
3        counter    a drain merge leaves a store counter     valid, counters and peak
                    at or past half range                    zero, tag and last-seen
                                                             kept
=======  =========  ======================================  ========================

A counter export carries the merged record, with the counts of the drain that
took the counter to half range. The way is then written back with its counters
and peak at zero.

The collector adds the records of one flow. For each flow, the sum of each
counter over its exported records, plus what the block still holds, equals the
sum over its accepted updates, and the peak is the maximum.

The walker sends one of four operations to a bank, with a set and, for aging, a
cutoff time.

=======  ============  =================================  ====================
code     operation     effect                             export room reserved
=======  ============  =================================  ====================
0        clear set     both tag words written as zero,    0
                       with no read
1        age set       valid ways older than the cutoff   2
                       exported as aged and invalidated
2        flush set     valid ways exported as flushed     2
                       and invalidated
3        drain buffer  every buffer entry with counts     1 for each drain
                       drained
=======  ============  =================================  ====================

Pre-aggregation buffer
----------------------

A hit is compared, selected and merged in its arrival cycle. Each entry
compares its key and computes its own sums beside the comparator. The adders
thus run in parallel with the compare, and only the load enable depends on the
match. An update hits an entry that is valid and holds its key, whether or not
the entry still holds counts. A drained entry keeps its key, so a hit that
looked only at entries with counts would let a flow take a second entry (see
Decisions from the protocol models).

The merge adds one to the update's bucket count and to packets, adds bytes and
losses, takes the maximum of the peak, and sets last-seen to the update's stamp.
An update that hits an entry without counts, or that allocates an entry, loads
the entry's counters from the update alone and sets the oldest-undrained time to
its stamp. The valid and has-counts bits of an entry are reset and never gated.
The counters and peak are clocked only on a load or a drain, and the key,
last-seen and oldest-undrained time only on a load.

The order of least recent hits is kept as one bit for each pair of entries. An
allocation counts as a hit, and a drain leaves the order unchanged.

A drain moves an entry's key, counters, peak and last-seen time into the single
drain register and clears the entry's counters and peak in place. The entry
keeps its key and last-seen time with has-counts low. An update to the same flow
in the drain cycle merges into the cleared entry and does not wait. The drain
register is released at the edge that ends the drain's cycle 0 in the
read-modify-write pipeline, and a new drain can be loaded at that same edge.

At most one entry drains in a cycle, and only while the drain register is free.
The causes are taken in this priority:

1. a drain-buffer operation, for the entries that it marked, lowest index first,
2. a miss that finds no free entry, which drains the least recently hit entry,
3. a counter of the entry at or past half range, lowest index first,
4. an oldest undrained update older than the residence limit R, that is,
   ``(now - oldest) mod 2^48 >= R``.

A miss takes the lowest-numbered entry that is invalid or has no counts. If
there is none, it drains the least recently hit entry and puts the new flow in
it in the same cycle. While the drain register is busy, or while a drain-buffer
operation still has marked entries, such a miss stalls the input queue. A hit to
an entry at or past three-quarter range stalls the input queue unless that
entry drains in the same cycle. A blocked export path thus slows intake and
loses no count.

The residence check visits one entry per cycle in turn. It forms
``now - oldest`` in one register stage and compares it with R in the next, so an
expiry is seen up to ``DEPTH`` + 2 cycles after it occurs. A result for an entry
that drained while its check was in flight is dropped.

A drain-buffer operation acts when it reaches the head of the walk queue. In
that cycle the buffer marks every valid entry that holds counts and is not
draining in that cycle. The operation completes, leaves the walk queue and
returns its walk credit once every marked entry has drained and the last drain
that it caused, or one loaded in the marking cycle, has left the drain register
into the pipeline. It never enters the pipeline and reserves no export room of
its own. Counts that reach the buffer after the marking cycle are not covered.

Read-modify-write pipeline
--------------------------

With single-port macros, an operation needs a read slot and a later write
slot. The pipeline takes at most one operation (a drain or a clear, age or
flush operation) every two cycles. Age and flush operations issue at most two in
six cycles, because two of them hold all four places of export room until the
cycle after their cycle 3. An issue flop toggles in every cycle from reset,
and operations issue only in the cycles in which it is set, so reads fall on one
parity of cycle and writes on the other. An operation that misses its slot
waits one cycle. The loop takes 4 cycles, within the 5 that the requirements
allow. The cycles below are counted from the edge that issues the operation.

=====  ================================================================
cycle  stage
=====  ================================================================
0      operation register, set address to all six macros as a read (a
       clear operation does not read)
1      payload register loaded and drain register or walk-queue head
       released at the starting edge, macro outputs through the bypass
       into the 640-bit read register and the tag compare, captured at
       the ending edge
2      way choice, merge, store half-range check and age cutoff compare,
       write register loaded at the ending edge
3      macros written, first export record pushed into the export queue
4      way 1 of an age or flush operation pushed into the export queue
=====  ================================================================

The macros change their outputs at every enabled edge. A write edge shows the
old word at the written address and an idle edge gives an unknown value, so all
read data is captured at the first edge after the read and nothing later looks
at the macro outputs. The macros are disabled in cycles with no read or write.

The operation one behind reads its set in the cycle before the one ahead writes.
The write register therefore carries the set, the tag word, the record, a tag
and a record write enable for each way, the restart flag and the export flags
and reason. When the operation one behind reads the same set, every way that
the operation ahead writes is taken from the write register into the read
register and into the tag compare, in place of the macro output. This includes a
tag word whose valid bit was cleared, and a record restarted by a counter
export, which is bypassed with its counters and peak at zero. A flush or an
age operation that clears both ways is thus seen by the next operation. An
operation two behind reads after the write and needs no bypass. The bypass also
covers a second drain of a flow whose first allocation has not yet been written.

An operation issues only when the export queue has room for all the records that
it can export (see Formats). A room counter starts at ``EQ_DEPTH``. A drain
takes 1 at issue, an age or flush operation 2, and a clear operation none. A
record sent from the export queue gives 1 back, and room that an operation
reserved but did not use is given back after its cycle 3, so the pipeline sees
it one cycle later. Nothing then stalls inside the pipeline.

Drains go before walk operations, with one exception. A starvation count runs
from 0 to ``WALK_STARVE_LIMIT`` = 4 and counts the drains that issue while a
clear, age or flush operation waits at the head of the walk queue. At 4 no drain
issues until that walk operation has its room and issues, and the count returns
to 0 whenever a walk operation issues. The count never runs for a drain-buffer
operation at the head, because that operation completes only through drains and
holding them back would deadlock the bank (see Decisions from the protocol
models). A clear operation needs no room and issues ahead of a drain that is
waiting for room. A walk operation issues at once when no drain is waiting. A
clear, age or flush operation therefore waits for at most four drains plus the
time the export queue takes to free two places.

The way is chosen in cycle 2. A drain takes the way that hits. Otherwise it
takes an invalid way (way 0 first), and if both ways are valid, the victim is
the way whose ``(now_age - age) mod 512`` is larger, with way 0 on a tie, where
``now_age`` is bits [24:16] of the current time. The victim is exported as
evicted and replaced. The choice is exact while both ways were written less than
512 age units (33.5 ms) ago.

A drain that hits adds the counters, takes the maximum of the peak, and copies
the drain's last-seen time, and the age becomes bits [24:16] of that last-seen
time. A drain that allocates writes its aggregate in the same way. If any store
counter is then at or past half range, the merged record is exported with reason
counter and the way is written back with counters and peak at zero and with
tag, valid bit and last-seen time kept. A new record starts from a buffer
aggregate, which is below store half range, so an allocation never exports with
reason counter.

An age operation exports each valid way whose last-seen time is before the
cutoff, with reason aged, and writes that way's tag word with the valid bit low.
A way that it does not age is not written. A flush operation does the same for
each valid way with reason flushed. A clear operation writes both tag words as
zero without a read but still takes a slot pair. Walk operations never write
the record macros. When an age or flush operation exports both ways, way 0 is
pushed in cycle 3 and way 1 in cycle 4, so way 0's record leaves first.

Counter ranges
--------------

The buffer holds narrow counters and the store wide ones. Half range starts a
drain from the buffer and a counter export from the store. Three-quarter range
stalls a hit in the buffer unless the entry drains in the same cycle.

==============  ========  ========  ==============  ======  ========  ===============
counter         buffer    half      three-quarter   store   store     largest step
                width     range     range           width   half      per update
==============  ========  ========  ==============  ======  ========  ===============
bucket count    10        512       768             12      2^11      1
packets         12        2^11      3,072           32      2^31      1
bytes           24        2^23      3 x 2^22        40      2^39      65,535
losses          14        2^13      3 x 2^12        16      2^15      255
==============  ========  ========  ==============  ======  ========  ===============

No counter can wrap. A buffer counter takes an update only while it is below
three-quarter range, or in the cycle its entry drains, when it merges into the
cleared entry. One step is smaller than a quarter of the range, and a buffer
counter therefore stays below full range (for example bytes reach at most
12,582,911 + 65,535, below 2^24). Each store counter is below store half range
before a merge, because a merge that reaches it exports the record and restarts
the way, and a new record starts from a buffer aggregate, which is below store
half range. A merge adds at most the buffer maximum, and store half range minus
one plus the buffer maximum is below 2^width for each counter (for bucket
counts 2,047 + 1,023 = 3,070 < 4,096). The peak saturates at 0xFFFFFF and
last-seen is modular.

Export path
-----------

The bank's export queue holds ``EQ_DEPTH`` = 4 records, the head in the
register that drives the ``bex_*`` ports and three behind it in a ring. It sends
the head when it holds an export credit, with ``bex_valid`` high for one cycle
per record, and records can leave in consecutive cycles. The bank counts its
credits in 2 bits. The arbiter holds ``ARB_SLOTS`` = 3 receive slots for each
bank, as a queue with the oldest record first. It pulses ``bex_credit`` once per
slot when it leaves reset and once for each slot freed later, and the bank
starts with no credit. Banks with a stored record take turns round robin. A
record that arrives while no bank has one stored goes straight on, with fixed
priority among banks arriving in the same cycle. The arbiter puts the bank
index into the signature and loads the record into the FIFO's write register,
which samples ``tod_ns`` as the export time at that edge. The first beat of the
record leaves no earlier than 3 edges later.

The credit round trip is 5 cycles for banks 1 to 3 and 6 cycles for bank 0,
whose export record passes a channel register on its way east while its credit
does not. Three slots at one record every two cycles cover 6 cycles. The
arbiter writes one record every two cycles into the FIFO in steady state, and
while the output is stalled it can write one in each cycle until the FIFO is
full.

The FIFO macros are single-port. A record is read when the FIFO is not empty and
fewer than two records are held in the read in flight, the landing register and
the beat registers. Writes use the cycles with no read, so one record every two
cycles is written and drained at the same time. The read data is taken only in
the cycle after the read, into the beat registers when they are free and
otherwise into a 384-bit landing register, because the macro outputs change at
every later edge. ``exp_tready`` drives only clock-gate enables and the valid
and last bits. While ``exp_tready`` stays low the FIFO fills first, then the
arbiter's slots and the bank export queues, and then the pipelines stop
issuing.

Walker and aging
----------------

The walker sends each operation to all four banks in the same cycle, to each
bank as soon as it holds a walk credit, and moves to the next set when all four
have taken the current one. After a core reset it sends a clear operation for
sets 0 to 255, waits until every walk credit has returned, and then ends
STATUS.INIT_BUSY. At two cycles per operation in lockstep the clear takes 512
cycles.

When CTRL.AGE_EN is set and the core is configured, the first age operation goes
out at once, and one more follows every WALK_INTERVAL core cycles (0 is taken as
1), with the sets in increasing order and wrapping. An age operation also waits
until the previous set has gone to every bank. The interval timer holds during
the store clear, during a flush and while AGE_EN is low. A set that was partly
sent when a flush started is finished after the flush. The cutoff is ``tod_ns``
as sampled one edge before the walk-operation register loads, minus
AGE_THRESHOLD, modulo 2^48. The walk period P is 256 x WALK_INTERVAL core cycles,
and 768 for WALK_INTERVAL below 3 (61.8 us by default), when no credit holds it
back. A new WALK_INTERVAL takes effect when the running interval ends. Clearing
AGE_EN pauses the running interval until AGE_EN is set again. The age operation
that goes out at once is the first after a core reset.

A write of 1 to FLUSH starts a flush unless the store clear or another flush is
in progress, in which case it is ignored. STATUS.FLUSH_BUSY rises 2 core edges
after the core serves the write. The walker sends a drain-buffer operation to
every bank and waits until every walk credit has returned, so that each bank has
passed its marked counts into the pipeline. It then sends flush operations for
sets 0 to 255 as fast as the credits allow and waits again for every credit.
STATUS.FLUSH_BUSY falls at that point, when all 256 flush operations have left
every bank's walk queue. Records of the flush can then still be in the bank
export queues, the arbiter or the FIFO. Aging pauses during a flush.

A flush covers the counts that had reached a bank's buffer when that bank took
the drain-buffer operation, together with every record valid in a set when its
flush operation reaches it. Updates that were still in the steering pipeline or
the input queue at that moment may stay in the buffer, or reach the store after
their set was flushed, and stay there. The drains of marked entries reach the
store ahead of the flush operations because drains go first and the starvation
count is 0 when the first flush operation reaches the head of the walk queue.

The cycles in which a flush's records leave are not specified. A flush fixes
which counts and records it covers, that each bank's records leave in the order
in which the bank made them, and the end that STATUS.FLUSH_BUSY and the idle
rule of the Sundsvall-TCC interface, Requests that meet, give. Within these its
records can leave a few cycles earlier or later. The requirements and the
architecture ask only that a flush drains every buffer and then exports every
valid record, and the collector adds the records of one flow whatever the
cycle in which each arrives, so no user of the block can depend on that cycle.
A bank that returned the credit of its drain-buffer operation while the last
drain still waited in the drain register would change only these cycles,
because that drain would still enter the pipeline ahead of the bank's flush
operations.

The age threshold must exceed R plus one walk period. Counts wait in a buffer
for up to R before the store's last-seen time reflects them, and the walker
reaches each set once per walk period. With the threshold above both, a flow
that updates at least once per walk period is never aged while its counts wait
in the buffer. The rule is the duty of software and is not checked by the
hardware. The defaults (R = 100 us, P = 61.8 us, threshold 1 ms) meet it.

Configuration and status crossing
---------------------------------

``tcc_regs`` holds the configuration registers in the ``apb_clk`` domain, and
``tcc_regs_core`` holds the core's copy, STATUS, UPDATES and EXPORTS in the
``core_clk`` domain. Two four-phase handshakes with a level request and a level
acknowledge connect them, one for the configuration and one for core-register
accesses. Each request and acknowledge crosses a three-flop ``tcc_sync``
synchronizer, and so does the core-in-reset flag on its way to the APB side.

The whole configuration is sent after any configuration write and after the
APB side sees the core-in-reset flag fall. The data of the transfer is the
configuration registers themselves. A transfer starts only while the
acknowledge is low and never in the cycle of a configuration write, and a
configuration write waits with ``apb_pready`` low while a transfer is in
flight, so the core never sees a mix of two configurations. The core takes the
values in the cycle it serves the request.

A core-register access carries ``apb_paddr[3:2]``, ``apb_pwrite`` and
``apb_pwdata[0]``. A read returns the value that the register held at the core
edge that serves the request. The core's read-data register has no reset,
because the APB side may still be sampling it when a core reset drops the
acknowledge. Such an access takes about 9 ``apb_clk`` cycles, and accesses to
APB-domain registers complete with no wait state.

A core reset aborts a transfer in flight. The APB side drops its request when it
sees the core-in-reset flag and waits for the acknowledge to fall. After its own
reset the core serves a request only after it has seen that request low once,
so a request raised before a core reset is never executed. Pending and new
core-register accesses complete with ``apb_pslverr`` while the synchronized flag
is set.

The crossing needs ``core_clk`` to run at least 4 times as fast as
``apb_clk`` (every testbench run passes at 4, run clock_ratio at commit ``db74e25``), which
the functional mode meets with a ratio of 10.6. The
handshakes are relied on only in the functional mode. The register map is in
the Sundsvall-TCC interface, Registers.

Throughput
----------

============================================  ===========================
traffic                                       bound
============================================  ===========================
every update to one flow                      one update a cycle,
                                              1.06 G updates/s
export stream                                 one record every two cycles,
                                              530 M records/s
new flows alone, store full                   about 0.53 G updates/s
distinct flows to one bank, buffer full       one update every two cycles
============================================  ===========================

A hot flow is absorbed by the buffer, and the range rule sends the store at most
one drain for 512 updates. Once the store is full each new flow evicts a record,
and traffic of new flows is limited by the export stream. Distinct flows aimed
at one bank each need a drain once the buffer is full, and the pipeline takes
one operation every two cycles. The sustained workload of the testbench keeps
within these bounds. It measures the hot phase as updates per microsecond (at
least 1,060) and the flush of a full store as cycles per exported record (at
most 2.0).

Reset
-----

Both resets are active low and asynchronous at the pins. Each enters a
three-flop ``tcc_sync`` synchronizer and is then pipelined to its loads, one
register stage for each fan-out region. The bank receives ``core_rst_n`` as an
ordinary synchronous input from the top and registers it once more. No register
has an asynchronous reset, because no ASAP7 scan flip-flop has one. Only valid
and control bits are reset, and data registers are not. Both clocks run during
reset.

===========================  ===========================  ==========================
item                         core reset alone             APB reset alone
===========================  ===========================  ==========================
core units                   buffers, pipelines, queues,  keep running
                             walker, export path and
                             FIFO emptied, records in
                             flight lost
UPDATES, EXPORTS             zero                         keep counting
configuration registers      core copies lost, the whole  defaults, sent to the core
                             configuration is sent again  after the reset ends
                             after the reset ends
``upd_ready``                low until the store is       unchanged, updates keep
                             cleared and the              flowing
                             configuration received
``exp_tvalid``               low, a record cut after its  unchanged
                             first beat is not finished
APB                          core-register accesses end   ``apb_pready`` low
                             with ``apb_pslverr``
===========================  ===========================  ==========================

The reset edges are counted in ``core_clk`` edges after ``core_rst_n`` changes
at the pin, and they are the same for its fall and its rise.

======  ===================================================================
edge    register that changes
======  ===================================================================
1 to 3  synchronizer
4       the bank port register (``core_rst_n`` at each bank's pin) and the
        top's first reset stage
5       the reset register inside each bank, so the banks enter and leave
        reset here
6       the reset registers of the top's units (ingress, walker, export
        path, core side of the register file, channel registers), which
        also form the core-in-reset flag; ``upd_ready`` and ``exp_tvalid``
        fall, so that no transfer completes at edge 7
7       first edge at which the top's units are reset
======  ===================================================================

Every count that the core holds is lost, including those of updates accepted at
or before edge 6 of the fall. The top's units leave reset one edge after the banks, and a
bank ignores ``stb_valid``, ``walk_valid`` and ``bex_credit`` while its own
reset register is low, which includes the first cycle in which ``core_rst_n`` is
high at its pin. The top sends its ``ARB_SLOTS`` export credits to a bank only
after the bank is out of reset. After the rise, the APB side sees the
core-in-reset flag fall about 6 core and 3 to 4 APB cycles later, and
core-register accesses complete with ``apb_pslverr`` until then. ``upd_ready``
rises 526 core cycles after the rise when the APB side is idle, because the
store clear of 512 cycles dominates. The APB logic enters and leaves reset 4
``apb_clk`` edges after ``apb_rst_n`` changes at its pin.

Each reset must be held low for the longer of 5 ``apb_clk`` cycles and 64
``core_clk`` cycles, which is 60.4 ns at the nominal periods, with both clocks
running. The terms come from what each reset must clear.

=====  ========================================================  ===============
reset  must clear                                                length
=====  ========================================================  ===============
core   every core register, which sees the synchronized reset    2 core
       for as many cycles as the pin is low, after the
       synchronizer has captured it
core   the core-in-reset flag, which is high for as long as the  2 APB
       pin is low and must be seen by the APB side through its
       synchronizer
APB    the configuration request, dropped at the first reset     4 core + 4 APB
       edge, seen low by the core after 3 edges, the             (43.8 ns)
       acknowledge dropped at the 4th and brought back
       through the synchronizer in 3 APB edges plus one for
       the phase
=====  ========================================================  ===============

If the APB side missed the flag it would not send the configuration again, and
the core would never raise ``upd_ready``. If the APB logic left reset before the
acknowledge of a transfer cut off by the reset had come back through the
synchronizer, that acknowledge could end the next transfer before the core had
taken it. The 5 APB cycles cover both terms. The latency of
the core reset is 7 edges, but its length needs only a captured cycle, and 64
cycles keep a wide margin so that the rule holds when the reset pipeline or the
channels gain a stage. The testbench applies each reset at this length, alone
and together.

Clocking and test
-----------------

Each level has one ``core_clk`` tree. The bank's tree is built inside the
partition, and the macros' clock pins are on the register tree, with no separate
macro tree. ``core_clk`` enters at the south edge of the top. The top's tree
drives the banks' clock pins early by the banks' insertion delay, so that the
registers on both sides of a bank boundary see the clock within 30 ps of each
other in flat timing, at SS and at FF. The tree builder balances a bank's pin
against the latest register that the bank's timing view gives, and it balances
its branches at one corner only. A branch's delay grows from FF to SS by a
factor that depends on its cells: about 1.56 for large buffers on long wires
(BUFx24) and 1.7 for small ones (BUFx4). The bank's tree is made of large
buffers, so the top's tree, which pads the top's registers to the banks'
insertion, is built of the same large sizes (BUFx12f, BUFx16f and BUFx24), and
the two sides of a boundary then keep their distance at both corners.

The registers at the data ports of each level are evened out at SS and FF
together: each leaf buffer that clocks them is swapped for a neighbouring size
or Vt, or gets a delay cell in front of it, until the leaf's mean arrival is
closest to the median at the worse corner. The bank does this on its global
routes, the top at its tree stage and again on its routed and extracted wires,
where routing had spread them by up to 40 ps at SS. Each bank view comes with
the mean clock arrival of all its registers and of the registers at its data
ports, and on the routed top each bank's clock pin then gets strong delay cells
(BUFx12f or BUFx24, which keep the sharp edge that the view assumes) until its
port registers come 5 ps after the top's registers on the same paths, as
closely as the two corners allow together. The clock gates of registers at a
bank's data pins take no delay for setup: their enables are repaired in the data
path.

A bank's port registers do not see the clock together: the second revision's
spread over about 50 ps at SS, the export queue's late and the input queue's
early, so that a top register whose partners are all late missed the 30 ps
while the means agreed. Each bank view therefore also lists, for every data
port, the earliest and latest clock arrival of the registers behind it, from the
clock pin, with a sharp and with a 40 ps edge at the pin; the top interpolates at
the edge that its tree gives the pin. On the routed top, after the means, each
leaf of the top's boundary registers that stands outside the window of arrivals
keeping all its registers within 25 ps of all their partners, at SS and at FF,
is moved into it by the same swaps and delay cells, in two routed rounds. A
delay cell makes a leaf later only, which is why the banks are aimed 5 ps late.

Inside the bank, M1 to M4 are closed over the tag column and M5 runs north and
south only, so a clock net cannot cross the column. Every clock net with sinks
in both channels beside the column gives the sinks of the far channel to a
buffer at that channel's mouth, so that the tree builder balances each net on a
length that the router can keep.

Every pin on a clock path of either level is held to a transition of 100 ps at
every corner and in both modes (``set_max_transition -clock_path``), once the
trees are built: on ideal clocks the placer would read the limit against the
unbuffered clock nets. A slow edge makes a stage's delay move with the corner
and with on-chip variation, which the boundary skew cannot afford. The limit is
about a tenth of the functional period (94 ps), rounded up, and twice the 45 ps
to which the bank's tree builder drives its own nets, so that a channel-mouth
buffer or a net round the tag column's end may carry a longer wire. The flow
repairs clock nets to nine tenths of the limit on global routes (bank) or
placement (top), which leaves room for the detours of detailed routing, and to
the limit on the extracted wires of the routed level: a larger buffer or clock
gate drives the net, and on the bank's global routes a gated branch whose wire
is too long for the largest buffer hands its far loads to a copy of its driver
on the same parent net. Where such a copy, on the routed bank, still sees a
slow edge at the end of a long wire from a driver with no larger size, it is
moved halfway toward the driver, ahead of the bank's last timing repair.

``apb_clk`` enters at the north edge and clocks only ``tcc_regs`` and its
synchronizers in the east strip. The two clocks are asynchronous in both
modes.

=======  =========  ==========  ========  =====  ==================================
mode     clock      period      setup     hold   notes
                                unc.      unc.
=======  =========  ==========  ========  =====  ==================================
func     core_clk   943 ps      30 ps     8 ps
func     apb_clk    10 ns       300 ps    8 ps   asynchronous to core_clk
shift    core_clk   10 ns       30 ps     8 ps   ``scan_en``, ``test_mode`` high
shift    apb_clk    10 ns       300 ps    8 ps   ``scan_en``, ``test_mode`` high
=======  =========  ==========  ========  =====  ==================================

All ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

=====================  =====  ================================  ===============
ports                  edge   budget in func                    budget in shift
=====================  =====  ================================  ===============
update link            west   380 ps in and out                 4.0 ns
``tod_ns``             north  420 ps in                         4.0 ns
export stream          east   470 ps in and out                 4.0 ns
APB                    north  4.0 ns in and out (``apb_clk``)   4.0 ns
scan                   south  30% of the period (283 ps)        4.0 ns
=====================  =====  ================================  ===============

The bank's ports are registered at both ends. The top carries them through the
channels with at most 300 um of M6 or M7 wire in one cycle. At the bank's own
level, 410 ps is given to the outside as input delay and 390 ps as output delay
in the functional mode, as measured on the placed top (run record "tcc_top: port
budgets of the bank"), and the path from a pin to its first register or from the
last register to a pin must fit in the rest. The raw reset pins enter only the
first flop of their synchronizer and are excluded from timing for that reason.
Data that crosses between the clocks with a handshake is held from the request
to the acknowledge, and its paths are limited to one ``core_clk`` period so that
it has settled before the synchronized request is seen.

Clock gates are the kit's ICG cells behind a wrapper. They gate the data of
buffer entries, pipeline data stages and register-file groups, and their test
enable is tied to ``test_mode``. Valid and control bits are not gated, and they
are the only registers with a reset. No gated register has a reset, so no gate
needs the reset in its enable, and a reset in mid-traffic reaches every register
that has one. The data left in gated registers is never used until a valid bit
is set again.

Full scan uses swapped scan flip-flops stitched in placement order. A chain
never mixes clock domains. The 40 chains come to ``scan_in`` and ``scan_out`` at
the top's south edge, and the scan ports are declared in the RTL of both levels.
The top's seven core chains are stitched in stripes from west to east, and each
chain's pins stand under its stripe (the west strip, the three channels and the
east strip), so that the wire from a chain's input pin to its first flop is short
in the functional mode too, where it is timed at 30% of the period.

==========================  ===================================
``scan_in`` / ``scan_out``  chains
==========================  ===================================
[8b+7:8b], b = 0 to 3       the 8 chains of ``u_bank<b>``
[38:32]                     7 top chains on ``core_clk``
[39]                        1 chain on ``apb_clk``
==========================  ===================================

SLVT cells are at most 25% of the cells at each level, and LVT is unrestricted.

Floorplan
---------

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area after detailed placement of the scan
netlist, with taps, ties and placement buffers counted and clock tree, fill and
decap cells left out, over the core area less the macro footprints. The
project's own script measures it on the placed database. The sign-off figure
counts the macros over the whole core and is much higher for the same bank
(about 78% at the estimate). A bank is at 53% at RTL freeze. Hold buffers on the
macro inputs (about 700 a bank) and the clock tree come later into the same
channels and are counted in the channel budget.

Bank outline
~~~~~~~~~~~~

The six macros of a bank take 7,022 um2 (four 256x128 of 16.72 x 84 um and two
256x64 of 16.72 x 42 um). With the estimated 24,000 cells at about 0.13 um2, the
cell area is 3,120 um2 (estimate), and the bank core is

  7,022 + 3,120 / 0.53 = 12,909 um2, rounded up to about 13,000 um2 (estimate).

The width is set by three macro columns of 16.72 um and two channels of about
12 um, which gives 74 um. The height follows from the area, 13,000 / 74 = 176 um
(estimate). The record stacks are 168 um high, which leaves room for the
second revision's north strip. Sizes are rounded up to whole sites (0.054 um)
and rows (0.27 um), and the outline is set again from the measured area at the
trial floorplan and frozen at RTL freeze.

Inside the bank the record macros form two columns. Way 0 (``u_rec0a``,
``u_rec0b``) stands along the west edge with its pins facing east, and way 1
along the east edge with its pins facing west. The tag macros are stacked in a
third column between them, ``u_tag0`` facing west and ``u_tag1`` facing east, so
that each way's tag and record pins face the same channel of about 12 um. The
tag column stands 20 to 30 um above the south edge, so that both channels meet
below it, where the export queue sits. The floorplan puts its foot 28 um up,
because the write registers feed both ways' macros and their nets pass under the
column, and the floorplan check holds it between 20 and 30 um. The buffer and
input queue sit in the north part next to the input pins, and the merge logic
between the columns. The macros have their signal pins on the west side. A macro
whose pins face east is mirrored about its vertical axis. No macro is rotated,
because the M4 supply straps of the macros must cross the bank's M5 straps. No
macro enters the north strip that the second revision removes.

Top outline
~~~~~~~~~~~

The top is one row of the four banks, west to east, between a west strip and an
east strip, with the banks' south edges aligned. This follows the data flow,
with updates entering west and exports leaving east, and it is the arrangement
in which a north strip taken from each bank costs the top the same depth.

==========================  ===================================  ==================
region                      contents                             size (estimate)
==========================  ===================================  ==================
west strip                  ingress, credit counters             14 um wide
banks                       four ``tcc_bank``, south edges       74 x 176 um each
                            aligned
channels                    channel pipeline registers,          10 um, at most 12
                            repeaters                            (four channels)
east strip                  arbiter, FIFO macros, export output  44 um wide
                            registers along the east edge,
                            walker and register file near the
                            north pins
north and south margins     pin access, drops to bank pins       8 um each
==========================  ===================================  ==================

The width is 14 + 4 x 74 + 4 x 10 + 44 = 394 um and the height 176 + 2 x 8 = 192
um, a ratio of 2.05 (estimate). The FIFO macros stand in one column in the east
strip (33.25 and 16.72 um wide, 84 um high each) with their pins facing west,
toward the arbiter. Their column also stays out of the top's north strip. Buses
that would run farther than 300 um in one cycle get a register stage in a
channel on the way. One stage of registers stands in the channel between
``u_bank1`` and ``u_bank2``. It carries the steering bus (165 bits), the walk
bus with the residence limit (94 bits) and the input and walk credits of every
bank, so that all four banks see them with the same delay, and the export record
of ``u_bank0``, the bank farthest from the arbiter. The credit loop from the
ingress to a bank's input queue and back must not exceed ``IQ_DEPTH`` = 8
cycles, so that one bank can take an update every cycle. The widest cut, at the
east strip, carries about 1,400 wires against about 3,000 M6 tracks over the
height (estimate).

Layers, pins and power
~~~~~~~~~~~~~~~~~~~~~~

The banks route on M1 to M5 and the top on M1 to M7. The steering and export
buses run over the banks on M6 and M7, which the banks leave free. M8 and M9
carry power. The banks have rails on M1 and M2, straps on M3 and M5, and M5
supply pins, which the top reaches from M8 and M9 by via stacks. The top's own
cells are fed by M5 straps. The static IR drop of 3% per rail is split as 2.0%
for the top (bumps to bank pins and top cells) and 1.0% inside a bank. The
macros take 16 mW in each bank and 9 mW in the top at full rate.

The top is fed at a bump array: 16 um pads on a 40 um grid for each rail, the
VSS array offset by half a pitch, each pad feeding the M9 straps under it. A
bank's current enters the top's grid at the middle of each of its M5 pins, so
the pin's resistance from there to the nearest via stack counts in the top's
drop. The bank's M5 straps, which are its pins, are therefore 0.312 um wide,
with stacks of two cuts down to its rails, and the top's stacks from M8 to them
are eight cuts deep.

=========  ====================================  ======================================
level      edge                                  pins
=========  ====================================  ======================================
top        west                                  update link
top        east                                  export stream
top        north                                 ``tod_ns``, APB
top        south                                 ``core_clk``, ``core_rst_n``, scan
bank       north                                 steering, configuration, walk
                                                 operations, input and walk credits
bank       south                                 export records, export credits,
                                                 ``core_clk``, ``core_rst_n``, scan
=========  ====================================  ======================================

Bank pins are on M5. The top's west and east pins are placed below the line
that the second revision's north edge takes, so that they stay exactly in place
together with the south pins of both levels.

Second revision
~~~~~~~~~~~~~~~

The second revision is built from the same netlist. Each bank gives up a strip
of depth d along its north edge, deep enough to raise its utilization from 53%
to 56%, and the top loses the same depth. The strip is sized from the first
revision's detailed placement, with A its cell area and F its free area (core
less macros), both as defined under Utilization, and W the bank width:

  d x W >= F - A x (1 - m) / 0.56,

with d rounded up to a whole row. The margin m stands for the second
revision's own placement, whose cell area falls short of the first revision's,
because its shorter rows hold fewer taps and its shorter wires take fewer
repair buffers. Over the strips of 25 to 29 rows and the placement settings
tried in run second_revision_strip the shortfall was 0.1% to 1.02%, so m is
1.1%. At the estimated outline, with A = 0.53 F and no margin, the rule gives
17 rows (4.59 um, estimate).

The first revision's placement, as the release run of signoff_third rebuilt it
(commit fb5c560), holds A = 4,780.4 um2 in F = 9,018.4 um2 (53.01%) with
W = 73.710 um, so

  d x 73.710 >= 9,018.4 - 4,780.4 x 0.989 / 0.56 = 575.8 um2,

d >= 7.812 um, which rounds up to 29 rows (7.830 um). The north pins of the top
and of each bank move south by d in the same order, and the west, east and
south pins do not move. Clocks, constraints and targets are those of the first
revision. A script compares the kept pins of the two revisions.

The floorplan check holds each revision's utilization to the window that its
rounding leaves. The first revision's height is rounded to the nearest row, so
its figure lies within half a row's share of 53% either way (52.94% to 53.06%).
The second revision's strip is rounded up and its cell area lies between the
first revision's less m and the first revision's, so its figure lies between
56% and (56% + one row's share) / (1 - m), 56.00% to 56.76%, where one row's
share is 56% of a row's area over the free area. The check also holds the strip
to the number of rows that the rule gives from the first revision's figures.

``make REVISION=2`` lays out the first revision's synthesized netlists of both
levels in a build folder of their own. The bank's floorplan is computed as in
the first revision, its strip from the first revision's placed database, and
its core then ends at the strip's edge, so that the macros, halos and taps
below it stand exactly as before. The soft blockages at the channels' mouths
beside the tag column are 20 um long instead of 10, because the second
revision's channels hold more cells: with 10 um mouths the 29-row bank left
5,688 router violations beside the tag column's foot and top. Every bank
pin is taken from the first revision's floorplan, the north ones lowered by d,
because the pin placer gives other places in a shorter die. Global placement
keeps the same headroom over the utilization as in the first revision (a target
density of 0.66 at 56%, against 0.62 at 53%). The top's outline follows from
the bank's abstract, and its pins are placed by the same rules, so the top
needs no setting of its own. The outlines are 75.870 x 211.950 um for the bank
and 428.544 x 233.010 um for the top, and the bank's own utilization is 56.35%
(run second_revision_strip, layouts of commit 1dc4753).
The top's second revision stitches its scan chains in the first revision's
order, read from the first revision's stitched layout, and the top's repair
keeps the synthesized logic in both revisions (only sizes, buffers and clones
change), so that the top's second revision is the first revision's netlist
register by register and one set of its test patterns serves both. The bank's
second revision stitches its chains by place and its repair rebuilds cones of
logic on its own placement. Stitched in the first revision's order, after
global placement or before it, its global routes overflowed, and keeping the
logic through the bank's placement repair left the first revision's bank with
2,684 router markers (run boundary_skew). Laid out from the first revision's
whole final logic (``BANK_FIRST_LOGIC=1``, its chains included), the bank kept
that logic register by register but left 5,878 to 13,143 router markers, from
every placement start tried (run first_logic). Derived from the first revision's
final netlist, clock tree and places, with the rows lost in the north part made up
in the channels below it, the bank again kept the logic but its rows were 0.78 full
and left 16,308 to 86,819 router markers (run second_revision_derived_netlist).
The other way round, the first revision's bank made from the second revision's
final layout with the strip added (``BANK_FROM_SECOND=1``: every cell and wire
kept, the 255 north pins' nets routed again), both banks routed clean and held
one netlist, chain order, clock tree and set of places; but the tops' synthesis
reads the bank's views, so both tops changed with it, and the second revision's
top then left 1,726 router markers in the south margin under the fourth bank
(run shared_bank, working builds, the bank on the scripts of commit ``c271ff9``, the tops on working versions of the steps that commit ``d5eae55`` keeps behind options). The option is off, and the banks of the two revisions
therefore still need their own patterns.
``scripts/compare_pins.py`` holds the final DEF of each level to the first
revision's: signal pins on the west, east and south edges must be equal in
layer, shape and place, and north ones equal but for the lower edge. Supply
pins, the bank's M5 straps, are shorter with the die and are only counted.

Measured sizes
~~~~~~~~~~~~~~

The estimates above are replaced by these measurements. The bank's figures
are those of its routed layout at ``DEPTH`` = 10 and the top's those of its
routed layout, both from the sign-off runs recorded in the run table
(signoff_third, layouts of commit 07e11e7, whose figures equal those of
signoff_second). The bank is taller than estimated because its scan flip-flops
alone take about 2,600 um2 and every port carries a buffer. The top's own logic
stays 18% over its estimate of 15,000 cells with ``DEPTH`` set, mostly in the
export arbiter's receive slots (about 4,230 registers); nothing is padded or
cut to reach an estimate. These outlines are
frozen (see RTL freeze).

=====================================  ======================  ======================================
quantity                               estimate                measured
=====================================  ======================  ======================================
bank cells                             24,000                  23,632 after synthesis
bank cell area                         3,120 um2               4,705 um2 movable, after placement
``DEPTH``                              8                       10
bank outline                           74 x 176 um             75.870 x 219.780 um
bank utilization (own figure)          53%                     53.0%
bank utilization (sign-off figure)     78%                     76.0% (release_1_1)
second revision strip depth d          17 rows, 4.59 um        29 rows, 7.830 um
second revision bank utilization       56%                     56.35% (own figure,
                                                               second_revision_strip)
second revision outlines               bank and top d lower    75.870 x 211.950 um and
                                                               428.544 x 233.010 um
top cells (own logic)                  15,000                  17,573 after synthesis (release_1_1)
top outline                            394 x 192 um            428.544 x 240.840 um
bank clock insertion delay                                     301 ps at SS (register mean,
                                                               release_1_1)
registers across a bank boundary       within 30 ps            -23.4 to +17.8 ps at SS, -20.0 to
                                                               +24.9 ps at FF (flat timing,
                                                               release_1_1); second revision
                                                               -24.1 to +29.0 ps at SS, -27.4 to
                                                               +20.3 ps at FF
clock-path transition                  at most 100 ps          89.6 ps at SS, 86.1 ps at FF (flat,
                                                               release_1_1); second revision
                                                               91.3 ps at SS, 88.0 ps at FF
channel stages of each bus             1 (RTL)                 1
scan chain lengths                                             bank 971 or 972, top core 947, APB 138
SLVT share, bank and top               at most 25%             5.0% and 14.8% (release_1_1)
=====================================  ======================  ======================================

Decisions from the protocol models
----------------------------------

The bank's protocol was model-checked in Murphi before its RTL was written, at
the smallest size at which requests collide. One model holds the messages
between the units of a bank, and the other steps the read-modify-write pipeline
one clock edge at a time with all its tables. Both check ownership (one buffer
entry and one valid store record per flow), data (for every flow, the counts
sent less the counts exported equal the counts held), order and progress. A
message that its receiver does not expect, a read of an undefined value and a
deadlock are errors. They are run by ``make model`` outside CI, and each
counterexample below is kept as a faulty variant of its model, which
``make model-faults`` runs and which must fail.

==========================  ================================  ================================
item                        bank messages                     read-modify-write pipeline
==========================  ================================  ================================
further checks              store cleared before the first    every write-back and its
                            update, flush order, at most 4    records equal the operation
                            drains while a clear, age or      applied alone in issue order,
                            flush operation waits, no item    no read and write in one cycle,
                            sent without room or credit,      no capture of an idle or written
                            the bank can always drain         macro output, export room never
                                                              exceeded
flows                       3                                 3, all in one set
buffer entries              2 (8 in the design)               none, drains arrive freely
store                       2 ways, 1 set                     2 ways, 2 sets (one sees walk
                                                              operations only)
input, walk, export queues  1, 2, 2                           export queue 4
receive slots at the top    1                                 none, the queue sends at any rate
half ranges                 buffer stall 1, store 2           store 3, drains of 1 or 2 counts
starvation limit            4                                 4
states                      1,658,307                         838,525
rules fired                 6,883,434                         2,459,834
run time (4 threads)        40 s                              25 s
==========================  ================================  ================================

About half of each run proves the progress property. The faulty variants take
about 3 minutes together with their builds.

The bank model leaves out the pipeline's timing (each operation is one step),
the arbiter's round robin, the FIFO and the two beats of the stream, every
record field but the packet count, and resets after the start. It has no time,
so residence and half-range drains, aging, the victim choice and the least
recently hit entry are free choices. An input queue of 2 entries raised the run
to about 200 s and was left out. The pipeline model leaves out the buffer and
the walker, the drain-buffer operation, ages, every record field but the packet
count, flows in set 0 and resets after the start. It takes the macro output
after a write edge as unknown rather than as the old word, which is enough
because no correct capture reads it.

The counterexamples, the rules they led to, and the testbench runs that cover
them are listed below. The runs are named by their ``test`` plusarg, and every
one passes on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - counterexample
     - rule
     - testbench run
   * - A flush of a set with flows A and B in its two ways is followed one
       operation later by a drain of B. A bypass of one way replaces only way
       0, so B's stale way 1 comes from the macro and the drain merges into the
       record that the flush has just exported.
     - The write register carries each way's tag word, record and write
       enable, and every way that the operation ahead writes is bypassed
       (Read-modify-write pipeline).
     - ``flush_race``, directed: the drains of one flow are swept cycle by
       cycle across the flush of its set, and its counts must be exported
       exactly once.
   * - The macros start with valid tags, and a drain follows the last clear
       operation at the next issue slot. With a bypass of one way it reads an
       old tag in way 1 and hits a record from before the reset.
     - The clear operation's tag words go through the same bypass of both
       ways.
     - ``reset_both``, directed: every set of every bank is looked up once
       after the store clear from a random start state, and no record may
       leave. ``pipeline`` repeats the lookups from the default start state.
   * - A flush or age operation waits while a drain takes every issue slot,
       and in the bank model an age operation never finds two free places
       while drains take each one that frees.
     - At most 4 drains pass a waiting clear, age or flush operation
       (Read-modify-write pipeline).
     - ``saturate``, directed: an idle record must be aged, and a flush must
       finish, within a bound while new flows keep every export queue full.
   * - The starvation count also ran for the drain-buffer operation. After 4
       drains the operation marks an entry, drains are held behind an
       operation that never enters the pipeline, and the bank deadlocks.
     - The count runs only for a clear, age or flush operation at the head of
       the walk queue, never for the drain-buffer operation.
     - ``saturate`` and ``flush_race``, by their traffic: their flushes under
       drain load would not finish.
   * - A count is drained into the drain register just before the bank takes
       the drain-buffer operation, which then finds no entry with counts. A
       flush operation that issued ahead of that drain would leave the count
       in the store after the flush.
     - The drain-buffer operation completes only when its drains have left
       the drain register, drains go ahead of walk operations, and the
       coverage rule of a flush is stated in Walker and aging.
     - ``flush_race`` and the closing flush of every run, by their traffic.
   * - Two entries are drained and keep their keys without counts. If a hit
       matched only entries with counts, the next update of one flow would
       take a free entry, and two entries would hold that flow.
     - A hit matches every valid entry by key, with or without counts
       (Pre-aggregation buffer).
     - ``workload`` and ``counter``, by their traffic: hot flows are hit again
       right after each drain, and two entries of one flow would both take
       the hit and count it twice.
   * - An operation issued in any cycle lets a drain issued three cycles after
       a clear operation read on the edge at which the clear operation writes.
     - Operations issue only on one parity of cycle, set by a flop that
       toggles from reset.
     - ``pipeline``, by its back-to-back operations on neighbouring sets.
   * - A drain that takes its read data one cycle late finds it unknown,
       because the next edge was a write of the operation ahead or an idle
       edge.
     - Read data is captured at the first edge after the read, with the
       bypass in front of that register.
     - ``pipeline``, by its traffic, and every run, since an unknown record
       would reach the export stream.

Three counterexamples have a directed testbench run: the flush followed by a
drain (``flush_race``), the clear followed by the first lookups (``reset_both``
and ``pipeline``) and the starved walk operation (``saturate``). The other five
are covered only by the traffic of the runs named. The deadlock on the
drain-buffer operation and a flush operation ahead of a drain would show as a
flush that does not finish or a count left after the closing flush, and no run
places a drain at the exact cycle of the model's trace. The two entries of one
flow, the issue on either parity and the late capture would each corrupt
counts or data in ordinary traffic. The exact timing of the second
counterexample cannot occur in the RTL, because ``upd_ready`` rises only after
every clear operation has left the walk queues, and an update then needs many
more cycles to become a drain.

The models also fixed these points:

- The walker takes a drain-buffer or flush pass as done only when all of its
  walk credits have returned. Aging is paused, so no other operation is
  outstanding.
- A clear operation writes both tag words without a read. An age operation
  writes only the ways that it ages. The model has a flush operation write both
  tag words with the valid bit low, while the RTL writes only the valid ways
  that it exports, which leaves the same store.
- A drain carries less than the store's half range, so an allocation never
  exports a record with reason counter, which the models assert.
- Export room is taken from the registered queue count and the reservations,
  so room given back at write-back is seen one cycle later.

Cases from the mutant check
---------------------------

The mutant check of sign-off changes one bit of the RTL at a time and runs every
testbench run against the changed design. The changes below passed every run of
an earlier testbench. Each is listed with what it does at the ports, and with the
run whose check now fails on it, the proof that it changes nothing, or the reason
why it still stands. The runs are named by their ``test`` plusarg and the proofs
by their case in ``tests/mutants/cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - change
     - effect at the ports
     - testbench run or proof
   * - The walker keeps offering the current step of a drain-buffer or flush
       pass to ``u_bank2`` after that bank has taken it.
     - While another bank waits for a walk credit, ``u_bank2`` takes the same
       operation again. A second drain-buffer operation drains counts that
       reached the bank's buffer after the first one, and the flush then exports
       them.
     - ``flush_race``, directed: bank 0's export path is full when the flush
       starts, so its age operations hold all its walk credits. A flow sent to
       each other bank after STATUS.FLUSH_BUSY reads 1 must stay out of the
       records of that flush.
   * - In ``u_bank0`` a clear operation no longer issues ahead of a drain that
       waits for export room (top survivor 18, ``tcc_rmw.sv`` line 122).
     - None at the top's ports. Clear operations are sent only in the store
       clear after a core reset, while the buffers are empty and ``upd_ready``
       is low, so no drain ever waits beside one. At the bank's own ports a
       clear operation can meet a waiting drain, and it then issues later
       (``clear_room_bank``), so only the top can be proved equal.
     - none. It stands as a survivor, with its precondition checked: the
       checker ``clear_beside_waiting_drain`` fails every testbench run in
       which a clear operation meets a drain that waits for export room
       (``make bench-checks``, broken case ``make bench-checks-broken``, see
       Checks inside the design). No proof of the top was made, because clear
       operations run for 512 cycles after each core reset, beyond the depth
       that a bounded proof of the top reaches.
   * - A bank takes the operation code left in the walk queue's next slot as a
       drain-buffer request while the queue is empty (bank survivor 5,
       ``tcc_bank.sv`` line 117).
     - None at the top's ports. After a drain-buffer operation the walker sends
       the flush operations of sets 0 to 3 with all four walk credits, and they
       refill its slot before the queue can run empty. Such a slot is therefore
       seen only in the first cycles after a core reset, while the buffer is
       empty and the store clear rewrites the four slots. At the bank's own
       ports a walk operation that arrives in the bank's first cycle out of
       reset, with code 3 left in slot 0, is taken out of the queue by the
       flush that the slot started and never issues (``drain_request_bank``).
     - ``drain_request_top``: equal at the ports of ``tcc_top``, with the
       change in all four banks, in a bounded proof of 40 cycles that covers
       the cycles after a reset (see below). Later cycles rest on the
       walker's order above.
   * - The drain-buffer operation completes while the last drain that it caused
       still waits in the drain register (bank survivor 94, ``tcc_preagg.sv``
       line 316).
     - The walk credit returns before that drain has left the drain register
       (two cycles early when the drain issues at once, one cycle late when
       the buffer holds no counts), and the flush's records leave that much
       earlier or later. The drain still enters the pipeline ahead of every
       flush operation of its bank, because drains go before walk operations
       and the starvation count is 0 when the first flush operation arrives.
     - none. It stands as a survivor: the cycles in which a flush's records
       leave are free (Walker and aging), so no check may depend on them.
   * - The input queue loads its head register in every cycle in which the head
       is free, also with nothing to load (bank survivor 97,
       ``tcc_bank_inq.sv`` line 35).
     - None. The buffer reads the head register only while its valid bit is
       set.
     - ``inq_head_load``: proved equal at the ports of ``tcc_bank`` by
       k-induction of depth 2.
   * - The valid bit of buffer entry 9 rises after a core reset, and the entry
       keeps the key that it held before the reset.
     - The first update of that flow after the reset hits entry 9 instead of
       taking entry 0, so at a flush it drains after flows that arrived later.
     - ``pipeline``, directed: after a core reset the flow that held each
       bank's highest entry and then a new flow of the same set are sent. At
       the flush the first must leave first, from way 0.

Proofs of mutants
~~~~~~~~~~~~~~~~~

``make mutant-proofs`` proves each case of ``MUTANT_PROOFS`` and fails unless
every one is proved equal, and ``make mutant-bounded`` does the same for the
bounded cases of ``MUTANT_BOUNDED``. ``make mutant-proofs-broken`` runs a change
that the ports show and passes only when that proof fails, and
``make mutant-differences`` runs the cases that must find a difference. A script applies the mutation to a
copy of the RTL in the build folder (``MUTANT_BUILD``). Yosys reads both
copies of the level, flattens them, and brings out every register as a pair of
ports for its present and next value. The miter holds one set of registers for
both copies, and asserts in every cycle that the two compute the same next value
of every register and the same outputs. The two are then equal at the level's
ports in every cycle, by induction over the cycles. A register that the case
names as free has its own copy in the changed design and is compared only while
its condition holds. The proofs run in SymbiYosys on smtbmc with z3, with
these settings:

- The SRAMs are black boxes. Their pins are compared like outputs, and their
  read data is one free value shared by both copies.
- Each clock gate becomes the enable of its registers, which is what the gate
  passes at a rising edge. ``test_mode`` and ``scan_en`` are held at 0, as the
  mutant check holds a clock gate's test pin.
- Both copies start from the same power-up state, with the reset pipeline set,
  and the core reset is held for the first 2 cycles (8 at the top). An x of the
  RTL is read as 0 in both copies.
- A bounded check from the reset allows one reset, which covers every state that
  a reset of the specified length can leave.

The cases were run at commit ``59dbcea`` by ``make mutant-proofs``,
``make mutant-bounded``, ``make mutant-proofs-broken`` and
``make mutant-differences``.

========================  ========  =========================  =====================================
case                      level     proof                      outcome
========================  ========  =========================  =====================================
``inq_head_load``         tcc_bank  k-induction, depth 2       equal
``drain_request_top``     tcc_top   bounded, 40 cycles         equal in every cycle checked
``inq_head_load_broken``  tcc_bank  k-induction, depth 6       differs, head register in cycle 4
``drain_request_bank``    tcc_bank  bounded, 16 cycles         differs, walk queue count in cycle 4
``clear_room_bank``       tcc_bank  bounded, 20 cycles         differs, operation issue in cycle 11
========================  ========  =========================  =====================================

A proof of depth 2 holds in every cycle, because its induction step starts from
any state that satisfies the assertions. The bounded proof of the top holds the
core reset for cycles 0 to 7 and checks up to cycle 39, 32 cycles past the
reset. A stale drain-buffer code can be read only until the store clear has
written each of the four walk queue slots. The first clear operation reaches a
bank 4 cycles after the bank leaves reset, which is 9 edges after the reset
ends, and the walker sends the first four in consecutive cycles while it holds
all four credits, so the last slot is written by the 12th edge. The check thus
covers that window with 20 cycles to spare. A reset held longer than 8 cycles
leaves the same states, because every register that a reset sets is set by then
and the others can hold any value, as from power-up. The broken case is a change
of the same line that stops an update pushed into an empty queue from loading
the head register. Its proof fails, and ``make mutant-proofs`` with
``MUTANT_PROOFS=inq_head_load_broken`` ends in an error::

   mutant-proof inq_head_load_broken (tcc_bank): DIFFERENT, counterexample of the base case, first failed assertion head step 4

Two survivors have no proof and no killing test. The clear operation's room
test in ``u_bank0`` (top survivor 18) could act only during the store clear,
which a bounded proof of the top cannot reach. The claim that no drain waits
beside a clear operation there is checked instead, in every testbench run, by
the checker ``clear_beside_waiting_drain`` below. The early completion of the
drain-buffer operation (bank survivor 94) changes the cycles of a flush's
records, which are free.

Checks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's design check refuses a testbench that reaches inside the design, so
checkers on internal signals are not part of the sign-off bench. They are
bound in by ``make bench-checks``, which runs the testbench in the simulator
once for each run that ``design.json`` lists, at the core clock period given
there, with the files of ``BENCH_CHECKERS`` added. It fails unless every run
exits without an error and ends in ``BENCH PASS``. Continuous integration runs
it on every landing.

==============================  ===================  =============================================
checker                         bound into           fails at a rising edge of ``clk`` with
==============================  ===================  =============================================
``clear_beside_waiting_drain``  every ``tcc_rmw``    ``rst_n`` high after a reset, ``issue_slot``,
                                                     ``walk_fits``, ``walk_need`` = 0 (a clear
                                                     operation), ``starved`` low, ``drain_valid``
                                                     and ``drain_fits`` low
==============================  ===================  =============================================

The condition of ``clear_beside_waiting_drain`` is exactly the one in which the
issue logic of ``tcc_rmw`` takes the clear operation ahead of a drain that
waits for export room, which is the only case that top survivor 18 changes. It
lives in ``tb/tcc_rmw_checks.sv``. ``make bench-checks-broken`` adds
``tests/bench/tcc_rmw_clear_room_broken.sv``, which shows a drain without
export room to ``u_bank0``'s issue logic for the first issue slot of the store
clear after the first core reset of the ``workload`` run. The target passes
only when that run fails with the checker's message::

   ERROR: tb/tcc_rmw_checks.sv:30: tcc_tb.dut.u_bank0.u_rmw.u_checks.clear_beside_waiting_drain: a clear operation is offered while a drain waits for export room

The runs are recorded in run top_survivor_18.

RTL freeze
----------

The RTL is frozen at commit ``ca2bebf`` and ``DEPTH`` = 10. After freeze, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The outlines below are fixed from the measured area of the routed
layouts and stand as goals in the sign-off configuration of each level, and
coverage is collected in continuous integration from freeze on.

=========  ===========  ============  ============  ==========================
level      width (um)   height (um)   area (um2)    partition utilization
=========  ===========  ============  ============  ==========================
tcc_bank   75.870       219.780       16,674.7      53.0% (53% planned)
tcc_top    428.544      240.840       103,210.5     not defined for the top
=========  ===========  ============  ============  ==========================

The bank's utilization is measured by the definition above, on the placed
database of the frozen RTL (signoff_third, layouts of commit 07e11e7, whose
figures equal those of signoff_second).
