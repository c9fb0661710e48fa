=====================================
Emmonsite-DWS interface specification
=====================================

The block has three port groups on ``clk_core``: the ingress and completion ports
toward the root port on the west edge, and the fabric ports toward the mesh stop
on the east edge. The register port runs on ``clk_cfg`` and the TAP on ``tck``,
both on the south edge. This document gives what is seen at these ports and in
the registers, and the outcome wherever two requests meet on one address or
resource. The internals and the budgets are in the Emmonsite-DWS block plan and
specification.

Conventions
===========

* Every port on ``clk_core`` is sampled and driven on the rising edge.
* A transfer on a valid/ready port happens in a cycle in which both are high.
  A source may change or withdraw a transfer that has not been taken. Only
  transfers taken count.
* Every ready output is registered and does not depend on the valid input of
  the same cycle.
* Every output comes straight from a register, except ``scan_out``.
* Cycle numbers in a rule count from the cycle in which the message that starts
  it is on the pins.
* A home is one of 16 agents on the fabric, numbered 0 to 15.

Ports
=====

The supplies VDD and VSS are not signal ports. They are given in the
Emmonsite-DWS integration notes, section Supply pins.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.4 GHz
   * - ``clk_cfg``
     - in
     - 1
     - Register port clock, 400 MHz, asynchronous to ``clk_core``. May stop
       while no access is in flight
   * - ``tck``
     - in
     - 1
     - TAP clock, up to 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin, synchronised to
       ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - Register port reset, active low, asynchronous at the pin,
       synchronised to ``clk_cfg``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable. Timed to
       ``clk_core``. 0 in function
   * - ``test_mode``
     - in
     - 1
     - 1 allows memory BIST. Static, sampled on ``clk_core``. 0 in function
       and in scan shift
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs, bit n for chain n. Timed to ``clk_core``, which the
       tester drives from one edge with ``clk_cfg`` and ``tck`` in scan shift
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs, bit n for chain n. Timed to ``clk_core``. 0 while
       ``scan_en`` is 0
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP output, changes on the falling edge of ``tck``, 0 outside the shift
       states

.. list-table:: Ingress (west edge, ``clk_core``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - Beat valid
   * - ``in_ready``
     - out
     - 1
     - Beat taken when high with ``in_valid``
   * - ``in_sop``
     - in
     - 1
     - First beat of a burst. The header fields are valid with it
   * - ``in_eop``
     - in
     - 1
     - Last beat of a burst
   * - ``in_data``
     - in
     - 512
     - Byte j of beat k (counted from the first beat) is the byte at address
       ``in_addr + 64k + j``
   * - ``in_be``
     - in
     - 64
     - Byte enables, bit j for byte j
   * - ``in_addr``
     - in
     - 52
     - Byte address of the first payload byte (header)
   * - ``in_len``
     - in
     - 13
     - Burst length, 1 to 4,096 bytes (header)
   * - ``in_tag``
     - in
     - 8
     - Returned with the completion (header)
   * - ``in_stream``
     - in
     - 6
     - Completion order domain (header)

.. list-table:: Completion (west edge, ``clk_core``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - Completion valid. Valid, tag, stream and status are held until taken
   * - ``cpl_ready``
     - in
     - 1
     - Completion taken when high with ``cpl_valid``
   * - ``cpl_tag``
     - out
     - 8
     - Tag of the burst
   * - ``cpl_stream``
     - out
     - 6
     - Stream of the burst
   * - ``cpl_status``
     - out
     - 2
     - 0 ok, 1 retries exhausted, 2 data error, 3 protocol error

.. list-table:: Fabric (east edge, ``clk_core``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_req_valid``
     - out
     - 1
     - One request per cycle high. No ready, requests are credited
   * - ``fab_req_home``
     - out
     - 4
     - Target home
   * - ``fab_req_addr``
     - out
     - 46
     - Line address, byte address bits [51:6]
   * - ``fab_req_id``
     - out
     - 8
     - Transaction ID on the fabric, the buffer line {bank, index}
   * - ``fab_req_full``
     - out
     - 1
     - 1 when all 64 bytes of the line are written
   * - ``fab_req_credit``
     - in
     - 1
     - One request credit returned per cycle high
   * - ``fab_pull_valid``
     - in
     - 1
     - Pull of the data of one request
   * - ``fab_pull_id``
     - in
     - 8
     - ID of the pulled request
   * - ``fab_pull_ready``
     - out
     - 1
     - Pull taken when high with ``fab_pull_valid``. Low only around a core
       reset
   * - ``fab_dat_valid``
     - out
     - 1
     - Data of one pull. No ready, the pull reserved the home's space
   * - ``fab_dat_id``
     - out
     - 8
     - ID of the pull
   * - ``fab_dat_data``
     - out
     - 512
     - Line-aligned data, byte j at address ``64 x fab_req_addr + j``
   * - ``fab_dat_mask``
     - out
     - 64
     - Byte j is written when bit j is 1. Bytes whose bit is 0 carry no
       defined value
   * - ``fab_dat_poison``
     - out
     - 1
     - The data must not be used
   * - ``fab_rsp_valid``
     - in
     - 1
     - Response of a home
   * - ``fab_rsp_id``
     - in
     - 8
     - ID of the answered request
   * - ``fab_rsp_kind``
     - in
     - 1
     - 1 done, 0 retry
   * - ``fab_rsp_ready``
     - out
     - 1
     - Response taken when high with ``fab_rsp_valid``. Low only around a
       core reset

.. list-table:: Register port (south edge, ``clk_cfg``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - Access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - 1 write, 0 read. Held with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 16
     - Byte address. Held with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data. Held with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - Access done
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high. 0 for a write or an error
   * - ``cfg_err``
     - out
     - 1
     - Error, valid while ``cfg_ack`` is high

Ingress
=======

A burst is a sequence of beats from one with ``in_sop`` to one with ``in_eop``
(the same beat for a one-beat burst). The header is taken from the ``in_sop``
beat and ignored on the others. The payload is packed from the first byte, so
beat k carries the bytes at ``in_addr + 64k`` to ``in_addr + 64k + 63``.

* A byte is written only when its enable is 1 and it lies within the first
  ``in_len`` bytes of the burst. Bytes at or past ``in_len`` are ignored.
* The payload is cut at 64-byte line boundaries. Each line that has at least
  one written byte is a chunk and gets one fabric request. A line with no
  written byte makes no request.
* A chunk is full when all 64 bytes of its line are written.
* A burst whose bytes are all disabled makes no chunk and completes with status
  ok after its last beat.
* A beat that arrives while no burst is open and has no ``in_sop`` is taken and
  discarded. It makes no chunk and no completion. This is always the case
  after a core reset until the first beat with ``in_sop``.
* A beat with ``in_sop`` while a burst is open closes the open burst as if its
  previous beat had ``in_eop``. The new burst then starts normally.
* The number of beats is not checked against ``in_len``. The burst ends at
  ``in_eop``.
* Line addresses wrap at the top of the 52-bit address space, so a burst that
  runs past it goes on at line 0.

``in_ready`` is low while any of these holds: the core is in its drain, reset or
quarantine (see Core reset), CTRL.ENABLE is 0, or the block cannot take more
beats. It may fall in the middle of a burst. A burst needs one of 256
transactions, so ``in_ready`` also falls when all are in use and a new burst
waits. A transaction is freed when its completion enters the completion port's
output register or the skid register behind it, and up to two beats with
``in_sop`` can wait in ingress for a transaction. While ``cpl_ready`` is held
low, at least 256 and at most 260 bursts can therefore be taken at the pins
without a completion.

Completions
===========

Every burst that was taken with ``in_sop`` gets exactly one completion, with its
tag, stream and status, unless a core reset starts while it is open. Bursts
open at a core reset get no completion. A burst is complete when its last beat has been taken
and every chunk has returned. A chunk returns when its home sends done, or when
it fails past the retry limit.

* Completions of one stream leave in the order in which their bursts' first
  beats were taken.
* Completions of different streams are not ordered against each other.
* One stream returns at most one completion every 3 cycles. Across streams the
  port can return one completion per cycle.
* A burst waits behind an older incomplete burst of its stream, even when it
  is complete itself.
* While ``cpl_ready`` is low, completions wait. Ingress goes on until the
  transactions are used up (see Ingress).

The status is the highest that applies to any chunk of the burst:

.. list-table:: Completion status
   :header-rows: 1
   :widths: 12 28 60

   * - Code
     - Status
     - Cause
   * - 3
     - Protocol error
     - A chunk got done before its data was pulled
   * - 2
     - Data error
     - A chunk's data was sent with poison
   * - 1
     - Retries exhausted
     - A chunk got more retries than RETRY_LIMIT
   * - 0
     - Ok
     - Every chunk got done after its data

Fabric messages
===============

.. list-table:: Messages
   :header-rows: 1
   :widths: 14 14 26 46

   * - Message
     - Direction
     - Fields
     - Rule
   * - Request
     - to home
     - ``home``, ``addr``, ``id``, ``full``
     - Sent only while the credits in use are below CREDITS. Each request
       uses one credit
   * - Credit
     - from fabric
     - ``fab_req_credit``
     - Returns one credit
   * - Pull
     - from home
     - ``id``
     - Asks for the data of an outstanding request
   * - Data
     - to home
     - ``id``, ``data``, ``mask``, ``poison``
     - On the pins exactly 6 cycles after the pull, in pull order. Carries
       no home, so the fabric routes it by ID to the home that pulled
   * - Response
     - from home
     - ``id``, ``kind``
     - Retry before the pull, or done after the data

Requests and credits
--------------------

The block counts the credits in use. A request adds one, and a cycle with
``fab_req_credit`` high takes one away. A request is counted from the cycle
before it is on the pins, and a credit from the second cycle after it is on the
pins, so a credit returned in cycle n allows a request on the pins in cycle
n + 4 at the earliest. A credit returned while none is in use is ignored. A
request and a credit that are counted in the same cycle leave the count
unchanged. The count is cleared only by a core reset, and neither CTRL.ENABLE
nor a write to CREDITS changes it. When CREDITS is written below the count,
requests stop until the count falls below the new value. STATUS shows the count.

The home is ``h[b] = XOR of addr[b + 4k]`` over every k with ``b + 4k < 46``, where
``addr`` is the line address and b is 0 to 3.

The request ID is the buffer line that holds the chunk, so it stays the same
for every retry of that chunk. An ID is not used for another chunk until the
chunk that holds it has returned (done, done before data, or failed past the
limit). The bench must not depend on which free ID is chosen.

At most one request to a line address is outstanding at a time. A request is
outstanding from its issue until its chunk returns, and through its retries. A
later chunk to the same line is requested only after the earlier one returns.

Home protocol
-------------

A home answers each request with either retry, or pull and later done. It sends
done only after it has received the data. The block handles each response and
pull by the state of the chunk that holds the ID:

.. list-table:: Outcome by message and chunk state
   :header-rows: 1
   :widths: 18 22 60

   * - Message
     - Chunk state
     - Outcome
   * - Pull
     - Requested, not pulled
     - Data sent 6 cycles later. The chunk is pulled
   * - Pull
     - Any other (no chunk, waiting, pulled)
     - No data. PROTOCOL_ERRORS counts one
   * - Done
     - Pulled
     - The chunk returns. Status ok, or data error if the data had poison
   * - Done
     - Requested, not pulled
     - The chunk returns with a protocol error. Its tracker entry and buffer
       line are freed, and a later chunk to the same line is released.
       PROTOCOL_ERRORS counts one
   * - Retry
     - Requested, not pulled, fewer than RETRY_LIMIT retries so far
     - The chunk is requested again with the same ID. RETRIES counts one
   * - Retry
     - Requested, not pulled, RETRY_LIMIT retries so far
     - The chunk fails and returns with status retries exhausted. RETRIES
       and FAILED count one each
   * - Done or retry
     - Waiting to be requested, with its request on the pins in the next
       cycle or in the same cycle
     - Taken as the answer to that request, with the outcome for a chunk
       that is requested and not pulled
   * - Done or retry
     - Any other (no chunk, or waiting to be requested), and a retry for a
       pulled chunk
     - Dropped. PROTOCOL_ERRORS counts one

With a RETRY_LIMIT of L a chunk is requested at most L + 1 times, and with L = 0
the first retry fails it. The limit in force at the time of each retry is used,
so a chunk that has already had more retries than a newly lowered limit fails
at its next retry. A retried chunk's new request is on the pins 7 cycles after
the retry at the earliest.

An uncorrectable codeword in a pulled line sends the data with poison and marks
the chunk. The mark reaches the transaction when the chunk's done arrives.
UNCORRECTABLE counts the line, and the other codewords of the line are still
corrected. A line whose errors were all corrected, check bits included, is sent
corrected, and CORRECTED counts it. Each pulled line counts at most once in one
of the two. Pulls answered in the quarantine count in neither.

Where requests meet
===================

.. list-table:: Outcomes on a shared address or resource
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Two chunks to one line address
     - Requested in the order in which their bytes arrived. The later one
       is requested only after the earlier one returns. This holds across
       bursts, streams and homes' retries
   * - Back-to-back lines to one address
     - Ordered as above, also when the second arrives in the next cycle
   * - Later chunk to a line whose earlier chunk is returning
     - Its request is on the pins 7 cycles after the response that returned
       the earlier chunk at the earliest. This holds also when the later
       chunk reaches its home in the cycle of the return, so it never waits
       on a chunk that has returned
   * - Chunks of one transaction
     - Requested, answered and returned in any order. The transaction
       completes once all have returned
   * - Ready chunks of different lines, retried ones included
     - One request issues per cycle, round robin over the homes and with a
       rotating priority within a home. The order among them is free, but
       from the cycle in which a chunk becomes ready (it holds a tracker
       entry and waits on no older chunk) at most 16 x T + 1 other requests
       are on the pins before its own. T is the number of tracker entries per
       home, 11 (Emmonsite-DWS block plan and specification, section Sizes).
       A later chunk to a retried chunk's line still waits until the retried
       chunk returns
   * - Bursts of one stream
     - Completions in arrival order. Across streams the order is free
   * - Two bursts of one stream that complete in one cycle
     - Both are kept. They leave in the order of their first beats, at least
       3 cycles apart
   * - Bursts with one tag
     - The tag is only carried to the completion. Bursts with the same tag,
       in one stream or in several, are handled as distinct bursts
   * - One buffer bank
     - A pull's read has priority. The line written in that cycle goes to
       the other bank. If the other bank has no free line, the write waits
       and ingress may stall, even when the read bank has free lines. With
       no read, the bank with more free lines is written, bank 0 on a tie.
       Every pull taken reads its bank, also one that gets no data or is
       answered in the quarantine
   * - One join table macro
     - A response update goes first, and a burst's start or end that needs
       the same macro waits, with ingress stalled. After one cycle of waiting
       it takes the macro, and the response waits instead in a held slot.
       The held response goes out with the next response of the same
       transaction, two chunks in one update. The start or end waits longer
       only in a cycle in which the held slot is taken and a new response
       arrives. No response can reach a transaction before its start is
       recorded. In traffic, a macro word is read only for a response update
       or a burst's end, which change an entry that the burst's start wrote
       without a read, so no word is read before it has been written after
       the core reset ended. A write in the same cycle counts, because the
       join forwards the new entry in place of the old word that the read
       returns
   * - A burst's start and a response of one transaction
     - They cannot meet. The start is recorded no later than the burst's
       first line is written to the buffer, and a transaction is used again
       only after its completion, when none of its chunks is left
   * - Request and pull for one ID in one cycle
     - The pull counts as after the request and gets the data. A pull one
       cycle before the request gets no data and counts as a protocol error
   * - Pull for an ID that is being written
     - The ID belongs to a new chunk that has not been requested, so the
       pull gets no data and counts as a protocol error
   * - Two pulls for one ID
     - The first pull of a requested chunk gets the data. Every later pull
       gets none and counts as a protocol error, also one in the next cycle
   * - Pull and response for one ID in one cycle
     - The pull is taken first. A done then counts as after the data. A
       retry then counts as a protocol error, and the data are still sent
   * - Pull and response for one ID in different cycles
     - Taken in the order in which they were on the pins
   * - Done 0 to 3 cycles after the pull of its ID
     - Taken as after the data. The chunk returns with status ok even when
       those data carry poison, and UNCORRECTABLE still counts the line.
       With the done in the same cycle as the pull, the poison marks instead
       the next chunk of that ID if that chunk takes the ID 4 cycles after
       the pull, and its burst gets data error. Only a home that breaks the
       protocol can cause this
   * - Two responses for one ID
     - Handled in pin order, the second by the state that the first left
       (see Home protocol), also in the next cycle
   * - Response for a freed ID
     - Dropped and counted as a protocol error while the ID is free. Once the
       ID holds a new chunk, the block cannot tell the response from one for
       the new chunk and handles it by that chunk's state
   * - Pull for an ID freed by a done before data
     - The same holds. Once the ID holds a new requested chunk, a late pull
       from the home that sent the early done takes the new chunk's data.
       Only a home that breaks the protocol can cause this
   * - Credit and request in one cycle
     - Both counted, and neither is lost (see Requests and credits)
   * - Two register accesses
     - They cannot meet. The port performs one access at a time and takes a
       new request only after the previous ``cfg_ack`` has fallen
   * - Counter clear and event in one cycle
     - The event is counted after the clear, so the counter reads 1 (or 2 for
       two protocol errors in one cycle)
   * - CTRL.ENABLE written in traffic
     - In force before the write's ``cfg_ack`` rises. A clear lowers
       ``in_ready``, mid-burst too, and a set raises it unless another cause
       holds it low. Everything already taken goes on. No count or credit is
       changed
   * - CREDITS written in traffic
     - In force before the write's ``cfg_ack`` rises, so every request on the
       pins after that rise was allowed by the new value. Requests already
       outstanding are not affected
   * - RETRY_LIMIT written in traffic
     - In force before the write's ``cfg_ack`` rises, so every retry on the
       pins after that rise is judged by the new value. Requests already
       outstanding are not affected
   * - Memory BIST started in traffic
     - The run takes all 24 macros from shortly after the start until done
       or until it stops, and the ports and the rest of the block go on.
       Writes to the macros in the run are lost, and a whole run leaves
       every macro at 0. A line written before a whole run and pulled after
       it is sent with data 0, mask 0 and no poison. Data sent for pulls in the run and the completions
       of bursts open at its start are undefined, and such bursts may never
       complete. A core reset after the run restores normal operation. The
       register port works as usual. ``test_mode`` at 1 alone changes nothing
       in function
   * - TAP access while BIST runs
     - IDCODE, BYPASS and MBIST_STATUS do not affect the run, and
       MBIST_STATUS captures 0 until done. An Update-DR of MBIST_CTRL with 1
       neither stops nor restarts the run. The run stops at an Update-DR with
       0 and at Test-Logic-Reset, and a core reset restarts it (see TAP)
   * - Core reset with answers in flight
     - See Core reset below
   * - Register access during each reset
     - See Register port below

Resets
======

Core reset
----------

A core reset is requested by ``rst_core_n`` low for at least 2 ``clk_core``
cycles. The request reaches the core through three synchroniser flops. Cycle
numbers below count from the first cycle in which the synchronised request is
high, which is three or four ``clk_core`` edges after the pin falls.

.. list-table:: Core reset phases
   :header-rows: 1
   :widths: 16 22 62

   * - Phase
     - Cycles
     - At the ports
   * - Drain
     - 1 to 7
     - ``in_ready``, ``fab_pull_ready`` and ``fab_rsp_ready`` fall, in cycle
       2 at the pins. No request is on the pins from cycle 2. Pulls taken
       before ready fell get their data 6 cycles after the pull. Returned
       credits still count. Completions may still leave
   * - Reset
     - from 8 until 8 cycles after the request ends
     - From cycle 10 on, ``in_ready``, ``cpl_valid``, ``fab_req_valid``,
       ``fab_dat_valid``, ``fab_pull_ready`` and ``fab_rsp_ready`` are low. All chunks,
       transactions, credits in use and counters are dropped, and the
       registers return to their reset values
   * - Quarantine
     - 1,024 cycles after the reset
     - ``fab_pull_ready`` and ``fab_rsp_ready`` are high. ``in_ready`` is low
       and no request issues. Every pull is answered 6 cycles later with
       ``fab_dat_poison`` 1, ``fab_dat_mask`` 0 and ``fab_dat_data`` 0.
       These pulls are not counted as protocol errors. Every done and retry
       is dropped and counted as a protocol error. Returned credits are
       ignored. STATUS.QUARANTINE is 1. At the ports the quarantine is the
       1,024 cycles from the first cycle with ``fab_pull_ready`` high, and
       ``in_ready`` rises in the cycle after it
   * - Normal
     - after the quarantine
     - ``in_ready`` rises. Beats are discarded until one with ``in_sop``

A new request in the drain or the reset phase extends the reset, and one
quarantine follows. A new request during the quarantine starts the sequence
again.
Transactions open at the reset get no completion. The fabric must deliver every
answer to a request from before the reset (and return every credit) within the
quarantine, because after it an old answer can meet a new chunk with the same
ID. ``rst_core_n`` must be held low for at least 12 ``clk_core`` cycles at
power-up. At power-up the pin counts as falling just before the first
``clk_core`` edge, and the outputs of the core can hold any value until cycle 2
for ``in_ready``, ``fab_pull_ready``, ``fab_rsp_ready`` and ``fab_req_valid``, and
until cycle 10 for every other output.

Register port reset
-------------------

``rst_cfg_n`` resets only the ``clk_cfg`` side of the register port. It must be
low for at least 5 rising edges of ``clk_cfg``, and ``cfg_ack`` is low from the
fifth edge. The registers, counters and traffic are not affected, and events
are still counted. An access that was in flight may or may not have been
performed, never with a changed command and never twice. The host repeats it if
needed. After ``rst_cfg_n`` rises, the port waits 12 ``clk_cfg`` cycles before it
takes a request, so that the cut-off access can finish in the core. A request
raised earlier, even in the first cycle after the reset, is held and completed
normally. ``rst_cfg_n`` must be asserted at power-up.

TAP reset
---------

``trst_n`` low resets the TAP at once, with or without ``tck``. The TAP goes to
Test-Logic-Reset with IDCODE selected, and a running BIST stops. The core and
the register port are not affected. The TAP takes TMS from the first rising edge
of ``tck`` after ``trst_n`` rises.

Register port
=============

An access is a four-phase handshake on ``clk_cfg``:

#. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``,
   and holds them until ``cfg_ack`` is high.
#. The block performs the access in ``clk_core`` and raises ``cfg_ack`` with
   ``cfg_rdata`` and ``cfg_err``.
#. The host lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. The host raises the next ``cfg_req`` only after
   that.

Outside a reset, ``cfg_ack`` rises at most 6 ``clk_cfg`` cycles plus 7
``clk_core`` cycles (20 ns) after ``cfg_req``. Each access is performed exactly
once, except when a register port reset cuts it off.

.. list-table:: Register access during a reset
   :header-rows: 1
   :widths: 30 70

   * - Reset in progress
     - Outcome of an access
   * - Core drain or quarantine
     - Completes normally, unless the reset phase begins before the access is
       performed (see the next row). STATUS shows the quarantine. A write
       performed in the drain is undone by the reset that follows
   * - Core reset
     - An access not yet performed waits until the reset ends and is then
       performed on the reset values. An access performed in the drain is
       acknowledged with its result from before the reset, during the reset
       or after it. An access already acknowledged completes its handshake
       during the reset and is not repeated
   * - Register port reset
     - See Register port reset. An access started in the first cycle after
       the reset completes normally
   * - TAP reset
     - Not affected

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of 4. Only the
addresses below are mapped. An access to any other address (an unaligned one
included), a write to a read-only register, or a write to CREDITS whose bits
[5:0] are 0 sets ``cfg_err`` and changes nothing. Such an access returns
``cfg_rdata`` 0, so a read of an unmapped address gives 0 with ``cfg_err`` 1.
Unused bits read 0 and ignore writes. A read never changes a register. Every
register and counter takes its reset value at a core reset only. The counters
(access WC) are 32 bits wide and stop at 0xFFFFFFFF instead of wrapping. Any
write clears them, whatever the data, without an error.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44575301
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] ENABLE: 1 lets ingress take beats. Nothing else is affected
   * - 0x008
     - CREDITS
     - RW
     - 0x00000020
     - [5:0] request credits, 1 to 63
   * - 0x00C
     - RETRY_LIMIT
     - RW
     - 0x00000008
     - [3:0] retries allowed per chunk, 0 to 15
   * - 0x010
     - STATUS
     - RO
     - 0x00000003
     - [0] QUARANTINE, [1] IDLE (no line held, no transaction open and no
       completion waiting),
       [13:8] credits in use
   * - 0x014
     - PROTOCOL_ERRORS
     - WC
     - 0
     - Dropped pulls and responses, and dones before data
   * - 0x018
     - CORRECTED
     - WC
     - 0
     - Lines sent with corrected errors only
   * - 0x01C
     - UNCORRECTABLE
     - WC
     - 0
     - Lines sent with poison
   * - 0x020
     - RETRIES
     - WC
     - 0
     - Retry responses taken, the failing ones included
   * - 0x024
     - FAILED
     - WC
     - 0
     - Chunks failed past the retry limit
   * - 0x028
     - COMPLETIONS
     - WC
     - 0
     - Completions returned

STATUS reads 0x00000003 during the quarantine that follows a core reset, and
0x00000002 once it ends with the block idle. PROTOCOL_ERRORS is not zero after a
core reset in traffic, because the old dones and retries that arrive in the
quarantine are counted. STATUS and the counters follow the events by two
``clk_core`` cycles.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is 0101. Update-IR loads the shifted code. Test-Logic-Reset, entered by
``trst_n`` or by ``tms``, selects IDCODE and sets the BIST start level to 0.
Data shift out least significant bit first. There is no boundary scan register.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - DR bits
     - Function
   * - IDCODE
     - 0001
     - 32
     - Captures 0x1D550001
   * - MBIST_CTRL
     - 1000
     - 1
     - Captures the start level. Update-DR sets the start level to the
       register's bit, so an Update-DR without a shift leaves it unchanged. A
       rise from 0 to 1 starts one BIST run, and 0 stops BIST. A rise of
       ``test_mode`` while the start level is 1 also starts a run
   * - MBIST_STATUS
     - 1001
     - 25
     - Captures bit 0 done and bits [24:1] the fail bits [23:0]. Fail bits
       read 0 until done
   * - BYPASS
     - 1111
     - 1
     - Captures 0. Every other code also selects bypass

Fail bits [19:0] are the buffer macros, bit ``10 x bank + slice``, and bits
[23:20] are the join table macros 0 to 3. A fail bit is cleared at the start of
each run and set when any read of its macro in the run returns a wrong word.
BIST runs only with ``test_mode`` at 1, and stops when ``test_mode`` falls, when
MBIST_CTRL is set to 0 or when the TAP is reset. A run writes every macro, so it
must be started with the block idle (STATUS.IDLE 1, CTRL.ENABLE 0). The macros
carry functional traffic again once done is set or the run stops. One run takes
1,288 ``clk_core`` cycles from the synchronised start, and done stays set until
the start level returns to 0 or ``test_mode`` falls. A core reset during a run
starts the run again while the start level is 1. A restarted run takes 1,288
cycles from the end of the core reset.
