R03: clock tree and global route
================================

The RTL of commit ``3cf1624`` (scaling multiply over four stages) from synthesis to global routing at 7.8125 ns, NUM_CORES = 8, with the flow of commit ``debc346``. Figures are the flow's own, slow and fast corners loaded together, parasitics estimated from placement or from the global routes.

Placement and clock tree
------------------------

Detailed placement without repair read WNS -3.07 ns and TNS -489 ns (against -4.34 and -1,109 ns in R02b), so the split multiply removed the scaling stage from the top of the list. After the tree the flow reads the SDC again with the port budgets counted from the mean clock arrival, moves the SRAM clock pins up the tree and repairs both corners::

    SRAM clocks moved up the tree: 8
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      47 |     288 |      194 |      0 |    85 |    +0.1% |   -0.238 |       -1.2 |       -0.7 |      6 | window_a.bank_address\[14\]$_DFF_P_/D
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        final |       0 |     595 |            0 |    +0.6% |   0.050 |   0.000 | out.g_entry[16].value[2]$_DFF_P_/SCD

Hold was repaired with 595 buffers to the 0.05 ns margin, the SRAM inputs included (review finding R7). Utilization after the tree is 55%. The flow's CTS report reads a core-clock skew of 1.68 ns between the latest register (``sched.g_family[0].lookup.word``, 3.09 ns) and the front-end clock gates' clock pins (1.53 ns). That skew comes out of the hold decision's path to the gate enables, which had 1.84 ns to spare at ideal clocks, so it must be read again after routing. The report's own slack lines (WNS -6.63 ns) come from the SDC as read before the tree, with port delays at zero latency, and were not used.

Global route
------------

The first global route ended with ``[ERROR GRT-0116] Global routing finished with congestion``, three overflowed tiles, all at x = 1454 to 1490 um, y = 835 um, in the 60 um gap between the two macros of a row where the two sandwiches meet::

    Metal2          199458         88491           44.37%             0 /  1 /  2
    Metal4          489553         68143           13.92%             0 /  1 /  1
    Total          1676185        428069           25.54%             0 /  2 /  3

Every vertical wire across the stack passes that gap, while the block as a whole used a quarter of its resources. The vertical layers were eased (Metal2 0.65 to 0.55, Metal4 0.15 to 0.05). A rerun showed that FASTROUTE_TCL is read only at the floorplan and kept in the database, so the change had not reached the router; it is now applied again by PRE_GLOBAL_ROUTE_TCL. The second global route::

    Metal2          243560        102907           42.25%             0 /  0 /  0
    Metal4          566435         54636            9.65%             0 /  0 /  0
    Total          1797169        412734           22.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3978036 um

Setup repair after global routing left -0.683 ns (worst ``interp_a.amplitude[11]``, TNS -13.7 ns), and hold repair then ran 360 iterations, slowly, because each iteration inserted only a few buffers on the scan inputs (SCD) of the window tap registers. The stage's final report::

    global route report_tns
    tns max -8.07
    global route report_wns
    wns max -0.81

The setup path is the interpolator's last lerp, ``interp_a.slice_frac[29]`` to ``interp_a.amplitude[11]``: a 12-bit difference times the 6-bit fraction and the add, about 7.5 ns of logic in one stage behind a 3.1 ns clock insertion. That stage needs a split in the RTL like the scaling multiply's. Hold is worst at -0.11 ns on a scan input, ``interp_b.channel[0].range_base[7]`` to ``window_b.tap_word[76]``, a shift path that the functional SDC of the flow times because it leaves ``scan_en`` free. Global-route parasitics read pessimistic on this kit, so the routed and extracted figure is the one to judge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - Detailed placement
     - -3.07
     - -489
     - not read
     -
   * - Clock tree and repair
     - -0.238
     - -1.2
     - +0.050
     -
   * - Global route, first
     -
     -
     -
     - 3
   * - Global route, second, and repair
     - -0.81
     - -8.07
     - -0.11
     - 0
