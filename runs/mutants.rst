Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught by the testbench.

First draw
----------

The first run, on the bench of the first landing that passed, caught 20 of
30 over all modules and 14 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 936 s
            fail all: 66.667 % (at least 85), 20 of 30 caught

The survivors showed where the bench looked at too little: the pre-decoder's
metric was checked in one case only, no run filled the descriptor queue or
the survivor table, no table was rewritten while a decoder read it, and the
register reset's entry latency was not checked at ``reg_ack``.

Better tests
------------

Each new check follows from the specification and was seen to fail on its
mutant:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant
     - Run
     - Symptom
   * - table write acknowledged before it reaches the SRAM
     - ``r2_crc_table``
     - r2 cases STOPPED instead of DECODED
   * - pre-decoder finishes before its last metric update
     - ``deadline``
     - DROPPED metric 47, expected 152
   * - a node-type flag stuck
     - ``deadline``
     - PRE_METRIC 790, expected 800
   * - descriptor lookup index
     - ``basic``
     - a descriptor without result, STATUS bit 0 set
   * - register reset bypasses its synchronizer
     - ``r8_reset_ports``
     - ``reg_ack`` falls at the first edge
   * - scheduler's minimum selection
     - ``backpressure``
     - survivors in slots 8 to 15 never dispatched
   * - partial-sum stage select
     - ``deadline``
     - pre-decoder metric mismatch

The generator gained a group, ``predecoder``, with noise-only blocks that stop
with metrics of 594 to 834 and two maps whose last leaves are frozen, so the
decode ends on a rate-0 node after its last decision.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - all modules
     - 20 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 15 of 20

The bench's eleven runs now take 11.1 s of simulation together.

Survivors left
--------------

None of these is proved to change nothing. We found no input that reaches
them from the ports:

- the pre-decoder splits a rate-0 node into smaller ones, which gives the
  same penalty unless an 8-bit partial sum saturates; several hundred noise
  and puncturing cases showed no difference;
- the upper map row of a 512-bit map is loaded at another time, which in
  every map tried was still before it mattered;
- bit 8 of the full decoder's rate-0 penalty sum, which needs eight negative
  LLRs summing to 256 or more in one group on the deciding path;
- five control mutants in the descriptor queue's expiry scan and ordering and
  in ingest's last-beat check, which the control bar allows.
