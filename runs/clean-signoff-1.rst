Sign-off from a clean checkout
==============================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran on a fresh clone of commit
04f5fa9 with an empty ``build/``. It synthesized both levels, took each
from its netlist to GDS, wrote the partition's views, ran the sign-off
command on the partition and then on the top, and then the project's own
checks. It took 83.6 minutes of wall time.

Both final DEFs are byte-identical to those of the runs that the README
cited before (the partition's layout of 8a74f07 and the top's of add0a3c),
and the synthesized netlists and the partition's Liberty views are
identical too. Only the GDS headers differ, in their time stamps.

Sign-off
--------

::

   SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, func, SS
     - +28.9 ps
     - +12.6 ps
   * - Hold WNS, func, FF
     - +10.0 ps
     - +11.5 ps
   * - Static IR drop
     - 0.78%
     - 1.41%
   * - DRC violations
     - 0
     - 0
   * - Power at the workload
     - 92.0 mW
     - 430.4 mW
   * - Cells after routing
     - 30,041
     - 32,580

Own checks
----------

::

   flat_timing: func SS setup WNS 12.2 ps, TNS 0.0 ps, pass
   flat_timing: func SS hold WNS 25.4 ps, TNS 0.0 ps, pass
   flat_timing: func FF hold WNS 10.0 ps, TNS 0.0 ps, pass
   flat_timing: shift SS setup WNS 469.6 ps, TNS 0.0 ps, pass
   flat_timing: shift FF hold WNS 10.0 ps, TNS 0.0 ps, pass
   clock_tree: SS insertion delay 582.9 ps, limit 595.0 ps, pass
   clock_tree: SS skew 91.9 ps, limit 100.0 ps, pass
   clock_tree: FF insertion delay 440.8 ps, limit 595.0 ps, pass
   clock_tree: FF skew 83.0 ps, limit 100.0 ps, pass
   vt_mix: block with 4 partitions: 152744 cells, LVT 23850, RVT 110660, SLVT 18234 (11.9%), limit 35.0%, pass
   utilization: 21534.4 um2 placed in a core of 47244.1 um2, 45.58%, target 46.0% +- 1.0, pass
   reset check: PASS in 4 s
   scan shift: 4 of 4 chains pass in 3 s
   scan shift: 8 of 8 chains pass in 7 s

Setup at FF is reported but not judged, since the specification times setup
at SS only.

An earlier run of the same target on a clean clone of cb8b59f rebuilt the
same layouts and passed the partition, but the top ended ``SIGNOFF FAIL`` on
its ``record`` check alone. That checkout still listed the top's record as
pending, while the record had been written in the meantime, so the stale
row failed (``nothing fails under the pending row polc_top:record``). Commit
7001a67 removed the row, and its whole run of the top passed.

Since 04f5fa9 the partition's configuration gained a bench on the
partition's own ports. A whole run of the partition on the same layout at
commit a6ca0e6 again ended ``SIGNOFF PASS polc_partition: 28 passed``, with
29 of 30 mutants and 17 of 20 in control logic caught.
