Runs
====

One row for each run of the flow. WNS and TNS are setup at the slow corner
in func mode; hold is the worst hold slack. Placement runs use ideal clocks
and placement parasitics. The record column names the run's record.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 9 9 9 9 12 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at DEC_PES 4
     - synthesis
     -
     -
     -
     -
     -
     - 24,508 with SRAMs
     - ``synthesis_dec_pes.rst``
   * - synthesis at DEC_PES 8
     - synthesis
     -
     -
     -
     -
     -
     - 29,110 with SRAMs
     - ``synthesis_dec_pes.rst``
   * - first full placement
     - detailed placement
     - 0
     - 0
     - -10.2
     - 0
     - not run
     -
     - ``placement_trial.rst``
   * - placement at the bench commit
     - detailed placement
     - -32.4
     - -159
     - -9.7
     - 0
     - not run
     - 15,063
     - ``placement_trial.rst``
   * - first routed layout (commit 1216cfb)
     - GDS
     - +146.7 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - 3,666 (M7.W.5)
     - 15,777
     - ``route_first.rst``, ``signoff_first.rst``
   * - layout with the reset bypass and stitch fixes
     - GDS
     - +45.7 (router)
     - 0
     - +6.5 (router, FF)
     - 0
     - not run
     -
     - ``signoff_first.rst``
   * - layout of commit 4e498c1 (grid via rule, SRAM leaf buffers)
     - GDS
     - +52.0 (sign-off)
     - 0
     - -3.3 (sign-off, FF)
     - 0
     - 0
     - 15,308
     - ``signoff_second.rst``
   * - layout of commit d609865 (hold repair on extracted wires)
     - GDS
     - +52.0 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - not run
     -
     - ``signoff_second.rst``
   * - B1 from the layout of d609865 (make b1)
     - GDS
     - +52.3 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     -
     - ``b1_first.rst``
   * - layout of commit 4d24717 (16-bit metrics, reset notice, B1 as a patch)
     - GDS
     - -15.6 (sign-off, shift); +56.8 func
     - -0.58 ns
     - +17.9 (sign-off, FF)
     - 0
     - 0
     - 16,096
     - ``signoff_third.rst``
   * - layout of commit 0d37641 (SLVT scan enable branch)
     - GDS
     - +46.5 (sign-off)
     - 0
     - +17.8 (sign-off, FF)
     - 0
     - 0 judged
     - 16,204
     - ``signoff_fourth.rst``
   * - B1 from the layout of 0d37641 (make b1)
     - GDS
     - +46.2 (sign-off)
     - 0
     - +17.6 (sign-off, FF)
     - 0
     - 0 judged
     -
     - ``b1_second.rst``
   * - layout of commit 377c665 (metric stop entry, frozen outline)
     - GDS
     - +39.7 (router)
     - 0
     - +18.6 (router, FF)
     - 0
     - 0
     -
     - ``b1_third.rst``
   * - fifth whole run, layout of 377c665
     - sign-off, stopped
     - +39.7 (router)
     - 0
     - +18.6 (router, FF)
     - 0
     - 0 judged
     -
     - ``signoff_sixth.rst``
   * - layout of commit 5f5ac9b (is_g select padded)
     - GDS
     - +20.7 (sign-off)
     - 0
     - +17.7 (sign-off, FF)
     - 0
     - 0 judged
     - 16,100
     - ``signoff_sixth.rst``
   * - B1 from the layout of 5f5ac9b (make b1)
     - GDS
     - +20.7 (sign-off)
     - 0
     - +17.7 (sign-off, FF)
     - 0
     - 0 judged
     -
     - ``b1_third.rst``, ``signoff_sixth.rst``
   * - release 1.0 (commit 50c393b, clean checkout, ``make signoff`` with the release bars)
     - sign-off of both revisions
     - +20.7 (sign-off)
     - 0
     - +17.7 (sign-off, FF)
     - 0
     - 0 judged
     - 16,100
     - ``release_1_0.rst``
   * - SRAM gates as ICGx4 (working copy, not kept as a commit, ``--only power,slack``)
     - GDS
     - +20.2 (sign-off)
     - 0
     - +17.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 16,462
     - ``power_gates.rst``
   * - SRAM and bank gates (design of 2186778, ``--only power,slack,clocks,electrical``)
     - GDS
     - +30.0 (sign-off)
     - 0
     - +17.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 16,039
     - ``power_gates.rst``
   * - whole runs of the gated design (design of 2186778, ``--record``)
     - sign-off of both revisions
     - +30.0 (sign-off)
     - 0
     - +17.8 (sign-off, FF)
     - 0
     - 0 judged
     - 15,830
     - ``signoff_power.rst``
   * - release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of a446009, then ``make handoff``
     - sign-off of both revisions, hand-off
     - +30.0 (sign-off)
     - 0
     - +17.8 (sign-off, FF)
     - 0
     - 0 judged
     - 15,830
     - ``release_1_1.rst``
   * - repaired ingest and descriptor queue, first layout (RTL of 93c2268, flow of 38aee2a); own clock check failed at 314.6 ps
     - GDS, own checks
     - +42.2 (flow)
     - 0
     - +18.3 (flow, FF)
     - 0
     - 0 (router)
     - 
     - ``ingest_pairing.rst``
   * - second layout, BUFx6f clock leaves (01ef8b1), whole runs with ``--record``
     - sign-off of both revisions
     - +48.0 (sign-off)
     - 0
     - +17.6 (sign-off, FF)
     - 0
     - 0 judged
     - 16,494
     - ``ingest_pairing.rst``
   * - expiry repair, first layout (RTL of c3d38a3, flow of 43c0aaa); own clock check failed at 45.2 ps of skew
     - GDS, own checks
     - +32.2 (flow)
     - 0
     - +17.4 (flow, FF)
     - not kept
     - 0 (router)
     - 
     - ``ingest_expiry.rst``
   * - second layout, SRAM gates balanced against the latest register (636ff46), whole runs with ``--record``, ``make handoff``
     - sign-off of both revisions, hand-off
     - +16.9 (sign-off)
     - 0
     - +17.6 (sign-off, FF)
     - 11 edges after global routing
     - 0 judged
     - 16,575
     - ``ingest_expiry.rst``
