First testbench pass on the whole RTL
=====================================

The testbench was written from the specification alone and first run on the
integrated RTL in both simulators. Ten of its eleven runs passed at once, and
``test=r6_reg_crossing`` failed.

Register read data lost in a core reset
---------------------------------------

::

    ERROR  17673.60 ns [r6_reg_crossing] read at phase 5 returned 0x00000000
    ERROR  17723.60 ns [r6_reg_crossing] read at phase 6 returned 0x00000000

A read of ID, met by a core reset 5 to 12 core cycles after ``reg_req`` rose,
was acknowledged once with zeros. The core had done the read and raised its
acknowledge, which was already in the ``clk_reg`` synchronizer when the core
reset cleared the read-data register. The port then captured the cleared
data. The read-data register no longer has a reset, so it holds the data its
acknowledge was raised with. After the change every phase of the sweep
passes.

An acknowledge called too early
-------------------------------

Under the sign-off's Verilator build, the same run then failed on its own
check::

    ERROR  20698.60 ns [r6_reg_crossing] reg_ack rose one cycle after reg_req, too soon to belong to it

The host drops ``reg_req`` as soon as ``rst_reg_n`` falls, but the register
domain is in reset only from the second edge after that, so the port may
still finish the access in between. The check now allows a rise while
``rst_reg_n`` is low. The check still fails on a real early acknowledge,
which the testbench's stand-in fault for it showed.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``signoff run --only lock,design,bench``
     - 14 of 15 items
     - 15 of 15 items
   * - ``FIGURE predecode_cycles``
     - 957
     - 957
   * - ``FIGURE decode_cycles``
     - 1,636
     - 1,636

Not checked here: the testbench under random start states for the RTL runs
(the sign-off's gate-level runs do that on netlists, and were not run).
