Decode cycle budget
===================

The worst case for both decoders is a 512-bit candidate at the largest DCI
size (K = 164). The time a decoder spends on it follows from the pruned
decoding tree: how many f and g steps it runs at each node size, how many
rate-0 and repetition nodes end a branch, and how many information leaves
it decides. This note gives those counts. The cycles that each step costs
depend on the RTL schedule and are applied to these counts separately.

Frozen set
----------

We count on the frozen set that ``model/gen_cases.py`` writes into the
bit-type map for the workload: the K = 164 most reliable bits of N = 512
by polarization weight. The limits also cover the frozen set of TS 38.212
section 5.3.1.2 at K = 164, which these counts do not include, and no limit
is given for other maps. Two rate-matching cases matter:

- E = 864 (aggregation level 8) is repeated, so nothing is frozen beyond the
  weight order, and ``u_127`` is the first information bit.
- E = 432 (aggregation level 4) is punctured, so ``u_0`` to ``u_167`` are
  frozen as well.

The two sets differ in one bit. ``u_127`` is an information bit at E = 864,
and ``u_303`` takes its place at E = 432.

How the counts were made
------------------------

Every figure below was printed by one run of ``python3 model/tree_counts.py``,
which builds both frozen sets with the generator's own functions and walks
the tree with each decoder's pruning rule. The full decoder ends a branch
at a rate-0 node. The pre-decoder ends it at a rate-0 or repetition node.
Any other node is split, and a split node of size ``2m`` costs one f step and
one g step, each giving ``m`` LLRs a path. The node size in the tables is the
size of the node that is split or ends the branch, and a rate-0 node of size
1 is a frozen leaf.

E = 864, repetition
-------------------

=========  ======  ======  ===========  =====  =====  ==========  ========
node size  full f  full g  full rate-0  pre f  pre g  pre rate-0  pre rep.
=========  ======  ======  ===========  =====  =====  ==========  ========
      512       1       1            0      1      1           0         0
      256       2       2            0      2      2           0         0
      128       4       4            0      3      3           0         1
       64       7       7            1      6      6           0         0
       32      11      11            3     10     10           2         0
       16      18      18            4     15     15           3         2
        8      32      32            4     25     25           1         4
        4      54      54           10     42     42           3         5
        2      93      93           15     71     71           3        10
        1       0       0           22      0      0           0         0
    total     222     222           59    175    175          12        22
=========  ======  ======  ===========  =====  =====  ==========  ========

E = 432, puncturing
-------------------

=========  ======  ======  ===========  =====  =====  ==========  ========
node size  full f  full g  full rate-0  pre f  pre g  pre rate-0  pre rep.
=========  ======  ======  ===========  =====  =====  ==========  ========
      512       1       1            0      1      1           0         0
      256       2       2            0      2      2           0         0
      128       3       3            1      3      3           1         0
       64       6       6            0      6      6           0         0
       32      10      10            2     10     10           2         0
       16      18      18            2     15     15           2         3
        8      32      32            4     25     25           1         4
        4      54      54           10     42     42           3         5
        2      93      93           15     71     71           3        10
        1       0       0           22      0      0           0         0
    total     219     219           56    175    175          12        22
=========  ======  ======  ===========  =====  =====  ==========  ========

Decisions and LLR work
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Count
     - Decoder
     - E = 864
     - E = 432
   * - information leaves
     - full
     - 164
     - 164
   * - information leaves
     - pre
     - 142
     - 142
   * - repetition nodes
     - pre
     - 22
     - 22
   * - LLRs a path from f and g steps
     - full
     - 3,282
     - 3,058
   * - LLRs a path from f and g steps
     - pre
     - 2,862
     - 2,862

In the pre-decoder each repetition node decides one information bit, so it
makes 142 + 22 = 164 decisions, as the full decoder does. The repeated case
(E = 864) is the worse one for the full decoder, with three more split nodes
and three more rate-0 nodes than the punctured case, because ``u_127`` sits at
the end of the first 128 leaves. The pre-decoder splits the same nodes in
both cases. Only two of its end nodes change type: leaves 0 to 127 are a
repetition node at E = 864 and a rate-0 node at E = 432, and leaves 288 to
303 are a rate-0 node at E = 864 and a repetition node at E = 432.

Full decoder at 8 PEs
---------------------

The full decoder keeps node sizes 2 to 16 in registers and larger nodes in
the path-LLR SRAMs, with the 8 pairs ``(a_i, a_{i+m})`` of each path in one
row, so one read feeds every PE. A child of ``h`` rows (``h`` = child size
/ 16) costs two reads and one write a row, 3 cycles a row, plus 1 or 2
cycles to drain the write pipeline before the parent's next step. A step
whose child is a rate-0 node writes nothing and costs child size / 8 cycles,
at least one. Each information leaf costs one PE cycle and the four cycles
of the metric loop.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Part (E = 864)
     - Cycles
     - From
   * - start: preset row, two map rows, node types, root set-up
     - 8
     -
   * - f and g PE cycles, every node size
     - 686
     - the split counts above, size / 16 cycles a step, one at least
   * - row writes into the path-LLR SRAMs
     - 132
     - one a row of every child kept in SRAM
   * - drain before the last row write of a step
     - 60
     -
   * - metric loop
     - 628
     - 4 x 164, less 28 that overlap partial-sum work and the end
   * - partial-sum SRAM updates for left children of 64 to 256
     - 106
     -
   * - end: pipeline drain, final selection, hand-off
     - 16
     -
   * - total
     - 1,636
     - limit 1,900

At E = 432 the same schedule gives 1,573 cycles. At 4 PEs the f and g cycles
roughly double for the large nodes and the total is 2,078 cycles at E = 864
(1,973 at E = 432), over the limit. These figures were measured in the
decoder's unit runs, and the workload run of the testbench measures 1,636
cycles in the PERF register with the pre-decoder competing, since the full
decoder has priority on every shared SRAM.

Pre-decoder
-----------

The pre-decoder keeps node sizes 2 to 32 in registers and capture registers
and larger ones in its two path SRAMs. Steps with a child of 16 LLRs or
fewer take one cycle each, a child of 32 takes two cycles plus two of read
latency, and larger children take one cycle a beat of 16 pairs and one a
written row. Each information leaf costs three cycles (the PE cycle and the
two-cycle metric loop), and a repetition node that fits one beat five.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Part (E = 864, no competition)
     - Cycles
     - From
   * - start: first map row and CRC preset row
     - 5
     -
   * - f and g cycles
     - 438
     - the split counts above
   * - row writes that cost a cycle
     - 16
     - 40 writes, 24 of them hidden under reads
   * - drain after SRAM steps
     - 59
     -
   * - metric loop for 164 decisions
     - 372
     - 142 leaves and 22 repetition nodes
   * - next-node look-up after pruned nodes, finish and hand-off
     - 39
     -
   * - total
     - 929
     - limit 1,300

With the full decoder holding the candidate SRAMs and tables first, the
worst case measured by the workload run is 957 cycles. The unit runs with
60% of the pre-decoder's requests denied at random reached 1,024.
