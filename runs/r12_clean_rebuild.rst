R12: clean rebuild of the base and a trial of make signoff
===========================================================

R12 rebuilds the base from a fresh clone with an empty build folder, as the release run will, to see whether R09 comes back and how long it takes. ``make final`` (commit ``a391c72``, 8 threads) ran in 2 h 13 min. The same clone was then moved to commit ``5e7c51b``, whose base inputs have the same checksums, so its base stood, and ``make signoff`` ran the ECO rounds, the project's checks and the views on it in 55 minutes. Other runs shared the machine, so the times are upper bounds.

The base
--------

Synthesis, floorplan, placement and the clock tree came out byte for byte as R09's (``3_place.odb`` and ``4_cts.odb`` equal). The detailed route before repair was the same as well, and so were the first repair round's counts (58 cells resized and 410 buffers in 318 nets by ``repair_design``). The legalization after it then differed by a tenth of a micron::

    R09:   total displacement       4884.0 u
    R12:   total displacement       4883.9 u

From there on the two runs drift apart, so the repair rounds at the end of the route stage do not repeat exactly at a fixed thread count. We have not found which step is not repeatable.

.. list-table::
   :header-rows: 1

   * - Sign-off of the base (``signoff/dsc.toml``)
     - R09
     - R12
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (lock not compared, the clone has no lock folder beside it)
   * - setup, slow corner
     - +0.040 ns
     - +0.179 ns
   * - hold, slow / typical / fast
     - +0.121 / +0.055 / +0.003 ns
     - +0.117 / +0.051 / +0.0003 ns (``map_b.r_int[2]`` to ``interp_a.side_q[3]`` scan input)
   * - clock-pin slew, typical
     - 117.6 ps
     - 105.4 ps
   * - IR drop, router check, DRC
     - 0.17%, clean, clean
     - 0.17%, clean, clean
   * - setup at 7.5 ns
     - -0.273 ns, 11 endpoints
     - -0.133 ns, 6 endpoints

The base passes in both runs, but its hold at the fast corner is thin in both, on the same scan input. The release run's base will be a third variant of it.

The ECO rounds and the checks
-----------------------------

Round 1 resized five cells on R12's base (the first delay cell of R11 was not on a failing path here, and a ``sg13g2_nand2_1`` of an interpolator went to ``sg13g2_nand2_2``), routed in 429 s and read +0.117 ns of setup and +0.000 ns of hold. Round 2 gave the same scan input a delay cell and read +0.045 ns of hold. The frozen check counted 5 resized cells and 169 rerouted nets in round 1, and 1 added cell and 3 rerouted nets in round 2, and ``make eco-frozen-check`` passed both rounds with no clock wire changed. The floorplan, four-state, scan (base and ECO), feed-point and routed-wire checks, the views of both revisions and every ``-bad`` case passed.

What failed
-----------

The trial stopped at sign-off, on the Makefile:

- ``signoff run --release --record`` is refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). ``make signoff`` now writes the record of each configuration in a run of its own and then runs ``--release``.
- The base at 7.5 ns misses by design, and its ``FAIL`` made the target fail. Only a missing report fails there now.
- ``scripts/check_eco.py`` found no reports after the refused runs, and because the sub-make stopped there, the frozen-layout check did not run (it passed when run by hand). The check lists now run with ``make -k``.

The corrected sign-off part was then run by hand on the same clone. ``signoff run signoff/dsc.toml --record`` gave ``SIGNOFF PASS`` (28 checks, record written), and ``signoff run signoff/dsc.toml --release`` after it gave ``SIGNOFF PASS`` (29 checks, the record compared). On R11's database in the main build, ``--release`` after R11's record also passed (31 checks). The ECO configuration of R12 and the whole corrected target in one go were not run.
