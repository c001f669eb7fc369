r20: CI parts side by side
==========================

CI ran its eight steps one after another, so its time was the sum of every part. From a clean
clone of commit f061718, ``.ci/run`` took 25.6 minutes (1,537 s) on the 15-core machine at a
1-minute load of 1 to 11 (mean 2.6), and ended ``ci: 8 passed, 0 failed``. Two parts made up
most of it: the partition's flow through detail placement (7 minutes) and the eleven bad inputs of
the floorplan check, which ran in a row at about 45 s each (8 minutes).

``make ci`` now runs fifteen parts under ``make -k -j14``, each with its own log in build/ci/.
The sign-off groups run as separate ``signoff run --only`` calls with their own ``--out``
folders. A run of ``--only lock`` alone fails here ("a run that judges nothing fails", since
there is no locked copy to compare), so lock runs with design. The partition's flow keeps a
database after global placement (``make flow-chn_part-global_place``), from which the top's
views, its synthesis and the partition's ``signoff run --early`` start while detail placement
goes on. The floorplan check and its bad inputs still wait for detail placement, because the
check judges legal cells. On the global placement it fails three items::

    FAIL keep_outs: 384 problem(s)
    FAIL macro_placement: 1 problem(s)       (check_placement: site aligned check failed (31826))
    FAIL supplies: 2512 problem(s)           (port and scan buffers not yet on VDD and VSS)

``signoff run --early`` passes the same four checks on either database (placement, sdc,
constrained, exceptions).

Two hazards appeared only with the parts side by side, and both are fixed. The flow's make named
the steps of a stage as goals of one make, and under the CI jobserver it started global placement
before I/O placement had written its database (first clean run, ``ci: 7 passed, 8 failed``). The
flow's make now gets ``-j1``. The floorplan check wrote its setup report to one fixed file beside
the database, which a bad case deleted while the main check read it (second clean run,
``ci: 13 passed, 2 failed``). The file name now carries the process id.

From a clean clone of commit af80e03, ``.ci/run`` took 15.2 minutes (910 s) and ended
``ci: 15 passed, 0 failed``. Other flows on the machine held the 1-minute load at 17 to 31 (mean
22.6), well above its 15 cores, and the flow's single-threaded stages took twice as long as in
the run of f061718 (partition synthesis 125 s against 66 s, floorplan 137 s
against 67 s). The partition's flow sets the time: global placement ends at 583 s, detail
placement at 728 s, and its bad cases at 908 s.

.. list-table:: Time of each part (s)
   :header-rows: 1

   * - part
     - alone, in a row (at most 6 threads, load 5 to 13)
     - side by side in the run of af80e03
   * - model-test
     - 1
     - 4
   * - unit
     - 15
     - 15
   * - signoff-design (lock, design)
     - 5
     - 14
   * - signoff-bench
     - 23
     - 75
   * - signoff-mutants
     - 246 (6 cores)
     - 388 (8 cores)
   * - signoff-coverage
     - 26
     - 81
   * - checks-rtl (four-state reset and its bad input)
     - 3
     - 5
   * - flow-global_place, flow-place
     - 426 together, of which 92 were resizing and detail placement
     - 583 and 145
   * - flow-top-synth (views and synthesis)
     - 86
     - 130
   * - early-chn_part
     - 31 (detail-placed database)
     - 91 (global placement)
   * - early-degu_chn
     - 17
     - 106
   * - flow-check
     - 52
     - 159
   * - flow-cases
     - 475
     - 180
   * - checks-placed (SLVT, scan shift, their bad inputs)
     - 41
     - 103
   * - whole
     - 1,448 (sum)
     - 910 (``.ci/run``, with apt-get)

A broken part still fails CI. With one expected word of the FFT unit case changed in the working
tree (not committed), the run ended::

    ci unit: FAILED, exit 2 after 1 s
    == unit, end of build/ci/unit.log
    unit fft64 fft64 : FAIL (see build/unit/fft64/fft64.log)
    unit fft64 fft64 +stall: FAIL (see build/unit/fft64/fft64+stall.log)
    ci: 14 passed, 1 failed

and a failed flow stage marks every part after it as not run (the first clean run above).

The lock check is not applicable in either run, since a clean clone has no locked copy beside
it. The time was not measured on an idle machine.
