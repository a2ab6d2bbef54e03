R07 and R08: the frozen RTL, the fitted Metal5 capacitance, and the repair rounds after routing
===============================================================================================

Both runs take the RTL of commit ``1ad75c1`` (the RTL freeze: the fill writer's bank write port and chunk end registered) through the whole flow at 8 threads, with the repair rounds at the end of the routing session (``flow/drt_repair.tcl``, two repair rounds and a third extraction). R08 differs from R07 only in the wire capacitance of the flow's estimates (commit ``645d5d6``, ``flow/layer_rc.tcl``). Both ran side by side; R07 was stopped in its second repair round once R08's first extraction was read. R08 ran as flow variant ``rc``, so that both could run at once; ``make final`` builds the same steps as variant ``base``.

.. image:: r08/routed.png
   :width: 600

The picture is the routed database of R08 with its fill cells. R08's intermediate routing databases (``5_2_route.odb``, ``5_route.odb`` and the one before repair) were removed afterwards, when a ``make scan`` on variant ``rc`` restarted its route stage because ``flow/route_eco.tcl`` had changed; that restart rewrote the global-route database and was stopped in its detailed routing, and the final database, GDS, netlist and SPEF that sign-off judged were not touched.

The fitted capacitance
----------------------

``scripts/fit_layer_rc.py`` fits each layer's wire capacitance over the routed nets of R05 (routed DEF against its extracted SPEF, 7,487 nets of at least 100 um)::

    layer    fit fF/um  x1.12 (slow)  flow fF/um
    Metal2      0.1455        0.1629      0.1691
    Metal3      0.1478        0.1656      0.1828
    Metal4      0.1457        0.1632      0.1665
    Metal5      0.1844        0.2065      0.0857
    extracted / flow estimate on the routed lengths: median 0.925, 10th percentile 0.742, 90th 1.439
    nets of at least 800 um: 326, median ratio 1.367

The platform's Metal2 to Metal4 values lie within 10% of the slow corner's extraction, and Metal5 at 42% of it. Long nets climb to Metal5, so their load was under-estimated in every repair after global routing. ``flow/layer_rc.tcl`` gives Metal5 the slow corner's fitted value.

Flow figures
------------

Placement and the clock tree were the same in both runs, since the estimates before global routing do not use the layer values: after the tree and its repair the flow read +0.003 ns of setup and inserted 704 hold buffers (R05: -0.153 ns, 1,068). Global routing ended with no overflow (R08: Metal2 43.1%, Metal3 45.9% used).

.. list-table::
   :header-rows: 1

   * - Step (flow's own extraction, as sign-off extracts)
     - R07 setup / hold (ns)
     - R07 slew / cap misses
     - R08 setup / hold (ns)
     - R08 slew / cap misses
   * - global route, estimated
     - -0.15 / +0.05
     -
     - -0.09 / +0.05
     -
   * - detailed route, before repair
     - -1.861 / -0.014 (TNS -47.0)
     - 508 / 28
     - -0.005 / -0.036 (TNS -0.005)
     - 463 / 0
   * - after repair round 1
     - -0.130 / -0.147
     - 0 / 1
     - +0.252 / -0.121
     - 0 / 0
   * - after repair round 2
     - stopped
     -
     - +0.170 / -0.247
     - 0 / 0

With the same placement and clock tree, the fitted Metal5 value alone took the routed block from -1.861 ns to -0.005 ns before any repair after routing. R07's worst paths before repair ran through the interpolator of family A (``interp_a.amplitude[9]``) and the recovery checks of ``cordic_a``'s side registers.

The first repair round of R08 inserted 410 buffers in 318 nets for slew and capacitance, split 25 clock leaves and added 55 hold buffers. Its incremental route took 21 minutes and two rounds of antenna repair 24 and 10 minutes more. The second round split 16 more clock leaves and added 7 hold buffers. The repair rounds took 89 minutes in all, and the incremental global route around each round (the fix for R06's crash) held.

Sign-off
--------

``signoff run signoff/dsc.toml -D variant=rc --record`` on R08's database (see the excerpt below for the verdict). Setup is met at every corner in both modes (+0.170 ns at the slow corner), slew, capacitance and clock-pin slew are clean, and LVS passes. Three checks miss:

- slack: hold at every corner in both modes, -0.223 ns at the slow corner (84 endpoints), -0.146 ns typical (101), -0.128 ns fast (146), where 10 (slow) and 8 (fast) of the 15 worst paths listed at each corner end at a scan data input (SCD). The rounds repaired hold on global-route estimates for every net, on which the second round found 7 misses.
- routing: 8,368 Metal2, 1,038 Metal3 and 392 Metal4 minimum-area violations and 10 Metal2 spacing violations. Sign-off notes that no wire has a patch: ``extract_parasitics`` drops the router's patch wires from the database that it reads, and the rounds extracted the block inside the routing session.
- drc: four M2.b markers (Metal2 space or notch) at the places of the router's Metal2 spacing violations.

At 7.5 ns (``signoff run signoff/dsc_eco.toml -D variant=rc -D base=rc --only slack``) the same database reads -0.142 ns of setup on 6 of 14,659 endpoints (TNS -0.58 ns, ``rdpath.xing_core.fabric_reset`` to ``sched.line_low[1]``), against -1.30 ns on 243 endpoints for R05.

The scan flush (``tests/scan/run.sh``) passes through all eight chains of R08's netlist (926 or 927 flops on each core-clock chain, 608 on the fabric chain), and ``tests/scan/run_bad.sh`` fails as it must on all five broken copies. The feed points that ``flow/power_sources.tcl`` derives from R08's database equal the committed ``signoff/dsc_power.toml``.

Trial: hold repair in a new session
-----------------------------------

A hold repair on R08's final database in a new session (not a flow step), on the extracted block, found the same misses as sign-off (264 endpoints, worst -0.223 ns) and left one at -0.071 ns (``window_b.bank_address[7]``), adding about 240 cells. Routing the changed nets then stopped as in the R04 trial::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2135.845, 626.85) end=(2136, 627.48), layer Metal3 on net net1358

The cause lies in the database, not in the new session. ``scripts/check_wires.py`` counts the router's patch shapes and the runs of three points on one layer with no via between them whose ends differ in x and y, which the router of a new session reads as one non-orthogonal segment::

    R05 6_final.odb (no extraction in the routing session):
          59918 nets with wires, 92808 patch shapes
    PASS  runs a new routing session reads as non-orthogonal: 0 on 0 nets
    R08 6_final.odb (extracted in the routing session):
          60541 nets with wires, 0 patch shapes
    FAIL  runs a new routing session reads as non-orthogonal: 61030 on 23952 nets (_000005_, _000029_, _000030_ and more)

``extract_parasitics`` in the session rewrote every wire, dropped the patches and left those runs; the failing routing and DRC items of R08 and the DRT-1010 stop follow from it. The R04 trial had extracted its database in its own session too.

Trial: repair in a new session on an intact database
-----------------------------------------------------

The same steps on a copy of R05's final database, whose wires had never been extracted in a session (not a flow step): extraction in a process of its own, setup and hold repair on the extraction (32 cells resized, 37 hold buffers and 7 other buffers added), legalization with the unchanged cells locked, an incremental global route, and a detailed route of the changed nets in the new session. The router took up the database's wires without DRT-1010 and converged in 11 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 343.
    [INFO DRT-0199]   Number of violations = 322.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Took 635 seconds: detailed_route ...
    == after repair and incremental route
    worst slack max 0.032
    worst slack min -0.025

Before the repair the same extraction read -0.992 and -0.028 ns. The database written after it passes ``scripts/check_wires.py`` (92,809 patch shapes, no via-less corner run). A timing ECO on a routed database can therefore route only the changed nets, as long as no extraction has run in a session on that database. This was a trial on the RTL before the freeze; slew and capacitance (77 and 9 misses) were not repaired in it.

Changes that follow, not yet run
--------------------------------

``make wires-check`` runs ``scripts/check_wires.py`` on the routed database; it fails on R08's, as shown above. ``flow/route_eco.tcl`` now extracts in an OpenROAD process of its own on a written copy of the database (21 s; on R08's database the same SPEF and the same worst slacks, +0.170 and -0.223 ns, as sign-off), repairs hold on the round's extraction instead of on estimates for every net, and splits clock leaves in the first round only, so that the second round's extraction holds the new clock nets when hold is repaired.
