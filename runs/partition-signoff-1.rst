First whole sign-off runs of the partition
==========================================

The first whole run (``signoff run signoff/polc_partition.toml``, on the
routed layout before scan insertion) passed every check but three:

- ``slack``: ``setup/func/SS -0.002049 ns, down_valid to down_data_q[18]``,
  1 of 6,946 endpoints. The path carried four hold buffers that the routed
  hold repair had added in front of the input register.
- ``structure``: ``scan_in[3:0]`` unread and ``scan_out[3:0]`` constant,
  because the layout had no scan chains yet.
- ``record``: no row in ``runs/signoff.csv`` yet.

The fixes were a repair stage on the routed database with a 25 ps setup
margin (``flow/partition/eco.tcl``), and the scan swap and stitch in the
floorplan and placement stages (commit 2b604d3).

The second whole run (16:17 to 17:04, peak 8.4 GB) ended FAIL only on a
pending row for ``structure`` that no longer matched a failure, and on the
missing record. ``--only structure`` then gave PASS, 6 of 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, func, SS
     - -2.0 ps
     - +28.9 ps
   * - Hold WNS, func, FF
     - not recorded
     - +10.0 ps
   * - Clock mean arrival, SS
     - not recorded
     - 286.5 ps
   * - Port skew, SS
     - not recorded
     - 16.7 ps (limit 45.5)
   * - Static IR drop, VDD
     - not recorded
     - 0.78% (limit 1.5%)
   * - Routing violations, opens, shorts
     - 0
     - 0
   * - DRC, LVS
     - pass
     - pass

DRC passed with 26,012 markers, all in rules that a stock ASAP7 block also
breaks, which the sign-off command allows.

Third whole run: SIGNOFF PASS
-----------------------------

With the figures recorded in ``runs/signoff.csv`` and the pending row gone
(commit 8a74f07), the third whole run (``signoff run
signoff/polc_partition.toml -j 4 --out build/signoff-partition``, 31 minutes)
ended with every check passing. Its last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 374 s
   PASS  clocks       10 of 10 items passed, 802 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  gatesim      22 of 22 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
