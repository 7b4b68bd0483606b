Rathlin-PDEC specification
==========================

Rathlin-PDEC is the PDCCH polar blind decoder of the modem. It takes
de-rate-matched candidates with mother codes of 128, 256 or 512 bits, screens
each one with a cheap two-path list decoder (the pre-decoder), and decodes the
candidates that survive with an eight-path list decoder (the full decoder). The
CRC is CRC24C, with the last 16 parity bits masked by the RNTI. One instance
serves every configured carrier of the modem.

The block is one flat level, ``rathlin_pdec``, in ASAP7 at 800 MHz. Ports,
registers and formats are in :doc:`interface`, and the plan review is in
:doc:`design_review`.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Unit
     - Job
     - State
   * - ``ingest``
     - takes 16 LLRs a beat, pairs the block with its descriptor by tag,
       allocates one of 16 slots and writes the candidate buffer
     - slot busy mask, ready queue
   * - ``cand_buf``
     - two 256x128 SRAMs and each decoder's capture registers
     - 2 macros
   * - ``desc_queue``
     - 32 waiting descriptors, tag match, expiry scan
     - 32x46 SRAM, tags and codes in flops
   * - ``predecoder``
     - list decoder with 2 paths and 16 PEs a path, rate-0 and repetition
       pruning, distributed-CRC early stop
     - 2 path-LLR SRAMs
   * - ``sched``
     - survivor table ordered by metric, deadline drops, dispatch
     - 16 entries
   * - ``decoder``
     - list decoder with 8 paths and ``DEC_PES`` PEs a path, 16 children a
       bit, 8 kept, rate-0 pruning, CRC selection
     - 4 path-LLR SRAMs, 1 partial-sum SRAM
   * - ``traceback``
     - rebuilds the payload from decisions and parent pointers
     - 2 decision SRAMs, double-buffered
   * - ``tables``
     - bit-type maps and CRC table, one arbiter for each
     - 64x256 and 256x32 SRAMs
   * - ``output_unit``
     - returns one result a candidate
     - result FIFO
   * - ``regs``, ``reg_port``
     - registers on ``clk_core``, four-phase crossing from ``clk_reg``
     -

A candidate's life is: descriptor accepted, block paired and written into a
slot, pre-decoded, then either stopped (result STOPPED, slot freed) or placed
in the survivor table. The scheduler then either drops it (result DROPPED) or
dispatches it to the full decoder, which frees the slot after its last
candidate-buffer read and hands the decisions to the traceback. The two
decoders and the traceback work on different candidates at the same time.

Candidate buffer layout
-----------------------

Slot ``s`` uses rows ``16s`` to ``16s + 15`` of both candidate SRAMs. SRAM 0
holds LLRs 0 to N/2 - 1 and SRAM 1 holds N/2 to N - 1, 16 to a row, so beat
``b`` goes to SRAM 0 row ``16s + b`` for ``b < N/32`` and to SRAM 1 row
``16s + b - N/32`` otherwise. One read of both SRAMs at the same row gives 16
operand pairs ``(y_i, y_{i+N/2})`` of a root step.

Decoding
--------

This section defines the result exactly. A decoder may order its work in any
way that gives the same result, and the reference model follows this text.

Notation
~~~~~~~~

``N = 2^n`` and the code is ``x = u G_N`` with ``G_N`` the n-th Kronecker power
of ``[[1, 0], [1, 1]]``, without bit reversal. ``y_i`` is the input LLR of
``x_i``. All LLRs inside the decoders are 8-bit and saturate to -127 to 127:
``sat(v) = min(127, max(-127, v))``.

The decoding tree has the root (size N) at depth 0, and node ``(d, j)`` covers
leaves ``j 2^s`` to ``(j + 1) 2^s - 1`` with ``s = n - d``. A node of size
``2m`` with LLRs ``a_0 .. a_{2m-1}`` gives its left child

    ``f(a_i, a_{i+m})``: sign negative when exactly one operand is negative,
    magnitude ``min(|a_i|, |a_{i+m}|)``

and, once the left child's partial sums ``b_i`` are known, its right child

    ``g(a_i, a_{i+m}, b_i) = sat(a_{i+m} + a_i)`` when ``b_i = 0``, and
    ``sat(a_{i+m} - a_i)`` when ``b_i = 1``.

With the right child's partial sums ``c_i``, the node's partial sums are
``b_i xor c_i`` for ``i < m`` and ``c_{i-m}`` for ``i >= m``.

Node types
~~~~~~~~~~

Node types come from the bit-type map of the candidate.

- Rate-0: every leaf of the node is frozen.
- Repetition: size 2 or more, and only the last leaf is an information bit.

Both decoders descend from the root in the usual order. The full decoder
stops at the first rate-0 node on each branch. The pre-decoder stops at the
first node on each branch that is rate-0 or repetition. A leaf that is frozen
is a rate-0 node of size 1.

Penalties
~~~~~~~~~

For a node with LLRs ``a_i``:

- ``neg = sum of |a_i| over a_i < 0``
- ``pos = sum of |a_i| over a_i > 0``

A rate-0 node sets its partial sums to 0 and adds ``neg`` to every path
metric. An information leaf with LLR ``a`` gives each path two children:
``u = 0`` with penalty ``|a|`` when ``a < 0``, else 0, and ``u = 1`` with
penalty ``|a|`` when ``a > 0``, else 0. A repetition node (pre-decoder only)
gives each path two children: ``u = 0`` with partial sums all 0 and penalty
``neg``, and ``u = 1`` with partial sums all 1 and penalty ``pos``. The
decided bit is the node's last leaf.

Path metrics are unsigned 16-bit numbers in both decoders and in the
scheduler, and they never saturate for N <= 512. The nodes whose penalties
make up a path's metric cover each leaf once, and each leaf adds at most
127, so a metric stays at or below 512 x 127 = 65,024. Only the reported
copies are saturated: PRE_METRIC at 1023 and the result field at 511 (see
:doc:`interface`).

List
~~~~

The full decoder has L = 8 path slots and the pre-decoder L = 2. At the start
only path 0 is active, with metric 0. At each information bit every path ``p``
gives children ``(p, 0)`` and ``(p, 1)``, numbered ``c = 2p + u``, each with the
parent's metric plus its penalty and the parent's active flag. Children are
ranked by the key (inactive, metric, c), smallest first. The child of rank
``r < L`` becomes path ``r``, so path 0 always holds the best metric. In the
full decoder this is the comparison of 16 children all against all, and a
child's rank is the number of children it loses to.

Distributed CRC
~~~~~~~~~~~~~~~

Each path carries a 24-bit syndrome ``S`` and a failed flag, which its
children inherit. At the start ``S = P(K) xor rnti``, with the RNTI in bits
15:0, and the failed flag is clear. The ``i``-th information bit in ``u``
order uses the ``i``-th CRC row with ``v >= 164 - K``, and its distance
``d = 163 - v``. When the decided bit is 1, ``S`` becomes ``S xor col(d)``.
When ``d < 24`` the bit is a parity bit, and the path fails if bit ``d`` of
the new ``S`` is 1. A path that passes every check ends with ``S = 0``.

Failed paths stay in the list and are ranked like others.

Ends of a decode
~~~~~~~~~~~~~~~~

- Pre-decoder: after a parity bit, when every active path has failed, the
  candidate stops with STOPPED. Otherwise it survives at the end, with the
  metric of path 0. Note that path 0 holds the best metric right after each
  decision, and that rate-0 nodes after the last decision can change the
  order, so the metric reported is that of the path in slot 0, not the
  smallest.
- Pre-decoder in B1: the candidate also stops after a parity bit when path
  0's metric before that bit's decision, saturated at 1023, is greater than
  STOP_THRESHOLD.
  The stop and its metric are those of the rule above.
- Full decoder: at the end, the result is the active path with ``S = 0`` that
  has the lowest (metric, path). Its information bits, in ``u`` order, are
  ``c'_i``, and ``c_k = c'_i`` with ``k = v_i - (164 - K)``. The payload is
  ``a_k = c_k`` for ``k < A = K - 24``, status DECODED. With no such path the
  status is CRC_FAIL and the payload 0. The full decoder always decodes to
  the last leaf, so the metric of a CRC_FAIL result is that of path 0 there.

Test cases
~~~~~~~~~~

The test generator in ``model/`` builds candidates as a transmitter would:
CRC attachment with the all-ones preset and RNTI mask, the distributed-CRC
interleaver, the frozen set, polar encoding, sub-block interleaving, the
circular buffer with repetition, puncturing or shortening (TS 38.212 sections
5.3.1 and 5.4.1), BPSK with white Gaussian noise, and then the receiver's
de-rate-matching: repeated LLRs are summed, punctured ones are 0, shortened
ones +127, and all are scaled by 2 quantizer steps per unit of channel LLR (with Es/N0
taken per code bit) and rounded to 8 bits. The ``wide_metric`` cases use 16 to
64 steps instead, so that their path metrics pass 1023, and 4095 in four of them.

The frozen set is chosen by the polarization weight of each ``u_j`` with
``beta = 2^(1/4)`` (a standard's reliability sequence is not needed, since the
map is firmware's data). With puncturing the generator also freezes ``u_j``
for ``j < T``, with ``T = ceil(3N/4 - E/2)`` when ``E >= 3N/4`` and
``T = ceil(9N/16 - E/4)`` otherwise, and the punctured positions. For N = 512,
K = 164 and E = 432 that freezes ``u_0`` to ``u_167``, and with E = 864
nothing more is frozen. A few cases freeze further bits (the last leaves of
the code) so that a decode ends on a rate-0 node after its last decision.

Worst-case decode time
----------------------

The limits are 1,300 cycles for the pre-decoder and 1,900 for the full
decoder, for a 512-bit candidate at the largest DCI size (K = 164). The
limits hold for K = 164 with the frozen set of the polarization weight or of
TS 38.212 section 5.3.1.2, and no limit is given for other maps. The
derivation from the pruned tree is in :doc:`cycle_budget`, and the workload
run measures both.

Clocks and resets
-----------------

``clk_core`` clocks every unit but the register port's front end, which is on
``clk_reg``. The two clocks share no path except the register crossing and
the core reset notice. A request is a level from a ``clk_reg`` register,
synchronized in two stages on ``clk_core``, and the address, write flag and
data are held in ``clk_reg`` registers until the acknowledge returns. The
acknowledge is a level from a ``clk_core`` register, synchronized on
``clk_reg``, and the read data is held in ``clk_core`` registers while it is
high.

Each reset passes a two-stage synchronizer on its own clock, and registers use
the synchronized reset synchronously, because the kit's scan flop has no
asynchronous reset. The register port's registers take the synchronized
``rst_reg_n`` directly.

The core's synchronized reset is a request. It closes the core's ports in
the same cycle, and a ``clk_core`` register raises the reset notice, a level
that the register port synchronizes in two stages. A 16-stage delay line
repeats the request to the core's registers 16 cycles later, for as long as
it lasted. The notice falls one cycle after the core's registers leave
reset. While the register port sees the notice, it starts no access, raises
no ``reg_ack`` and withdraws an access it has not acknowledged, which it
sends again once the notice has fallen.

The delay must outlast the last ``reg_ack`` that can rise before the
register port sees the notice. From the request, that is:

- 1.25 ns until the notice register rises,
- 1.25 ns for the crossing, its maximum delay,
- up to 5 ns until the next ``clk_reg`` edge, and 5 ns more when the first
  stage goes metastable and keeps the old value,
- 5 ns for the second stage, at whose edge ``reg_ack`` can still rise.

The last rise is thus 17.5 ns after the request, at the fourth ``clk_reg``
edge at the latest. The core's registers are reset from 20 ns (16 cycles)
after the request, which leaves 2.5 ns.

``test_mode`` selects the raw reset around each synchronizer and the delay
line, both for the registers and for the ports. The reset rules at the ports
are in :doc:`interface`.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both
clocks at 100 MHz, ``test_mode`` at 1, ``scan_en`` timed). Every clock gate
sits behind the ``clock_gate`` wrapper and has ``scan_en`` as its test enable,
so shift reaches every flop. There are three kinds of gate:

- Each decoder has a gate that stops it when idle, and the full decoder a
  second one on its metric loop.
- Each SRAM wrapper has a gate of its own, enabled only in cycles that read
  or write the macro and held off in reset. The full decoder's path-LLR and
  partial-sum macros and the pre-decoder's path macros take an enable decoded
  from registers alone, which covers every access cycle, because the access
  enables themselves settle too late for a gate ahead of the clock pin.
- Register banks that load in a small share of the cycles (scheduler entries,
  descriptor tags and ages, ingest's ready queue, the core registers' tables,
  counters and read data, and the output unit's two results) are gated by
  their load enables, where one enable serves at least a byte. A bank gate is
  enabled by its load or by the core's synchronized reset, so every bank
  takes its reset value in each reset cycle. The spare flops stay on ungated
  leaves.

With its clock stopped a macro holds its last read word, and with the clock
running and no access its read data is unknown. Every reader takes read data
in the cycle after its read, so neither case reaches a register.

Floorplan
---------

The block is a tall rectangle, 1.5 times as high as wide, sized for 48%
utilization of standard cells and macros when the RTL was frozen, and fixed
since at a 211.68 x 313.20 um die. The SRAMs stand in two columns,
none of them turned, with their pins toward the datapath channel between the
columns: the full decoder in the south half, the pre-decoder in the north,
and the tables between them. LLRs enter on the west edge, descriptors and
the register port on the north edge, and results leave on the east edge.
Signals route on M2 to M7, and M8 and M9 carry the supply. The sizes and the
grid are derived in :doc:`floorplan`.

The clock enters at the middle of the south edge and is taken to the centre
of the block before it branches. Each SRAM's gate hangs on the register tree
beside the macro's clock pin, at the level of a leaf buffer, not on a tree of
its own.

Size and power
--------------

The requirements estimate about 50,000 standard cells. Synthesis of the
present RTL (``make synth``, ``DEC_PES`` = 8, registers kept) gives 93,481
cells, before scan, spares, clock tree and hold buffers (release 1.1's RTL:
91,544; release 1.0's: 95,512):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - full decoder and traceback
     - 55,913
     - 15,825
   * - pre-decoder
     - 21,428
     - 6,074
   * - scheduler
     - 3,712
     - 660
   * - ingest
     - 3,240
     - 608
   * - descriptor queue
     - 3,042
     - 588
   * - top-level glue
     - 1,949
     - 109
   * - registers
     - 1,258
     - 223
   * - output unit
     - 1,173
     - 179
   * - candidate buffer
     - 1,133
     - 2,973
   * - tables
     - 377
     - 1,884
   * - register port
     - 201
     - 37
   * - reset synchronizers
     - 55
     - 8
   * - total
     - 93,481
     - 29,167

The two decoders hold 83% of the cells. The full decoder keeps eight paths
of 16-bit metrics, ranks 16 children to 8 survivors at every information
bit, and moves LLRs between eight paths through a crossbar, and the
pre-decoder does the same for two paths with 16 PEs each. These widths and
path counts follow from the decoding rules and the cycle limits above, not
from the PE count: ``DEC_PES`` = 4 saves 13% of the cells and misses the
full decoder's 1,900-cycle limit (``runs/synthesis_dec_pes.rst``). The
estimate of 50,000 therefore does not hold for this function at these
limits. Nothing was cut to approach it, and nothing was added to fill it.

Power at the workload is the sign-off's figure at the typical corner, with
the activity of the bench's workload run and the limits' fixed macro
figures (14.80 mW for the 14 macros) added. It is an estimate, because the
SRAMs' timing and power views are typical only. Release 1.0 drew 56.47 mW,
of which 23.84 mW went to the SRAMs' clock pins and leakage, since the
macro's view charges 1.345 pJ on every clock edge whether the macro is
enabled or not, and seven macros saw every edge (``runs/power_first.rst``).
That report is the reason for the only RTL change after the freeze that
did not come from a failing check: the SRAM and register bank gates
described under clocks, resets and modes. The layout of release 1.1 draws
32.67 mW against the goal of 46.0 in the base's release run on ``a446009``
(``runs/release_1_1.rst``; the trials are in ``runs/power_gates.rst``). The
present design draws 32.83 mW in the base's whole run on the layout of
``636ff46`` (``runs/ingest_expiry.rst``), split by
``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share (mW)
     - Release 1.0
     - Release 1.1
     - ``636ff46``
   * - fixed macro figures of the limits
     - 14.80
     - 14.80
     - 14.80
   * - SRAM clock pins, other pins and leakage
     - 23.84
     - 4.25
     - 4.21
   * - flops
     - 9.43
     - 6.62
     - 6.80
   * - clock tree buffers and clock gates
     - 5.51
     - 4.03
     - 4.14
   * - combinational cells
     - 2.88
     - 2.97
     - 2.88
   * - total
     - 56.47
     - 32.67
     - 32.83

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 42

   * - Memory
     - Macro
     - Count
     - Use
   * - candidate LLRs
     - ``fakeram_256x128``
     - 2
     - 16 slots of up to 512 LLRs
   * - pre-decoder path LLRs
     - ``fakeram7_64x256``
     - 2
     - one a path
   * - full-decoder path LLRs
     - ``fakeram7_64x256``
     - 4
     - two paths a macro (2 macros at ``DEC_PES`` = 4)
   * - upper partial sums
     - ``fakeram7_64x256``
     - 1
     - partial sums of the large stages, every path
   * - decisions and parent pointers
     - ``fakeram7_256x32``
     - 2
     - a row an information bit, 8 paths of decision and 3-bit parent
   * - bit-type maps
     - ``fakeram7_64x256``
     - 1
     - firmware data
   * - CRC table
     - ``fakeram7_256x32``
     - 1
     - firmware data
   * - descriptors
     - ``fakeram_32x46``
     - 1
     - waiting descriptors without their tags

Every macro sits behind a wrapper (``sram_256x128``, ``sram_64x256``,
``sram_256x32``, ``sram_32x46``). The kit has no model of
``fakeram7_64x256``, so the project has its own in ``sim/``, beside models of
the other three with plain writes. The Liberty views of these macros are
typical only, so they are timed with a 10% derate, and their figures are
estimates.
