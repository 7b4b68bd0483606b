Rathlin-PDEC interface
======================

The block has four functional ports and a test port. Every functional port
except the register port is on ``clk_core`` (800 MHz). The register port is
on ``clk_reg`` (200 MHz), which is asynchronous to ``clk_core``. Valid/ready
ports transfer a word on every rising clock edge at which both valid and
ready are high. A source may lower valid, or change its word, before the
transfer. A result, once valid, holds until ``res_ready`` takes it or a core
reset closes the port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 5 ns
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``llr_valid``
     - in
     - 1
     - core
     - LLR beat valid
   * - ``llr_ready``
     - out
     - 1
     - core
     - LLR beat accepted
   * - ``llr_first``
     - in
     - 1
     - core
     - first beat of a block
   * - ``llr_last``
     - in
     - 1
     - core
     - last beat of a block
   * - ``llr_tag``
     - in
     - 8
     - core
     - candidate tag, equal on every beat of a block
   * - ``llr_data``
     - in
     - 128
     - core
     - 16 LLRs, LLR ``j`` of the beat in bits ``8j+7:8j``
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor accepted
   * - ``desc_data``
     - in
     - 64
     - core
     - descriptor, see below
   * - ``reg_req``
     - in
     - 1
     - reg
     - register request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - reg
     - register acknowledge
   * - ``reg_wr``
     - in
     - 1
     - reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``res_valid``
     - out
     - 1
     - core
     - result valid
   * - ``res_ready``
     - in
     - 1
     - core
     - result taken
   * - ``res_data``
     - out
     - 160
     - core
     - result, see below
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - core, reg
     - scan chain inputs (chain 15 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 16
     - core, reg
     - scan chain outputs, 0 before the chains are stitched

Descriptors
-----------

A descriptor announces one candidate. It must be accepted before the first
beat of the candidate's LLR block. Up to 32 descriptors can wait for their
blocks. ``desc_ready`` is low while all 32 entries are in use, and for single
cycles in which the descriptor SRAM serves a take or the expiry scan. An
expired descriptor keeps its entry until its EXPIRED result has been passed
to the result queue.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - pairs the descriptor with the LLR block of the same tag
   * - 9:8
     - ``code``
     - mother code: 0 for N = 128, 1 for 256, 2 for 512; 3 is taken as 512
   * - 15:10
     - ``map_idx``
     - first bit-type map row; N = 512 also uses the next row (modulo 64)
   * - 21:16
     - ``size_idx``
     - DCI size, selects CRC table row 164 + ``size_idx``
   * - 37:22
     - ``rnti``
     - RNTI that masks the last 16 CRC bits
   * - 53:38
     - ``deadline``
     - last time unit in which the candidate may still be decoded
   * - 63:54
     -
     - not used

A tag can be given to a new descriptor from the edge after the last
descriptor with that tag is done at the port. That descriptor is done when its block has been
taken whole, from ``llr_first`` to ``llr_last`` on beat N/16 - 1, or when it
has had its result or was lost in a core reset and no beat of its block is
left to send. With this rule, and each descriptor accepted before its block,
a block never pairs with a descriptor other than its own, even when it
arrives after its descriptor has expired or was erased by a core reset. A
descriptor whose block is complete no longer waits, so the next block with
its tag pairs with the newer descriptor even while the older one is still
being taken from the queue.

LLR blocks
----------

A block is the N/16 beats of one candidate in LLR order, from the beat with
``llr_first`` to the beat with ``llr_last``. Beat ``b`` holds LLRs ``16b`` to
``16b+15``. An LLR is a two's complement number, positive when the code bit
is more likely 0. The value -128 is taken as -127.

The first beat is paired with the oldest descriptor of the same tag that is
waiting at the edge that takes the beat. A descriptor accepted at that edge
is not yet waiting, and one that the expiry scan has found expired is no
longer waiting. The block is discarded, and STATUS bit 0 set, when:

- no descriptor with its tag is waiting when its first beat is taken,
- a beat with ``llr_first`` arrives before the expected last beat,
- ``llr_last`` is missing on, or present before, beat N/16 - 1.

STATUS bit 0 is set at the second ``clk_core`` edge after the edge that takes
the beat that causes the discard. A discarded block leaves its descriptor
waiting, unless the descriptor was the missing one. A block whose descriptor
has expired or was lost in a core reset is the first case above, and it
holds no candidate slot. Beats that arrive outside a block (after a reset,
or after a discarded block's last beat) are taken and dropped until the next
first beat.

A block is complete at the edge that takes its last beat. From then on its
descriptor no longer waits and cannot expire, and it is taken from the queue
once ingest has written the block to its slot. A descriptor that the expiry
scan finds expired while its block is still arriving gives EXPIRED, and the
rest of the block is dropped without setting STATUS bit 0. The scan finds a
passed deadline within 160 cycles, so a block completed within 160 cycles
after its deadline passed may still be paired.

Ingest writes a block to one of the 16 candidate slots. ``llr_ready`` falls
when all 16 slots are in use at a first beat, and when the candidate buffer
is busy with decoder reads. Ingest also holds ``llr_ready`` low for two
cycles after the second beat of each block while it pairs the block, and for
two more when the block follows the one before at once, while that block's
descriptor is taken. Without decoder reads an eight-beat block takes ten
cycles on its own and twelve in a back-to-back stream. ``llr_ready`` is a register
output, so ingest can take one more beat after such a cycle and holds it in
a two-beat buffer.

Results
-------

Every descriptor that is accepted and not lost in a core reset gives exactly
one result.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 139:0
     - ``payload``
     - DCI payload bit ``a_k`` in bit ``k``, zero above ``A - 1`` and for every
       status but DECODED
   * - 147:140
     - ``tag``
     - the descriptor's tag
   * - 150:148
     - ``status``
     - see the next table
   * - 159:151
     - ``metric``
     - path metric, saturated at 511 (see below)

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 30

   * - Code
     - Status
     - Meaning
     - ``metric``
   * - 0
     - DECODED
     - the full decoder found a path that passes the CRC
     - that path's metric
   * - 1
     - CRC_FAIL
     - no full-decoder path passes the CRC
     - full-decoder path 0's metric
   * - 2
     - STOPPED
     - every pre-decoder path failed a distributed-CRC check, or in B1 the
       metric stop fired
     - pre-decoder path 0's metric
   * - 3
     - DROPPED
     - the scheduler found the deadline too close for a full decode
     - pre-decoder path 0's metric
   * - 4
     - EXPIRED
     - the expiry scan found the descriptor's deadline passed before its
       block was complete
     - 0

Results leave in the order in which they are ready. When several are ready in
one cycle, the full decoder's goes first, then the pre-decoder's, the
scheduler's and the descriptor queue's.

Register port
-------------

The host drives ``reg_wr``, ``reg_addr`` and ``reg_wdata`` on ``clk_reg``,
raises ``reg_req`` and holds all four until ``reg_ack`` rises. It then lowers
``reg_req``, and the block lowers ``reg_ack``. The next request may start once
``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read. An access takes about two ``clk_reg`` cycles for the crossing each way
and a few core cycles, and a table write can wait for decoder reads.

Every register lives on ``clk_core``. Addresses not listed read 0 and ignore
writes, and are acknowledged like any other. Bits outside a register's
fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x50444543
     - block identifier
   * - 0x004
     - STATUS
     - W1C
     - 0
     - bit 0: a block was discarded. Bit 1: a descriptor expired. Bit 2:
       a candidate was dropped at its deadline (B1 only, the base reads
       0). Bits 31:3 read 0
   * - 0x008
     - STOP_THRESHOLD
     - RW
     - 0x3FF
     - bits 9:0, pre-decoder metric threshold. The base stores it and
       ignores it, and B1 stops on it. PRE_METRIC saturates at 1023, so the
       reset value turns the B1 metric stop off, and a metric above 1023
       stops a candidate only at a threshold below 1023
   * - 0x00C
     - DEC_TIME
     - RW
     - 0x781E0F
     - full-decode time in time units, bits 7:0 for N = 128, 15:8 for 256,
       23:16 for 512
   * - 0x010
     - TIME
     - RO
     - 0
     - bits 15:0, the current time unit
   * - 0x014
     - PRE_METRIC
     - RO
     - 0
     - bits 9:0, path 0's metric of the running candidate, or of the last
       one while the pre-decoder is idle, saturated at 1023
   * - 0x018
     - RESULTS
     - RO
     - 0
     - bits 15:0, results returned since reset, wrapping
   * - 0x01C
     - PERF
     - RO
     - 0
     - bits 15:0, the longest pre-decode since reset, in cycles from the
       candidate's start to its stop or hand-off to the scheduler. Bits
       31:16, the longest full decode, from dispatch to the hand-off to the
       traceback. Both saturate at 65535
   * - 0x020
     - MAP_ROW
     - RW
     - 0
     - bits 5:0, bit-type map row for the next map write
   * - 0x024
     - CRC_ROW
     - RW
     - 0
     - bits 7:0, CRC table row for the next CRC write
   * - 0x028
     - CRC_DATA
     - RW
     - 0
     - a write stores the word in row CRC_ROW of the CRC table; reads return
       the last value written here
   * - 0x040 + 4i
     - MAP_DATA i
     - RW
     - 0
     - i = 0 to 7, bits ``32i+31:32i`` of a map row. A write to MAP_DATA 7
       stores all eight words in row MAP_ROW of the bit-type map

The register access is acknowledged after a table write has reached its
SRAM, so a later read of any register sees the write's effect.

B1 stepping
-----------

The B1 stepping is the base RTL with ``eco/b1.patch`` applied
(:doc:`stepping`). It adds two rules and changes nothing else.

- Metric stop. After a parity bit, the pre-decoder also stops the candidate
  when PRE_METRIC, as it stood before that bit's decision, is greater than
  STOP_THRESHOLD. PRE_METRIC then holds path 0's metric after every earlier
  information bit and rate-0 node. The stop is decided in the same cycle as
  a distributed-CRC stop at that bit, and the result is the same STOPPED
  result, with path 0's metric after the decision. The comparison is
  registered every core cycle, so a write to STOP_THRESHOLD takes effect
  one cycle later than the other registers, and firmware should write it
  while the pre-decoder is idle. PRE_METRIC saturates at 1023, so the reset
  value 0x3FF turns the metric stop off, and a path metric above 1023 stops a
  candidate only when STOP_THRESHOLD is below 1023.
- Deadline flag. STATUS bit 2 is set in the cycle after the scheduler drops
  a candidate at its deadline. That is the first cycle in which the DROPPED
  result can be valid at the result port. The bit stays set until a write
  with bit 2 at 1 is taken or a core reset, and a drop in the cycle of such
  a write leaves it set, as for bits 0 and 1.

Time base
---------

TIME counts core cycles in units of 16 (20 ns) from the core reset and wraps
at 2^16 units. A deadline D has passed at time T when bit 15 of
``(D - T) mod 2^16`` is 1, so deadlines must lie less than 2^15 units
(0.66 ms) ahead. The scheduler drops a survivor of mother code N when bit 15
of ``(D - T - DEC_TIME[N]) mod 2^16`` is 1.

Tables
------

The bit-type map has 64 rows of 256 bits. Bit ``j`` of a map row is 1 when
``u_j`` is an information bit. A map for N = 512 takes two rows (``u_0`` to
``u_255``, then ``u_256`` to ``u_511``), and a map for N = 256 or 128 takes
one row, with the bits above N - 1 at 0. A map holds exactly K ones. Firmware
loads one map for each DCI size and rate-matching case, since puncturing
changes the frozen set.

The CRC table has 256 rows of 32 bits. Rows 0 to 163 follow the 164-entry
interleaver pattern of TS 38.212 section 5.3.1.1 (``v = Pi_max(m)`` for row
``m``), one shared set for every DCI size. Rows 164 to 227 are the preset rows,
one for each ``size_idx``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Rows
     - Bits
     - Content
   * - 0 to 163
     - 23:0
     - ``col(163 - v)``
   * - 0 to 163
     - 31:24
     - ``v``
   * - 164 + s
     - 23:0
     - ``P(K)``, the all-ones preset term of DCI size s
   * - 164 + s
     - 31:24
     - ``K``, payload plus CRC, 36 to 164

``col(d)`` is ``x^d mod g(x)`` for the CRC24C polynomial
``g(x) = x^24 + x^23 + x^21 + x^20 + x^17 + x^15 + x^13 + x^12 + x^8 + x^4 + x^2 + x + 1``,
with bit ``j`` the coefficient of ``x^j``. ``P(K)`` is the sum of
``col(d)`` for ``d = K`` to ``K + 23``. A decoder of a candidate with K uses
the rows with ``v >= 164 - K`` in row order, one for each information bit in
``u`` order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - candidate SRAMs
     - one access a cycle; the full decoder first, then the pre-decoder, then
       ingest. Each decoder has its own capture registers, so a grant to one
       never changes the other's operands
   * - bit-type map and CRC table
     - one access a cycle; the full decoder, then the pre-decoder, then the
       traceback, then a firmware write. A candidate that reads a table while
       firmware rewrites it sees each row either old or new, so firmware
       must load a table only while no candidate that uses it is in flight
   * - descriptor SRAM
     - a take goes before a new descriptor's write, which goes before the
       expiry scan. ``desc_ready`` is low in a cycle that the SRAM gives to
       a take, and in the cycle after one in which a take or a write kept
       the scan waiting
   * - register port against decoders
     - registers are read and written between decoder cycles; a new
       STOP_THRESHOLD or DEC_TIME is used from the next cycle on
   * - scheduler drop against dispatch
     - a survivor is either expired or eligible in a cycle, never both. An
       expired survivor is dropped (lowest slot first, one a cycle); the
       full decoder takes the eligible survivor with the lowest 16-bit metric,
       the lowest slot on a tie
   * - STATUS set against clear
     - an event in the cycle of a write-one-to-clear leaves the bit set
   * - result sources
     - the fixed order above

Resets
------

Each reset input passes a two-stage synchronizer on its own clock. The raw
reset must stay low for at least four cycles of its clock, with the clock
running. Edges below are rising edges of the domain's own clock, counted
from the moment the raw reset falls or rises.

The register port is in reset from the second edge after ``rst_reg_n``
falls to the second edge after it rises, and ``reg_ack`` is low throughout.

A core reset comes in two parts. The synchronized reset is a request, which
closes the core's ports at once and tells the register port that a reset is
coming. The core's registers are reset 16 cycles after the request, for as
long as the request lasted, so that the register port can withdraw an
unacknowledged access before any register changes. The derivation of the 16
cycles is in :doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - State
     - From the ``clk_core`` edge
     - To the ``clk_core`` edge
   * - ports closed
     - 2nd after ``rst_core_n`` falls
     - 18th after it rises
   * - core in reset
     - 18th after ``rst_core_n`` falls
     - 18th after it rises

While the ports are closed, ``llr_ready``, ``desc_ready`` and ``res_valid``
are low and the core takes no register access. ``llr_ready`` and
``desc_ready`` are first high at the 20th ``clk_core`` edge after
``rst_core_n`` rises. Beats and descriptors taken
before the request, and results not yet taken, are lost with the reset.
The core keeps running until its own reset starts, but nothing it does then
reaches a port.

``reg_ack`` never rises while the core is in reset. After the request it can
still rise at the first four ``clk_reg`` edges, for an access that the core
had finished before the request. From then on it stays low until the core
reset has ended.

An access meets a core reset in one of three states:

- Not yet taken by the core, including one that the host starts during the
  reset. The register port holds it and sends it once the core reset has
  ended. It is acknowledged once.
- Taken by the core but not acknowledged to the host when the register port
  learns of the reset. The register port withdraws it and sends it again
  once the core reset has ended. It is acknowledged once, so a write holds
  its value after the reset and a read returns the value after the reset.
- Acknowledged to the host within the first four ``clk_reg`` edges after the
  request, or earlier. The access is complete, and a write is lost with the
  reset.

Note that a table write sent again after a core reset uses MAP_ROW, CRC_ROW
and the map words as the reset left them, so it writes row 0. Firmware must
load a table again when a core reset came during its load.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - core reset alone
     - every candidate in flight and every waiting descriptor is dropped
       without a result. Registers return to their reset values. SRAM
       contents, and so both tables, are kept. After the reset, ingest
       drops beats until a beat with ``llr_first``. A register access in
       flight is taken, withdrawn or complete as listed above
   * - register reset alone
     - the register port returns to idle with ``reg_ack`` low, and drops an
       access it was holding for a core reset. The core finishes an access
       it already took and does not acknowledge it. The host must start
       again after the reset
   * - both
     - as both rows above
