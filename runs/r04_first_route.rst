R04: first detailed route and sign-off's layout and timing checks
=================================================================

The database of R03 (RTL of commit ``3cf1624``) routed in detail from its global routes with 14 threads (the rest of the flow ran with 8), then filled and streamed to GDS. Sign-off's layout and timing checks then judged ``6_final.odb`` with its own extraction (``signoff run --only slack,corners,parasitics,clocks,electrical,placement,macros,grid,routing,antenna``). The other checks were not run on this database.

.. image:: r04/routed.png
   :width: 600

Detailed routing converged to no violations, and antenna checking found none::

    [INFO DRT-0199]   Number of violations = 67.
        Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2982731 um.
    [INFO ANT-0002] Found 0 net violations.

Sign-off's verdicts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, antenna, corners, parasitics
     - pass
   * - slack
     - setup -1.73 ns at the slow corner, 141 of 14,136 endpoints; output setup -0.23 ns on ``vox_tdata``; hold -0.020 ns at the fast corner on three ``cmd_data`` inputs
   * - electrical
     - 624 pins over the slew limit at the slow corner (worst 3.92 ns against 2.51 ns) and 49 over the capacitance limit (worst ``rdpath.rd_data[57]``, 612 fF against 300 fF)
   * - clocks
     - clock-pin slew 219 ps at the typical corner on 3 of 6,834 pins (limit 150 ps)

The worst setup path is the interpolator's slice lerp, ``interp_a.slice_frac[29]`` to ``interp_a.amplitude[11]``, the same path that led after global route (-0.81 ns there, -1.73 ns extracted). Commit ``4c082cc`` splits every lerp's multiply and add over two stages, which brings the stage from 6.92 to 4.21 ns in the Yosys/STA estimate. It was made while this run was routing and has not been through the flow. The slew and capacitance misses show that the flow runs no repair_design after routing, and the output miss that the output FIFO's read pointer reaches the ``vox_tdata`` pins through its read multiplexer with no register in front of the port. Both are the next work, with a whole sign-off run on the next routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die area
     - 3.2396 mm2
   * - Core area
     - 3.1784 mm2
   * - Cell area
     - 1.0129 mm2
   * - Wire length
     - 2,982,731 um
   * - Setup slack, slow corner
     - -1.7275 ns
   * - Hold slack, fast corner
     - -0.0198 ns
