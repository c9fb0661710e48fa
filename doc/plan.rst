==========================================
Emmonsite-DWS block plan and specification
==========================================

Emmonsite-DWS is the DMA write splitter of the server I/O die. It takes posted
write bursts from a root port, cuts them into 64-byte lines, keeps each line in
an ECC-protected buffer and writes it to one of 16 home agents over a credited
fabric. Writes to one line leave in arrival order, the homes' answers are joined
per transaction, and completions return in arrival order per stream. The die
carries eight copies, one per x16 root-port stack.

The block is one flat level (``dws``) in ASAP7, clocked at 1.4 GHz, with 24 SRAM
macros. What is seen at the ports and registers, and the outcome wherever two
requests meet on one resource, is given in the Emmonsite-DWS interface
specification. This
document covers the internals, the sizes and how they were derived, the
floorplan, the budgets and the verification plan.

Function
========

A burst arrives on the ingress port as 512-bit beats with 64 byte enables. The
header (52-bit byte address, length of 1 to 4,096 bytes, 8-bit tag, 6-bit
stream) comes with the first beat. The slicer rotates the bytes to line
alignment, merges them with the residue of the previous beat and emits one line
at a time with its 64-bit byte mask. A line with every byte enabled is a full
write, any other line is partial, and a line with no enabled byte is dropped.
Each emitted line is a chunk of its transaction.

Every line is encoded as eight (80,72) SEC-DED codewords and written into a
two-bank buffer of 256 lines. An XOR fold of the line address picks the home.
The chunk then waits in its home's queue until it gets a tracker entry. The
tracker keeps at most one request per line address outstanding, so a later chunk
to the same line waits on the older one. The request arbiter sends ready chunks
to the fabric while credits allow. A home answers each request with a pull or a
retry. On a pull the buffer is read, corrected and sent as line-aligned data with
its mask. The home then sends done. A retry puts the chunk back to ready until
the retry limit, past which it fails.

The join table counts each transaction's returned chunks. A transaction is
complete once its last beat has been seen and every chunk has returned, and the
completion port returns complete transactions in arrival order per stream with
one of four status codes.

Configuration is through a four-phase register port on its own clock. A TAP
runs the memory BIST of all 24 macros.

Sizes
=====

The sizing parameter is the number of tracker entries per home,
``TRACKERS_PER_HOME`` (T). We planned T = 12, with 11 to 16 allowed after trial
synthesis (the lower end follows from the entry lifetime below and is finding 4
of the Design review record). The RTL takes T up to 15 only, because each home
needs at least one queue slot (16 - T). The tracker is the largest unit, but T moves
the size little, because the buffer holds 256 lines at every T and a step trades
tracker entries for queue slots. The first synthesis at T = 12 came out far above
the specification's size of about 82,000 placed instances, and T is now 11, the
smallest value in the range and the smallest that keeps one line per cycle (run
record "First synthesis and the tracker count"). The sizes below are for T = 11,
and section Planned size at T = 11 gives the size of the block that results. Going
below the range would cost throughput, because an entry lives longer than the home
round trip (below).

.. list-table:: Derived sizes (T = 11)
   :header-rows: 1
   :widths: 28 16 56

   * - Quantity
     - Value
     - Derivation
   * - Homes
     - 16
     - Fixed by the fabric. A 4-bit XOR fold of line address bits [51:6]
   * - Tracker entries
     - 16 x T = 176
     - One entry per in-flight chunk. See the entry lifetime below
   * - Home queue depth
     - 16 - T = 5
     - Lines written but waiting for an entry of their home
   * - Buffer lines
     - 256 = 16 x (T + queue)
     - Every held line is in a queue slot or an entry, so the buffer cannot
       overflow. 256 lines are two banks of 128, the depth of one macro
   * - Buffer macros
     - 20 x 128x64
     - A line is 640 bits (8 codewords of 80), so 10 slices of 64 bits per bank
   * - Join table
     - 256 transactions
     - Four 64x64 register files, one 64-bit entry per transaction
   * - Fabric ID
     - 8 bits
     - The buffer line {bank, index}, unique while the line is held
   * - Chunks per transaction
     - 0 to 65 (7 bits)
     - 4,096 bytes at an unaligned address span 65 lines
   * - Request credits
     - 1 to 63 (6 bits)
     - Register CREDITS, reset value 32
   * - Retry limit
     - 0 to 15 (4 bits)
     - Register RETRY_LIMIT, reset value 8
   * - Drain after core reset request
     - 8 cycles
     - Pull latency of 6 plus the unit's local reset register and one cycle
       of margin
   * - Quarantine after core reset
     - 1,024 cycles
     - Longer than any home round trip that the fabric allows

Entry lifetime and T
--------------------

An entry is allocated at S5 (cycle 5 of the request plan below), its request is
on the pins four cycles later, and the entry is freed three cycles after the
done reaches the pins. With a home round trip R measured port to port, an entry
lives about R + 7 cycles. Sixteen homes with T entries each sustain
16 T / (R + 7) lines per cycle. At R = 160 that is at least one line per cycle
only for T of 11 or more (T = 10 gives 0.96), so T is at least 11. At one line
per cycle spread over the homes, the mean occupancy is about 10.4 entries per
home. At T = 12 that left 1.6 spare entries per home. At T = 11 only 0.6 are left,
and the queue of 5 must absorb the short-term imbalance of random addresses.
The margin is small but holds. The ``workload`` run reached 0.9925 lines per
cycle at T = 11 and R = 160 on commit 4ed887d (run record "Bench runs on the
RTL"). The same run on a copy of the frozen RTL at T = 10 counted 0.9367 lines per
cycle against the goal of 0.99, and no entry of home 0 lived fewer than 167
cycles, which is R + 7 (run record "First synthesis and the tracker count",
section Workload at T = 10).

Join table size
---------------

A transaction holds its join entry from its first beat until the completion
handshake. The worst case is bursts of a single line at one line per cycle,
which keep about 170 transactions open at R = 160. 256 entries leave margin for
transactions that are complete but wait behind an older one of their stream.

Line format and ECC
===================

A buffer line is 640 bits, eight codewords of 80 bits. Codeword k is line bits
80k to 80k + 79 and holds ``data[64k +: 64]`` in its bits 0 to 63, the mask
bits ``mask[8k +: 8]`` in bits 64 to 71 and eight check bits in bits 72 to 79.
The mask is protected with the data, because a flipped mask bit would write a
byte that the root port never sent. Slice s of a bank stores line bits 64s to
64s + 63 at the line's index, so a codeword can span two slices.

The code is a SEC-DED code of the Hsiao kind. Each of the 72 protected bits has an
odd-weight column of 8 bits: the 56 columns of weight 3 in order, then 16 of
weight 5, chosen so that every check bit covers 31 protected bits. Check bit k
has the unit column k. An all-zero payload therefore has all-zero check bits.
On a read, a zero syndrome is clean, and a syndrome equal to a column flips that
bit (a check bit's column has weight 1, so a check-bit error also counts as
corrected). Any other syndrome is uncorrectable. The columns are defined once in
``dws_pkg`` for encoder and decoder.

Units and pipeline
==================

All units run on ``clk_core``. Every unit imports the package ``dws_pkg``, which
holds the sizes and the BIST bus type.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Stages
     - Work
   * - ``dws_ingress``
     - I0
     - Port register and one skid register, registered ``in_ready``. Clears
       bytes at or past the burst length. Takes a transaction ID from the join
       table's free pool at the first beat
   * - ``dws_slicer``
     - S1, S2
     - Byte rotator by ``addr[5:0]`` as six 2:1 levels, three per stage. Merge
       with the held residue, line address, mask, full flag, drop of empty
       lines, chunk count and the join table's ingress operations
   * - ``dws_ecc_enc``, ``dws_hash``
     - S3
     - Eight (80,72) encoders and the home hash, into the S3 register at the
       front of ``dws_buffer``
   * - ``dws_buffer``
     - S4
     - Bank choice, free-list pop, macro write, push to the home queue,
       chunk table row
   * - ``dws_tracker``
     - S5
     - Home queues, tracker entries, compare and allocate for every home in
       one cycle
   * - ``dws_req_arb``
     - R0 to R2
     - Registered candidate per home, round-robin grant under credit, payload
       read into the request register at the east edge
   * - ``dws_egress``
     - P0 to P6
     - Pull port register, bank read, capture, bank mux, syndrome,
       correction and poison, data register at the east edge
   * - ``dws_chunk_table``
     - J0 to J2
     - 256 rows of flops indexed by fabric ID. Pull legality and the
       decision on each response
   * - ``dws_join``
     - J3 on
     - Join table macros, transaction pool, per-stream completion order
   * - ``dws_regs``, ``dws_cfg_port``
     -
     - Registers in ``clk_core``, four-phase handshake from ``clk_cfg``
   * - ``dws_reset_sync``, ``dws_reset_ctrl``
     -
     - Reset synchronisers, drain and quarantine
   * - ``dws_mbist``, ``dws_tap``
     -
     - March C- controller at ``clk_core``, IEEE 1149.1 TAP on ``tck``
   * - Wrappers
     -
     - ``dws_sram_128x64``, ``dws_rf_64x64`` (macro with BIST mux and
       comparator), ``dws_clock_gate``, ``dws_sync``

Request path
------------

Cycle 0 is the cycle in which the beat that completes a line is on the ingress
pins with ``in_valid`` and ``in_ready`` high. A stage "in cycle n" holds its
register output during cycle n.

.. list-table:: Request path cycle plan
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Cycle
     - Work
   * - I0
     - 1
     - Port register (or skid register)
   * - S1
     - 2
     - Rotator levels 1 to 3
   * - S2
     - 3
     - Rotator levels 4 to 6, merge, mask, full flag, join operation
   * - S3
     - 4
     - Codewords and home held in the S3 register
   * - S4
     - 4
     - Combinational from the S3 register. The macros capture the write at
       the clock edge that ends cycle 4
   * - S5
     - 5
     - Compare and allocate at the queue head. A push into an empty queue
       bypasses it
   * - R0
     - 6
     - Candidate register of the home
   * - R1
     - 7
     - Grant into the grant register
   * - R2
     - 8
     - Address and line of the granted entry into the request register
   * - Pins
     - 9
     - ``fab_req_valid`` high. The specification's limit is 10

The residue line that is flushed at the last beat takes one more cycle in S2, so
its request reaches the pins in cycle 10.

S1 to S4 and the I0 output hold on one stall signal,
``front_stall = s4_stall | (jop_valid & !jop_ready)``. S4 raises ``s4_stall``
when the home queue of its chunk is full, or when the bank that it must use has
no free line. The second term holds the front while the join table cannot take
an ingress operation. S4 writes, pops and pushes nothing while either term
holds, so the line held in S3 is written exactly once.

Both terms come from registered signals (queue-full flags, free counts, the P0
register, the join table's response register) to keep the stall a few gates
deep. The queue-full flag counts the queue at the start of the cycle, so S4 also
stalls when S5 pops that queue in the same cycle, which costs a cycle.
``in_ready`` is registered, and the single skid register takes the beat that was
in flight when it fell, so no stage needs its own skid copy.

Pull path
---------

Cycle 0 is the cycle in which the pull is on the pins.

.. list-table:: Pull path cycle plan
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Cycle
     - Work
   * - P0
     - 1
     - Pull port register. The macro read is issued from it, and the legality
       lookup in the chunk table starts
   * - P1
     - 2
     - Macro read data (clock to Q about 218 ps) go into the capture
       registers beside the macros at the end of the cycle. The legality
       answer is registered
   * - P2
     - 3
     - Capture registers hold the line. Answer decision (data, poison for
       a quarantined pull, or drop)
   * - P3
     - 4
     - Bank mux register (640 bits)
   * - P4
     - 5
     - Syndrome register with the codewords
   * - P5, P6
     - 6
     - Correction, poison and mask into the data register at the east
       edge. ``fab_dat_valid`` high in cycle 6, against the specification's
       limit of 8

A read is issued for every pull, because legality is known only a cycle later.
The data of an illegal pull are discarded. Reads have priority over writes. The
read bank is bit 7 of the pull's ID, and S4 writes the other bank in that cycle.

Response path
-------------

.. list-table:: Response path cycle plan (cycle 0 is the response on the pins)
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Cycle
     - Work
   * - J0
     - 1
     - Response port register
   * - J1
     - 2
     - Chunk table row read and registered (state, home, entry, transaction,
       retry count, data error)
   * - J2
     - 3
     - Decision. Frees the entry and line or returns the entry to ready,
       updates the row and registers the join table operation
   * - J3
     - 4
     - Join table entry, read with the address of the J2 register, merged
       and written, with forwarding from the write of the cycle before
   * - Completion
     - 5 to 8
     - Completion register (5), head compare register (6), stream select
       (7) and completion port register (8)

A done frees its tracker entry and buffer line 3 cycles after it is on the
pins. A retry returns the entry to ready at the same point, and the new request
reaches the pins 7 cycles after the retry. The last done of a burst that heads
its stream, with the completion port free, gives ``cpl_valid`` 8 cycles after
it is on the pins. The tracker entry index is written into the chunk table row
at issue, from the request register, so the table needs one write port for it
instead of one per home.

A free from J2 reaches the tracker in the same cycle as the S5 compare, and the
compare sees it. Without this a chunk that reaches S5 as its line's older entry
is freed would wait on that entry for ever. R0 picks one READY entry per home
in every cycle, with a rotating priority within the home. The tracker takes
each grant from a register one cycle later, so R0 leaves out the entry that R1
grants in the same cycle and the one it granted in the cycle before. A grant
clears its home's candidate, so one entry is never requested twice. R1 grants one home, round robin, while the
credits allow, and issues nothing while the core drains, is in reset or is in
quarantine. R2 reads the granted entry's address and line, which do not change
while the entry is issued, and drops a grant that meets the start of the drain.

A ready entry is granted after at most T - 1 grants of other entries of its
home, because the rotation within the home passes each of them once. Before
each grant of the home, and before its own, at most 15 other homes are granted.
That makes 16 T - 1 other grants from the cycle in which the entry becomes
ready. The two requests already in R2 and in the request register at that
cycle bring the bound to 16 T + 1 other requests on the pins before its own
(177 at T = 11). Credits and the quarantine delay every home alike, so they
lengthen the wait but do not add requests to it.

Buffer bank choice
------------------

One bank is read and the other can be written in each cycle. When a read is
issued, S4 must use the other bank. If that bank has no free line, S4 stalls and
writes nothing, even when the read bank has free lines. With no read, S4 picks
the bank with more free lines, and bank 0 on a tie. A pop always takes the
lowest free index of the bank. A free and a pop in the same cycle on one bank
are both applied, but a line freed in a cycle can be written only from the next
cycle on.

Join table operations
---------------------

Each of the four macros takes one operation per cycle. Response updates come
first. An ingress operation (initialisation at the first beat, or the final
chunk count at the last beat) that meets a response update on the same macro
waits, and the front stalls while it waits. A burst's dones come back to back
and all fall in one macro, so a plain priority would hold ingress for the whole
run of up to 65 dones. An ingress operation that has waited a cycle therefore
takes the macro, and the displaced response waits in a held slot. The held
response is issued in the next cycle in which the ingress operation does not
take the macro, together with a new response of the same transaction if one
arrives, so one update returns at most two chunks. The ingress operation waits
longer only in a cycle in which the held slot is taken and a new response
arrives. A burst's first line does not leave
S2 before its initialisation has been accepted, so no response can reach an
entry that is not initialised. An initialisation writes a fresh entry without a
read but passes through the same two stages, and the final count can reach the
join before the burst's last line is written, which is safe because that line's
response comes much later. The macro returns the old entry when it is read in
the cycle of a write to the same address, so the operation right behind a write
takes the written entry by forwarding.

Data-error marks stay in the chunk table row until the chunk's done, and travel
to the join table with it. The mark is written when the data leave (cycle 6 of
the pull), and the earliest done for that pull is looked up in J1 in cycle 9, so
the done always sees it.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 16 54

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``clk_core``
     - 1.4 GHz
     - 714 ps
     - Every unit of the data path, the registers and the MBIST controller
   * - ``clk_cfg``
     - 400 MHz
     - 2.5 ns
     - Register port handshake only. Asynchronous to ``clk_core``
   * - ``tck``
     - 100 MHz
     - 10 ns
     - TAP. In scan shift every clock runs at 10 ns

Setup uncertainty is 20 ps and hold uncertainty 8 ps. The reset pins pass three
flops in ``dws_reset_sync``. Every other crossing is a level through the two
flops of ``dws_sync``: the register port's request and done levels, and the BIST
start and done levels between ``tck`` and ``clk_core``. The buses that these
levels qualify (register command and read data, BIST fail bits) are held still
while the level crosses. Every path between the clocks has a maximum delay of
one ``clk_core`` period and no hold check.

Register port latency
---------------------

A register access crosses twice through a two-flop ``dws_sync``. We count each
synchroniser as resolving one edge late, which costs one more cycle of its
clock. From ``cfg_req`` to ``cfg_ack``, outside a reset:

* ``clk_cfg``: up to 1 cycle until the port register takes ``cfg_req``, and 1
  cycle to raise the request level.
* ``clk_core``: up to 1 cycle until the first edge samples the level, 2 more
  through the late synchroniser, then 4 in ``dws_regs`` (command capture,
  perform, done level and its output register).
* ``clk_cfg``: up to 1 cycle until the first edge samples the done level, 2
  more through the late synchroniser, and 1 to raise ``cfg_ack``.

That is at most 6 ``clk_cfg`` cycles plus 7 ``clk_core`` cycles, 15 ns plus
5 ns, the 20-ns bound of the Emmonsite-DWS interface specification, section
Register port. The previous access adds nothing, because ``cfg_ack`` falls only
after the done level has fallen in both domains.

Clock tree and insertion budget
-------------------------------

``clk_core`` enters on the south edge within 5 um of the southwest corner, far
from most trackers and from the buffer in the east band. A trunk on M6 and M7
with a non-default rule runs to the centre of the core. A balanced tree on the same rule goes from there down to the clock gates,
and each ICG sits with its registers. Clock buffers and gates are LVT or SLVT.
The clock-gate wrapper uses ICGx4 in LVT, and the plan allows ICGx2 to ICGx4,
never ICGx1. SLVT gates would save under 10 ps and count against the SLVT limit.

.. list-table:: Insertion budget at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 40 20 40

   * - Segment
     - Budget
     - Note
   * - Trunk, corner to centre
     - 100 ps
     - Two BUFx12f stages
   * - Three tree levels
     - 120 ps
     -
   * - Clock gate
     - 50 ps
     - ICGx4 in LVT, about 50 ps into 20 fF at SS (ICGx2 about 75 ps)
   * - Second clock gate
     - 50 ps
     - Only for the 1,088 gates behind a gate of their own (section Clock gating); the tree
       above the first gate is shorter there
   * - Leaf buffer
     - 50 ps
     -
   * - Total
     - 370 ps
     - Against the specification's 380 ps. Skew aim 50 ps against 60 ps

The first plan used RVT clock cells and ICGx1 and came to about 440 ps, which is
why the clock buffers are SLVT and the gates LVT. A tree in LVT buffers reached 395.7 ps at SS, over the
specification's 380 ps.

The macros' clock pins hang on clock gates of their own, which the tree builder
balances like the other gates. After the tree is built it is evened out once more by
skew alone. The tree builder balances the gates behind a second gate against the
others, so the budget's total above is a bound that the routed tree stays under. On the
routed and extracted layout of commit 5601224 the project's clock script reads, with the
5% late derate:

.. list-table:: clk_core insertion and skew, routed (commit 5601224)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
   * - SS
     - 289.3 to 322.0 ps
     - 32.7 ps
   * - TT
     - 220.6 to 248.5 ps
     - 27.9 ps
   * - FF
     - 182.1 to 208.8 ps
     - 26.7 ps

The layout of commit b596aa9, with one gate level everywhere, read 278.2 to 314.1 ps and
35.8 ps at SS.

Earlier trees placed a buffer at each macro clock pin once the tree stood, on the net
that fed the nearest leaf. The macro columns have few registers, so two nets along
them took 18 of the 24 buffers and their wires, and the registers below those nets
were the latest sinks at every corner (54.6 ps of skew at SS on the second grid's
first layout). The record "Stack pads, macro clock gates and the whole sign-off of
commit 0135e59" lists the trees tried.

Clock gating
------------

Wide registers (pipeline stages, tracker entries, queue entries, chunk table
rows, capture registers) are clocked through ``dws_clock_gate`` with their load
enable, one gate per group with a common enable. Gate enables come from
registers or shallow logic. The gate's test enable is ``scan_en``. Macro enables
are driven only on a real read or write, so no macro is enabled in an idle
cycle.

Control state that would otherwise be clocked in every cycle is gated too, so
that an idle block clocks only its synchronisers, reset logic, TAP, port
registers and a few single-bit flags. Each gate opens on any event that can
change its group, and also while the local reset is high:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Gate enable
   * - Tracker entry states, queue count, head valid and queue full (one gate per home)
     - head valid, a push, or a free, retry or grant of the home
   * - Tracker queue slots and entry fields (one gate each, behind the home's gate)
     - a push into the slot or a shift, or a pick of the entry
   * - Chunk table rows (one gate each, behind the rows' gate)
     - a push, issue, pull, poison or decision of the row
   * - Chunk table row owners (one gate each, behind the owners' gate)
     - a push of the row
   * - Rows' gate of the chunk table
     - a push, issue, pull, poison or J1 valid of any row
   * - Owners' gate of the chunk table
     - a push
   * - Streams' gate of the join
     - an append, move or head completion of any stream
   * - Join transaction records (one gate each, behind the transactions' gate)
     - a link, open or completion of the record
   * - Transactions' gate of the join
     - an append or a completion of any record
   * - Arbiter candidate, its select and rotation (one gate per home)
     - candidate valid or any ready entry of the home
   * - Arbiter home rotation
     - any candidate valid
   * - Transaction pool (offered and spare IDs, in-use count)
     - an ID to fetch, or a release
   * - Free vector of the pool (16 groups of 16)
     - an ID to fetch, or a release in the group
   * - Stream valid and done flags (one gate per stream, behind the streams' gate)
     - the stream gate's append, advance or head completion
   * - Stream rotation, look and skid registers
     - a stream selected for output
   * - Move registers
     - look valid
   * - Free list index and counts (one gate per bank)
     - the bank's free vector gate
   * - Egress tag stages P1 to P4
     - valid of the stage before
   * - Ingress length left
     - main register valid
   * - Macro clock pins (one gate per macro)
     - the macro's chip enable, or its read or write enable
   * - BIST comparator of each macro wrapper
     - the memory test active, or active in the cycle before

The macro gates were added after RTL freeze, on the breakdown of the idle run in the record
"Stack pads, macro clock gates and the whole sign-off of commit 0135e59". The macros'
Liberty charges energy on every clock edge, enabled or not, and the buffers at their clock
pins were 8.5% of the idle standard-cell power. A gated macro sees exactly the edges on
which it was enabled before, so its function does not change.

The tracker gate is never driven from the S5 compare, and the pool gate never
from the ID search, because a gate enable needs about 50 ps more setup than a
D pin and both paths are the tightest of the design.

The 1,088 row-level gates of the tracker, chunk table and join sit behind 20 gates of
their own (the 16 home gates and four more), so that the tree below those 20 stops
in an idle cycle. A gate behind another gate loads only if the enable ahead is high in
the same cycle, so every enable ahead is an OR of registers that covers each enable
behind it. ``make gate-cascade-proof`` proves that for every state and input, and
``make gate-cascade-check`` watches every gate in every bench run.

Resets
======

The three resets are active low and asynchronous at their pins:
``rst_core_n``, ``rst_cfg_n`` and ``trst_n``. ``rst_core_n`` and ``rst_cfg_n`` each
reach only their ``dws_reset_sync`` (three flops, no reset of their own). Every
other flop in ``clk_core`` and ``clk_cfg`` has a synchronous active-high reset or,
for pure data (data, masks, addresses), none. ``cpl_status`` and ``fab_req_full``
qualify their buses but are reset to 0, so that every control output is known
after reset. Each unit registers the core reset
once more before use. The TAP is the only logic with an asynchronous reset.

Core reset alone
----------------

``dws_reset_ctrl`` turns the synchronised request into three phases:

#. Drain. From two cycles after the request is seen until the end of the reset
   phase, ``in_ready``, ``fab_pull_ready`` and ``fab_rsp_ready`` are low, and no
   new beat, pull or response is accepted. The quiesce register is loaded from
   the request and every stage of the eight-cycle delay line, so a request
   shorter than the line leaves no gap. No request issues. Pulls already
   accepted finish their six-cycle path and leave with their data.
#. Reset. Eight cycles after the request is first seen, the internal reset
   rises. It drops every piece of in-flight state (trackers, queues, chunk rows,
   free lists, join entries, stream order, credits in use, counters) and
   returns the registers to their reset values. ``cpl_valid``,
   ``fab_req_valid`` and ``fab_dat_valid`` are low while it is high. It is a
   register set from the last stage of the delay line and held while any stage
   still holds the request, so it falls eight cycles after the request is
   released, and a new request in the drain or the reset phase extends the one
   reset.
#. Quarantine. At the ports the quarantine is the 1,024 cycles from the first
   cycle with ``fab_pull_ready`` high, and ``in_ready`` rises in the cycle after
   it. In the quarantine ingress stays closed and no request issues. Every pull
   is answered with poison and an empty mask, dones and retries are counted as
   protocol errors and dropped, and returned credits are ignored. An answer to
   a request from before the reset can therefore never reach a line that has
   been used again.

The ready registers load their first 1 two cycles after the internal reset
falls, one for the units' local reset register and one for the ready register
itself. ``dws_reset_ctrl`` starts its count in that cycle, from its own copy of
the local reset, so its quarantine register leads the port window by one cycle,
which the registered ``in_ready`` needs. The register is also set during the
reset phase, so an access performed right after the reset reads STATUS with
QUARANTINE 1. A second copy, two cycles behind, gives the quarantine of the
messages that sit in the port registers, and egress, the chunk table's pull
check, the credit count, the request issue and STATUS take it. The chunk table
registers it with each response into J1, so every done and retry taken at the
pins in the 1,024 cycles is dropped and one taken in the next cycle is judged
normally. STATUS.QUARANTINE follows the port window by two cycles, as the other
status fields do.

After the quarantine, ingress discards beats until one with ``in_sop``, since a
burst cut by the reset cannot be completed. ``dws_regs`` hides its done level
from the register port while the internal reset is high, so an access that has
not been performed waits and is performed on the reset values once the reset
ends. The done level itself has no reset. An access performed in the drain is
therefore acknowledged once, with its result from before the reset, and never
repeated. Its ``cfg_ack`` rises during the reset if the done level reached
``clk_cfg`` before the reset hid it, and after the reset otherwise.

Register port reset alone
-------------------------

``rst_cfg_n`` resets only the ``clk_cfg`` flops of ``dws_cfg_port``. The core keeps
its registers and its traffic. An access in flight when the reset is asserted
may or may not have taken effect, and is never performed twice.

TAP reset alone
---------------

``trst_n`` resets the TAP at once, with ``tck`` running or stopped, as IEEE
1149.1 requires. The TAP then holds IDCODE and its BIST start level is low. The
start level reaches ``clk_core`` through ``dws_sync``, the BIST stops and the
macros return to the functional path. Core and register port are not affected.

Flop estimate per unit
======================

The estimate counts storage bits at the planned T = 12, the value of the first
synthesis, so that the two can be compared. The column "Synthesized" is the
synthesis of commit 4ed887d at T = 11, in which the tracker holds 176 entries
and 80 queue slots instead of 192 and 64.

.. list-table:: Flops per unit
   :header-rows: 1
   :widths: 24 46 14 16

   * - Unit
     - Storage counted
     - Estimate (T = 12)
     - Synthesized (T = 11)
   * - ``dws_ingress``
     - Port and skid registers (658 bits each), burst state
     - 1,340
     - 1,332
   * - ``dws_slicer``
     - S1 register, residue, S2 output register, join operation
     - 1,900
     - 1,977
   * - S3 register (in ``dws_buffer``)
     - 640 codeword bits, line address, home, ID, flags
     - 700
     - 700
   * - ``dws_buffer``
     - Two 128-bit free vectors, free counts, next-free indices, read
       capture of both banks (1,280)
     - 1,570
     - 1,575
   * - ``dws_tracker``
     - 192 entries of 63 bits, 64 queue slots of 55 bits, pointers
     - 15,740
     - 15,217
   * - ``dws_req_arb``
     - 16 candidates of 60 bits, request register, credits, pointer
     - 1,040
     - 650
   * - ``dws_chunk_table``
     - 256 rows of 23 bits, J0 to J2 and pull legality
     - 5,970
     - 6,007
   * - ``dws_egress``
     - Pull stages, bank mux (640), syndrome and codewords (704), data
       register (586). ``dws_ecc_dec`` is logic only
     - 2,000
     - 2,001
   * - ``dws_join``
     - Transaction pool, stream head and tail, next pointers, per
       transaction done, status and tag, read-modify-write stages
     - 6,400
     - 7,370
   * - ``dws_regs``, ``dws_cfg_port``
     - Six counters, control registers, handshake on both sides
     - 335
     - 359
   * - Resets, MBIST and wrappers
     - Synchronisers, drain and quarantine, controller, broadcast
       registers, 24 fail flags
     - 230
     - 193
   * - ``dws_tap`` (off the chains)
     - State, instruction and data registers
     - 75
     - 75
   * - Top level
     - Response port register (J0), credit port register, response ready
       and one reset register
     - counted above
     - 13
   * - Total
     -
     - 37,300
     - 37,469

The first plan counted about 31,000 flops. The difference is in the data path
registers (port and skid, rotator stages, read capture of both banks and the
bank mux), which we now count in full. The arbiter is below its estimate
because R1 registers a one-hot grant and R2 reads the payload from the tracker
entry, so no candidate holds a copy of the address. The join is above its
estimate mostly by the copy of each stream head's done flag, tag and status
(704 flops), and further by its held slot and its spare transaction ID.

Planned size at T = 11
----------------------

The specification plans about 82,000 placed instances. The block does not come near
it. At T = 11, the smallest value that meets the throughput goal, the frozen RTL
synthesizes to 140,105 cells. The plan's size is therefore derived from that synthesis
(run record "Clock gates and the frozen RTL") and from the layout built from it with
the second power grid (run record "The second power grid and the whole sign-off of the
frozen RTL").

.. list-table:: Synthesized cells per unit, frozen RTL at T = 11
   :header-rows: 1
   :widths: 32 12 12 14 14 16

   * - Unit
     - Flops
     - Clock gates
     - Logic cells
     - All cells
     - Logic per flop
   * - ``dws_tracker``
     - 15,217
     - 272
     - 29,418
     - 44,907
     - 1.9
   * - ``dws_join`` (4 macros)
     - 7,386
     - 348
     - 28,057
     - 35,795
     - 3.8
   * - ``dws_chunk_table``
     - 6,007
     - 515
     - 13,445
     - 19,967
     - 2.2
   * - ``dws_buffer`` (20 macros)
     - 2,355
     - 23
     - 7,025
     - 9,423
     - 3.0
   * - ``dws_slicer``
     - 1,977
     - 5
     - 6,264
     - 8,246
     - 3.2
   * - ``dws_req_arb``
     - 650
     - 19
     - 7,157
     - 7,826
     - 11.0
   * - ``dws_egress``
     - 2,001
     - 7
     - 5,111
     - 7,119
     - 2.6
   * - ``dws_ingress``
     - 1,332
     - 3
     - 2,019
     - 3,354
     - 1.5
   * - ``dws_regs``
     - 292
     - 8
     - 969
     - 1,269
     - 3.3
   * - Register port, resets, MBIST and TAP
     - 239
     - 2
     - 437
     - 678
     - 1.8
   * - Top level
     - 13
     - 0
     - 1,508
     - 1,521
     -
   * - Block
     - 37,469
     - 1,202
     - 101,410
     - 140,105
     - 2.7

The macro wrappers are counted here in the buffer and the join (80 and 16 flops),
while the flop table above lists them apart. The totals agree.

The tracker and the join hold 57% of the logic cells, and the chunk table another 13%.
In total the flops are within 1% of the estimate, and the logic lies in the structures
around them:

* The tracker compares each home's queue head with the home's 11 entries on 46
  address bits within the one cycle of S5, and keeps for every pair of entries of a
  home whether one waits on the other, so that a free reaches its waiter in the same
  cycle. Its 80 queue slots of 55 bits shift down on every pop to keep the head in
  slot 0. The entries load through their own clock gates and need no hold
  multiplexer.
* The join keeps a 19-bit record for each of its 256 transactions (next pointer,
  done, tag and status) and a record for each of the 64 streams (head, tail, tag and
  status) in flops. Every transaction record is written from four sources (the stream
  link, the open and the two completion ports) and read through 256-way multiplexers,
  and the stream records through 64-way ones. The search for a free transaction ID
  runs over 256 bits.
* The chunk table holds 256 rows of 23 bits in flops. Every row decodes five write
  events (push, issue, pull, data-error mark and the J2 decision), and two 256-way
  multiplexers read it (the whole row in J1, its state for the pull legality).
* The arbiter has 11 logic cells per flop, because R2 reads the granted entry's
  address, line and full flag (55 bits) out of all 176 entries.

.. list-table:: Instances of the layout of the second power grid, frozen RTL at T = 11
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Instances
     - Source
   * - Flops
     - 37,469
     - Synthesis, those on the chains swapped to scan flops after the floorplan
   * - Clock gates
     - 1,202
     - Synthesis
   * - Macros
     - 24
     - Synthesis
   * - Logic cells
     - 100,527
     - 97,415 of the 101,410 of synthesis, and 3,112 that the setup repairs rebuilt
   * - Port buffers
     - 1,341
     - Placement, 640 on inputs and 701 on outputs
   * - Setup, slew and load repair
     - 10,593
     - Buffers and inverters, from placement to the repair on the extracted routes
   * - Scan stitching
     - 98
     - 32 chain input buffers, 63 gates, 3 lockup latches
   * - Clock tree
     - 1,995
     - 1,933 buffers on ``clk_core``, 19 each on ``clk_cfg`` and ``tck``, and one
       beside each macro clock pin
   * - Hold buffers
     - 10,244
     - 5,568 after the clock tree, 3,517 after global routing, 1,159 in the repair on
       the extracted routes
   * - Taps and end caps
     - 8,382
     - Floorplan, 2,226 taps and 6,156 end caps
   * - Instances without fill
     - 171,875
     - 163,469 standard cells, 8,382 taps and end caps, 24 macros

The groups were counted by instance name and cell in the final layout. The taps, port
buffers, clock tree and hold buffers agree with the counts that the flow's logs print
at each stage. Placement alone held 160,214 instances. From synthesis to the final
layout the count grows by 23%, most of it in taps, hold buffers and repair buffers.

The planned size at T = 11 is therefore about 172,000 placed instances without fill,
from 140,105 synthesized cells, which is 2.1 times the specification's figure. It is
also above the about 110,000 synthesized cells that the whole sign-off run is known to
fit on one machine. The whole run of the current layout, that of commit 6a5782d,
still ran to its end, in 3 hours 13 minutes at eight cores, with 17 to 22 GB of the
machine's 47 in use each time that it was looked at (record "Whole sign-off of the
layout of commit 6a5782d").

The current RTL synthesizes to 140,638 standard cells and the 24 macros. The current
layout, in which the flow repairs hold to the margin of section Hold margin, holds
173,575 standard cells without fill and taps at 67.4% utilization, 19,139 of them
delay cells of the hold repair (same record).

T leaves little room. From T = 12 to 11 the first synthesis lost only 2.3% of its cells
(143,184 against 146,583), and T = 10 misses the throughput goal (section Entry
lifetime and T). A leaner structure of the tracker compare, the join's records and the
chunk table's rows is the first step to close the gap.

Floorplan
=========

Outline
-------

The outline follows from the estimate at 62% utilization, counting macros, with
a height of 1.5 times the width:

* Flops: 37,300 scan flops at 0.3645 um² (SDFHx1) give about 13,600 um².
* Other cells: about 50,000 at a mean of 0.087 um² give about 4,350 um², and
  about 800 clock gates add about 220 um².
* Macros: 20 x 361.2 um² plus 4 x 234.1 um² give 8,160 um² (LEF outlines).
* Sum: about 26,330 um², so a core of 42,470 um² at 62%.
* W = sqrt(42,470 / 1.5) = 168.3 um, so the plan is W = 168 um and
  H = 252 um, at 62.2%.

The first plan's 160 x 240 um would sit at 69% with this estimate. The first
synthesis gave about 193 x 289 um at 62% (run record "First synthesis and the
tracker count").

The estimate is only the starting point. The floorplan script sizes the core
from the synthesized netlist: the standard-cell area, the growth of every flop
swapped to its scan twin, and the macro area, at 62% and with a height of 1.5
times the width. A margin of 2.16 um (8 rows) separates core and die on every
side. The core width is snapped to 0.432 um (site width and M5 pitch) and the
core height to 2.16 um (row height and M4 pitch). The outline is frozen with the
RTL, after which the script takes the frozen size instead.

The outline is frozen with the RTL at a die of 190.512 x 285.120 um and a core
of 186.192 x 280.800 um inside the margin. The height is 1.497 times the width,
the nearest that the snapping allows, and the frozen netlist fills 62.3% of the
core before placement (cells, the growth of the scan flops, and macros). The
floorplan script now takes this size from the flow settings instead of
computing it.

Bands
-----

The data flows from the west edge (root port) to the east edge (fabric), and the
bands follow it.

* West band, in line with the ``in_`` pins: ingress, the rotator, ECC encode and
  the hash.
* Centre: the tracker as 16 home groups, each with its queue and its own
  compare, so that no address is broadcast to every entry. The request
  arbiter sits on its east side and the chunk table beside it.
* East band, about 65 um wide: the buffer macros and egress.
* South: the join table macros near the ``cpl_`` pins, the register port and its
  synchronisers, TAP and MBIST controller beside the south pins.

Macro placement
---------------

The buffer is two columns of ten 128x64 macros (16.72 x 21.6 um), standing
against the north end of the east band. Row s holds slice s of both banks side
by side, with slice 0 at the bottom and slice 9 flush with the top of the core. The macros have all signal pins on their
west side, so the bank 0 column (west) is mirrored (MY) to face its pins east and
the bank 1 column stays unrotated (R0) and faces west. The 12-um channel between
them holds the write drivers, the read capture registers and the bank mux. A
15-um strip along the east edge holds ECC decode, correction and the data
register. Write data crosses the bank 0 macros and read data crosses the bank 1
macros, on M5 and M6. The space below the columns holds the request arbiter's
east end and the fabric control ports.

The four 64x64 register files (8.36 x 28 um) stand in one column against the
south edge, macro 0 at the bottom, on a 30.24-um step. The column is about 20 um
in from the west core edge, so that the rows beside it stay wide enough for tap
cells. The macros are mirrored to face their pins east, toward the join logic.

Every macro has a keep-out of 1.08 um (20 sites) at its sides and 0.54 um
(2 rows) at top and bottom, where the rows are cut. Macro positions are snapped to a 2.16-um vertical grid (a multiple of
the row height and the M4 pitch) and a 0.432-um horizontal step (a multiple of
the site width and the M5 pitch).

Tap cells are placed every 50 um along each row, offset by 25 um from row to
row, with an end cap at both ends of every row that a macro cuts. No cell is
then more than 25 um from a tap.

Pins per edge
-------------

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 46 12 28

   * - Edge
     - Groups
     - Pins
     - Placement
   * - West
     - ``in_`` (659), ``cpl_`` (18)
     - 677
     - ``in_`` over the north two thirds, ``cpl_`` on the south third
   * - East
     - ``fab_req_`` and credit (61), ``fab_dat_`` (586), ``fab_pull_``
       (10), ``fab_rsp_`` (11)
     - 668
     - Data and mask bits beside the macro rows, control below them
   * - South
     - Clocks and resets (6), ``cfg_`` (84), test (69)
     - 159
     - ``clk_core`` within 5 um of the southwest corner
   * - North
     - none
     - 0
     -

Codeword k carries ``fab_dat_data[64k +: 64]`` in its bits 0 to 63 and
``fab_dat_mask[8k +: 8]`` in its bits 64 to 71, and it is stored in line bits
80k to 80k + 79. A line bit b lies in macro row b / 64 (rounded down), and each
data and mask pin is placed level with the row that holds its bit. The read
data then run straight east from the capture registers to their pins.

East and west pins are on M4, and south pins on M5, spread evenly over the
routing tracks of their segment. 677 pins on the west edge over about 280 um
leave about 0.41 um each, which is more than eight M4 tracks. The pin order of
each edge is kept in one generated list per edge in the flow folder, from south
to north on the west and east edges and from west to east on the south edge.
Every port has its register beside its pin, which keeps the port budgets
independent of placement.

Power grid and bumps
====================

* M1 follow-pin rails, 0.018 um wide, on every row.
* M8 straps upright (across the rails), 0.48 um wide, VDD and VSS alternating
  every 0.75 um, so that each net has a strap every 1.5 um. 0.48 um stays under
  the 0.5-um width from which the technology asks 0.5 um of spacing along long
  runs.
* M9 straps across the block, 2 um wide (the technology's limit), VDD and VSS
  alternating every 3 um with the 1 um of spacing that 2-um straps need. The M9
  straps are the block's supply pins.
* A via array at every crossing of an M8 and an M9 strap of one net.
* Single-cut via stacks from the M1 rails to M8, on one M8 strap of the rail's
  net in four (every 6 um along a rail), with the first and last strap over
  each rail segment, so that the stacks block few tracks on M2 to M7. Stacks of
  four cuts from the macros' M4 power pins to M8: on one M8 strap of the net in
  two over a buffer macro, which keeps the tracks over the macro columns open
  for M5 to M7, and on every strap over a register file, which is narrower and
  draws twice the current. A stack whose pad would reach past its strap's edge
  is left out, since the notch breaks the M8 step rule.
* The single-cut stacks have pads one track tall on M6, drawn like the technology's own
  V5 via (70 x 32 nm with the V6 pad). The grid builder's pads were 54 nm tall, wider than
  an M6 wire, so each took three horizontal tracks with the wide spacing, and global routing
  overflowed on 923 edges, 910 of them on M6. With the thin pads it overflowed on 179.
  On the layout of commit b596aa9 global routing leaves 294 edges over their reduced
  capacity, 290 of them on M6 (504 on M6 in release 1.0), and the router ends with no
  marker.
* No supply straps on M2 to M7, which are left to signals.
* Bumps on a 50-um array above the block, VDD and VSS alternating. They are not
  drawn in the block (a 25-um pad cannot be drawn on M9). Each bump is given to
  the IR analysis as source points on the M9 straps under its footprint.
* The frozen die takes a 4 x 6 array centred on it, 12 VDD and 12 VSS bumps.
  Each bump gives a point every 5 um along each M9 strap of its net that lies
  wholly under its 25-um footprint. The points are written from the routed DEF
  into the sign-off configuration by ``make bump-sources``, and the sign-off
  target checks that the committed list matches the layout.

The first grid (M9 straps of 1.2 um, one pair every 10.8 um; M8 straps of
0.36 um along the rails, one pair every 10.26 um; stacks from every rail to
every M9 strap of its net) dropped 11.1% on VDD and 27.9% on VSS. An analysis of
that layout showed three causes: the two narrow M9 straps under each bump, the
M8 straps too sparse to spread current across, and M8 straps parallel to the
rails, which left the macro columns joined to the rest of the grid only at
their ends. Upright M8 straps cross every rail and every macro pin, so the
macros share the whole mesh.

The IR limit is 3% per rail at 1.25 times the peak workload's power, which is
2.4% at the peak power itself (15.1 mV at 0.63 V). The peak workload is the
``peak`` bench run (unaligned partial bursts at full rate across all homes, with
retries). The macros' share is taken from the specification's figures of 1.4 mW
for a 128x64 macro accessed every cycle, 1.1 mW for a 64x64 register file and
0.05 mW for a disabled macro. At one write and one read per cycle the buffer
macros come to at most 28 mW and the join macros to 4.4 mW.

Sign-off takes the macros' power from the kit's Liberty alone, which is a typical-only
view and charges 1.345 pJ on each clock edge. That is about 3.9 mW for a buffer macro
clocked every cycle, against the specification's 1.4 mW, so sign-off's peak power and IR
drop rest on more macro power than the specification gives, and the IR target holds if
sign-off's figure holds. The macro clock gates remove the edges of disabled macros. On
the current layout sign-off's static drop is 1.69% on VDD (11.8 mV) and 1.66% on VSS
(11.6 mV) against 2.4% (record "Whole sign-off of the layout of commit 6a5782d"). These
power and IR figures rest on the typical-only macro
view and are estimates.

Timing budgets
==============

S5 compare and allocate
-----------------------

This path decides whether back-to-back writes to one line are ordered, so it is
fixed to one cycle. The available time is 714 ps less 20 ps of uncertainty, with
a 5% late derate on the path.

.. list-table:: S5 budget in RVT at SS
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - Queue head to the home's own T entries
     - 50 ps
   * - XNOR and 46-input AND
     - 180 ps
   * - Match, free pick and next state
     - 145 ps
   * - Clock to Q and setup
     - 117 ps (170 ps with an ICG enable)
   * - Total
     - 492 ps (545 ps), 517 ps (572 ps) derated, against 694 ps

The first plan broadcast the head address to all 192 entries (about 240 ps of
buffering) and needed about 736 ps. Each home now compares only its own entries.
The first placed netlist missed this budget, because the queue head was read
through a mux ahead of the compare. The queue now keeps its head in slot 0 and
shifts on a pop, so the compare starts from a fixed register. The status is kept
in the Design review record, finding 12.

Macro read
----------

The macro's clock to Q is 218 ps in its only (typical) view. The sign-off derate
for an instance with a typical view only is 10%, which gives 240 ps. The
capture register sits in the channel beside the macro, and the bank mux is in
the next cycle. These figures rest on the abstract macro model and are
estimates.

Port budgets
------------

External delays are a share of the clock period, counted from the mean arrival
of the clock at the block's registers (``at_mean_arrival`` in the SDC), not from
the clock pin. The clock insertion is therefore not spent from the port budgets.
The first plan read the budgets from the clock pin and lost about 340 ps of
insertion, so ``fab_dat`` missed by about 150 ps.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 14 16 22 22

   * - Ports
     - Edge
     - Clock
     - Outside share
     - Inside
   * - ``in_``, ``cpl_``
     - West
     - ``clk_core``
     - 40% (286 ps)
     - 428 ps
   * - ``fab_``
     - East
     - ``clk_core``
     - 50% (357 ps)
     - 357 ps
   * - ``cfg_``
     - South
     - ``clk_cfg``
     - 45% (1,125 ps)
     - 1,375 ps
   * - Test ports
     - South
     - Their clock
     - 1,125 ps
     - Rest of 10 ns

Drivers are BUFx2_ASAP7_75t_R. Loads are 5 fF on the west and south edges and
10 fF on the east edge. Every input goes into a register beside its pin, and
every output comes straight from a register, except ``tdo`` (TAP falling-edge
flop) and ``scan_out``.

Margins
=======

Hold margin
-----------

The flow repairs hold to 18 ps in every mode at SS and FF, after the clock
tree, on the global routes and on the extracted routes. The margin is derived
as follows.

* The chip's flat timing reads hold inside a block 4 to 6 ps worse than the
  block alone. A block that keeps +12 ps in its own sign-off then keeps at least
  +6 ps at the top. Sign-off therefore holds the block to +12 ps of hold in
  every mode at SS, TT and FF, on its own extraction.
* Sign-off's extraction reads hold up to 4 ps tighter than the flow. On the
  layout of commit c95e021 the flow read +9.4 ps at FF, +16.7 ps at TT and
  +25.9 ps at SS, and sign-off read +5.5 ps, +15.9 ps and +27.0 ps. The FF
  difference of 3.9 ps is the one that binds.
* The worst hold paths end on write-data pins of the buffer SRAMs, whose only
  timing view is typical. Every corner reads that view, with the derate of the
  constraints, so the macros' hold requirement at FF is an estimate. We keep
  2 ps for it.

The flow's margin is 12 + 4 + 2 = 18 ps. TT lies between SS and FF and is not
repaired on its own. The hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67 in RVT), which the rest of the flow leaves out. On the
extracted routes a hold cell may not take a path's setup slack under 22 ps
(section Setup margin).

Setup margin
------------

Sign-off holds the block to +20 ps of setup slack in every mode and corner, a
goal of the project's above the limit of 0; SS binds. Sign-off's extraction has
read the worst setup slack between 1.8 ps worse and 10.8 ps better than the
flow: +19.0 ps in the flow and +29.8 ps in sign-off on the layout of commit
c95e021, +16.4 and +23.9 ps on that of d91862f, +6.1 and +4.3 ps on that of
5601224. The flow therefore keeps 22 ps on its own extraction, in two stages on
the extracted routes:

* With SS and FF loaded, setup is repaired on every path under 25 ps, and the
  hold repair that follows may not take a path's setup slack under 22 ps.
* With SS and FF loaded together, the register that the port budgets take as
  their reference is chosen against both corners, so that this repair judges
  the port paths against another reference than the flow's routed timing,
  which loads one corner a session. The last stage loads SS alone, repairs
  setup to 25 ps again, routes the changes and extracts the routes, and
  repeats this, at most three times, until the extracted routes keep 22 ps.
  Routing a change takes back some of what the repair gained, about 4 ps in
  the first round.

On the first layout built so, the flow read +24.1 ps after two rounds and
sign-off +26.0 ps (record "Setup margin on the extracted routes").

Latency and throughput
======================

.. list-table:: Latency budgets, without contention
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Plan
     - Limit
     - Measured
   * - Full line's last beat to its request on the pins
     - 9 cycles (10 for a residue line)
     - 10
     - 9 cycles
   * - Pull on the pins to data on the pins
     - 6 cycles
     - 8
     - 6 cycles

The requirement for throughput is min(1, 16 x T / R) lines per cycle, with R
the home round trip in cycles, measured from the request on the pins to the
done on the pins. The goal is at least 0.99 of it. Because an entry lives about
R + 7 cycles (section Entry lifetime and T), the block sustains at most about
min(1, 16 T / (R + 7)) lines per cycle. At T = 11 and R = 160 both are 1. At the
longer round trips of the sweep below the bound lies 2 to 4% under the
requirement, so the goal cannot be met there.

The ``workload`` run sends 4 KB bursts to random line-aligned addresses on all
streams. With ``+round_trip=R`` its homes pull R / 2 cycles after each request
and send done R cycles after it, and lines are counted at ``fab_req`` over
8,000 cycles after 2,000 cycles of warm-up. ``make throughput-sweep`` runs it in
the simulator at five round trips:

.. list-table:: Throughput sweep, T = 11
   :header-rows: 1
   :widths: 14 18 20 16 18 14

   * - R (cycles)
     - Lines per cycle
     - min(1, 16 T / R)
     - Ratio
     - min(1, 16 T / (R + 7))
     - Goal 0.99
   * - 160
     - 0.9946
     - 1.0000
     - 0.995
     - 1.000
     - met
   * - 176
     - 0.9393
     - 1.0000
     - 0.939
     - 0.962
     - missed
   * - 200
     - 0.8337
     - 0.8800
     - 0.947
     - 0.850
     - missed
   * - 240
     - 0.7013
     - 0.7333
     - 0.956
     - 0.713
     - missed
   * - 320
     - 0.5317
     - 0.5500
     - 0.967
     - 0.538
     - missed

The requirement is therefore missed from R = 176 on, and the miss is open. The
runs reach 97.7 to 98.8% of 16 T / (R + 7). Where the rest is lost has not been
traced. The same figures were measured on the RTL of commit 022cf5a and on the
RTL of commit b596aa9. The latency figures come from the ``latency`` run on the
RTL of commit 4ed887d at T = 11 (run record "Bench runs on the RTL"). Neither
run has been repeated on a netlist.

Test
====

Scan
----

* 32 chains of the ``clk_core`` and ``clk_cfg`` flops. Synthesis maps the flops
  to plain flops, the layout swaps them to their scan twins (SDFHx1 to x3)
  after the floorplan, and the chains are ordered by placement and stitched
  after global placement.
* The TAP flops and the first flop of each synchroniser stay off the chains.
* Where a ``clk_cfg`` segment joins a ``clk_core`` segment, a DLLx1 lockup latch
  is inserted.
* The clock gates' test enable is ``scan_en``.
* The RTL has the scan ports, with ``scan_out`` tied low until stitching.
* Equivalence checking runs with ``scan_en`` at 0 and the scan outputs taken off
  the comparison.
* A scan shift simulation through every chain is part of the project's own
  checks.

Memory BIST
-----------

``dws_mbist`` runs March C- on every macro at ``clk_core``: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It drives the BIST bus through two
stages of broadcast registers. Each wrapper delays the compare to its own read
latency, compares against the expected background and keeps a sticky fail flag,
cleared at the start. BIST runs only with ``test_mode`` at 1. Fail bits [19:0]
are the buffer macros (bank x 10 + slice) and [23:20] the join macros 0 to 3.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register.
It adds MBIST_CTRL and MBIST_STATUS beside BYPASS and IDCODE. The codes and data
registers are in the Emmonsite-DWS interface specification, section TAP.

Power targets
=============

.. list-table:: Power ratio targets (standard cells)
   :header-rows: 1
   :widths: 18 20 14 24 24

   * - Load
     - Target at SS
     - Bench run
     - Measured at SS
     - Measured at TT
   * - Full load
     - reference
     - ``workload``
     - 41.67 mW
     - 50.05 mW
   * - Quarter load
     - at most 40% of full
     - ``quarter``
     - 14.38 mW, 34.5%
     - 16.02 mW, 32.0%
   * - Idle
     - at most 15% of full
     - ``idle``
     - 3.92 mW, 9.4%
     - 2.99 mW, 6.0%

The targets are judged at SS, the corner at which the specification gives its
targets. The measured columns come from ``make power-ratios`` on the routed and
extracted layout of commit 5601224 (record "Clock gates ahead of the row gates"),
and both targets are met. The layout of commit d91862f read 16.5% and 39.2% at SS,
and release 1.0's layout 18.0% and 40.2%.

The idle power is mostly the clock tree that runs in every cycle. On the layout of
commit d91862f at SS, 4.50 mW of the 7.12 mW idle was in the 393 SLVT buffers of
the free-running tree between the root and the 1,251 clock gates, with its wires
and the gates' clock pins. The 20 gates ahead of the row-level gates (section Clock
gating) stop the tree below them in an idle cycle, which took the idle power at SS
from 7.12 to 3.92 mW. The last stage of the flow also takes SLVT data cells and
registers with 25 ps of setup slack to RVT or LVT, which removes about 0.6 mW of
leakage.

No macro may be enabled on an idle cycle. Power is computed from the bench's
switching activity on the routed design. SLVT cells are held to at most 25% of
cells, counted by the project's own script.

Verification plan
=================

Reference model
   A transaction-level model in SystemVerilog, written from this specification
   and the Emmonsite-DWS interface specification. It predicts every request, every data
   transfer and every completion with its status, and the testbench uses it as
   its scoreboard.

Testbench
   A self-checking top-level testbench written from the specifications, not
   from the RTL. Its home model flags a second outstanding request to one line,
   a pull answered later than the limit, and data that differ from the model's.
   In every run it also checks the readies around each core reset, the
   quarantine window at the ports and the spacing of the completions of one
   stream.

Murphi models
   Two models check the protocol:

   * the messages between the splitter and two homes, with three chunks over
     two lines, two fabric IDs and a retry limit of one, where any message that
     a state does not expect is an error;
   * the tracker and join pipelines cycle by cycle, with T = 2 and a queue of 2,
     holding the same-cycle free, the forwarding and the candidate exclusion,
     and a core reset with answers in flight.

   They check one outstanding request per line, the data a home keeps,
   per-stream completion order and deadlock, and in the message model any
   message that its receiver does not expect. The pipeline model runs in three
   sizes, because no single size that holds both an exhausted bank and streams,
   resets and ECC faults finishes within five minutes. A second set of runs
   takes back one rule of the design each and must end in a counterexample.
   The results, what each model leaves out and the tests made from the
   counterexamples are in the Design review record, section Protocol models.

Mutants and coverage
   Mutants run from the first landing whose testbench passes. Surviving mutants
   lead to better tests. Coverage runs from RTL freeze.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``workload``
     - Sustained 4 KB random-address traffic. Throughput, full-load activity.
       With ``+round_trip=R`` the homes answer at another round trip, which
       ``make throughput-sweep`` runs at 160, 176, 200, 240 and 320 cycles
   * - ``peak``
     - Unaligned partial bursts at full rate on all homes with retries. Power
       and IR workload
   * - ``quarter``
     - Quarter-load activity
   * - ``idle``
     - Idle activity, no macro enable
   * - ``latency``
     - Request and data latency of isolated lines
   * - ``conflict``
     - Writes to one line and one hot home, stream order, and completions of
       one stream that wait while ``cpl_ready`` is low
   * - ``retry``
     - Retries up to and past the limit, limit 0 with two failing chunks
   * - ``reset``
     - Each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends. Core reset requests of 2 to 6 cycles, a second request
       in the drain and in the reset phase, and old pulls, dones and retries in
       the first and last cycles of the quarantine
   * - ``regs``
     - Register map, error responses, enable toggling with credits owed
   * - ``mbist``
     - BIST through the TAP, all macros passing. A core reset during a run
       starts it again, and one after a whole run in traffic starts none
   * - ``mbist_fault``
     - BIST with stuck bits planted in two buffer macros and one join register file
   * - ``random``
     - Random traffic and home behaviour with ``+seed=N``

The run names and the coverage of each case are tracked in the Design review
record. The four-state simulation after reset, in which no control output may
be unknown, and the scan shift simulation are the project's own scripts.
