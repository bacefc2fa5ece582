Spare-cell pool: an ECO on both levels of both revisions
=========================================================

Release 1.2 adds a pool of spare cells to the partition and the top of both
revisions, so that a later change can be made in metal alone. The pool is an
ECO on the released layouts: release 1.0's partition and release 1.1's ECO'd
top. The RTL, the released scripts and the databases of releases 1.0 and 1.1
stay as they are. The specification's section Spare-cell pool gives the mix,
the size, the reach limits and the ECO's size bounds, which the sign-off
configurations of the four spared layouts held from their first commit
(c025403), before the ECO first ran.

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``spares/settings.tcl``
     - The mix of a cluster, the cluster counts and the ties
   * - ``spares/spares.tcl``
     - The ECO step on a released ``6_final.odb``, for either level
   * - ``spares/views.tcl``
     - The spared partition's abstract and timing views, one a session
   * - ``spares/spares.mk``
     - ``make spares-layouts``, the sign-off of the spared layouts
       (``signoff-spares``), ``make own-checks-spares``, ``make
       spare-compare-levels`` and ``make spares-pictures``
   * - ``spares/level_run.py``
     - Refuses a top's sign-off unless the partition's own run passed on the
       very GDS that the top reads
   * - ``spares/released.sha256``
     - Checksums of the 41 databases, netlists and views of releases 1.0 and
       1.1, written by ``checks/release_checksums.py`` from release 1.1's
       build
   * - ``checks/spare_reach.py``, ``checks/spare_compare.py``
     - The reach of each spare kind on a final layout, and the comparison of
       both revisions' spared netlists
   * - ``handoff/spare_list.py``
     - The list of each level's spares in the hand-off

Unless a line says otherwise, the figures below come from the development
build at commit e6465a3, whose released databases pass the checksum list,
and from whole sign-off runs of the four spared configurations with
``--record`` on it. The release run at fd7367a (run record "Release 1.2")
rebuilt the four spared layouts byte for byte (DEF and database) and gave
the same figures.

The ECO step
------------

``spares.tcl`` reads the released ``6_final.odb`` and its SPEF, removes the
fillers, and sorts the level's standard cells by query: logic cells are all
but taps, fillers, ties, the clock tree's buffers and inverters (a buffer or
inverter whose input is on a clock net) and, at the top, the port buffers at
the die's edges. Full adders and majority cells also count as arithmetic
cells. It counts the cells in bins of 2 um and finds the cluster centres by
weighted k-means, the last four general and two arithmetic centres first
placed at the cells farthest from the others. Each cluster's spares and
ties are created at its centre, their inputs tied, and the whole pool is
legalized with every released cell locked. Spares, ties and tie nets get
``dont_touch``. The tie nets are routed inside an incremental global route,
the rows are filled again, and the DEF, netlist, database and SPEF are
written. Each run takes about 30 s at the top and 2 minutes in the
partition.

.. list-table:: The ECO step, router's timer on its own extraction
   :header-rows: 1

   * - Figure
     - Partition, base
     - Partition, strip
     - Top, base
     - Top, strip
   * - Clusters, general and arithmetic
     - 36 and 12
     - 36 and 12
     - 32 and 12
     - 32 and 12
   * - Spares and ties
     - 456 and 84
     - 456 and 84
     - 440 and 76
     - 440 and 76
   * - Tied pins
     - 1,080
     - 1,080
     - 1,032
     - 1,032
   * - Farthest spare from its cluster's centre
     - 2.6 um
     - 3.1 um
     - 2.3 um
     - 2.7 um
   * - Setup at SS, released and spared
     - +25.0, +25.0 ps
     - +24.7, +24.7 ps
     - +7.4, +7.3 ps
     - +24.3, +24.3 ps
   * - Hold at FF, released and spared
     - +9.7, +9.7 ps
     - +9.8, +9.8 ps
     - +9.0, +9.0 ps
     - +7.5, +7.5 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The spared partition's abstract, written again from the spared database,
equals the released LEF byte for byte in both revisions (``make`` compares
the two and stops on a difference). Its Liberty views differ from the
released ones in the area (20,969.1 against 21,031.9 um2 in the base) and in
the last digits of some table indices and delays.

Reach
-----

``make own-checks-spares`` measures, on each final layout, the distance from
every logic cell to the nearest spare of each kind. The table gives the
largest over the kinds.

.. list-table:: Reach, 95th percentile and largest, um
   :header-rows: 1

   * - Layout
     - General kinds
     - Limit
     - ``fa`` and ``maj``
     - Limit
   * - Partition, base
     - 19.2, 39.3
     - 25, 60
     - 11.8, 16.0
     - 15, 30
   * - Partition, strip
     - 19.2, 45.4
     - 25, 60
     - 12.3, 16.8
     - 15, 30
   * - Top, base
     - 13.5, 46.4
     - 25, 80
     - 12.0, 18.8
     - 15, 30
   * - Top, strip
     - 13.1, 42.2
     - 25, 80
     - 11.1, 17.7
     - 15, 30

``make spare-compare-levels`` finds the same 540 spares and ties in both
revisions' partition netlists and the same 516 in both tops', with equal
cells and ties.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and fix
   * - Clusters over every logic cell of the top
     - One cluster's centre fell among the link's port buffers at the die's
       west edge, and legalization took its cells 250 um away to the
       spine's edge
     - The port buffers stand in rows 14 sites wide that they fill. They are
       left out of the clusters and of the top's reach.
   * - Plain weighted k-means
     - Reach of ``fa`` and ``maj``: largest 100.7 um in the partition (base)
       and 38.6 um at the top, against 30 um
     - Two full adders in the partition's north band and a few at the
       spine's edge lay far from the bulk of the sums. Four general and two
       arithmetic centres now start at the farthest cells. The general
       reach's 95th percentile also fell, from 22.5 to 19.2 um in the
       partition and from 16.0 to 13.5 um at the top (base).
   * - Sign-off of a top started while its partition's run was still going
     - ``power`` and ``ir`` failed: no ``report.json`` of the partition's run
     - A top's run takes the partition's report as it starts. ``make`` signs
       off each partition before its top, and ``spares/level_run.py`` now
       refuses a top's run unless the partition's own run passed on the very
       GDS that the top reads.
   * - The own checks on the spared designs, as they stood
     - The clock tree check failed on 208 register clock pins reached by no
       clock, and the scan shift check on 36 (partition) and 32 (top) scan
       flip-flops off the chains
     - These are exactly the pool's flip-flops, whose clocks are tied low and
       which stand on no chain. Both checks now leave out registers named
       ``spare_*`` and print how many, and pass.

Sign-off
--------

The configurations ``polc_partition_spares``, ``polc_partition_strip_spares``,
``polc_top_spares`` and ``polc_top_strip_spares`` include their locked limits,
take the level's released reference as ``files.synth`` (the partition's
synthesized netlist, release 1.1's equivalence reference at the top), and
have a ``[frozen]`` table whose start is the revision's released
``6_final.def`` of that level, keeping ports, pins, outline, placement, clock
tree and logic, with ``spare_*`` excepted. Their goals are the
specification's bounds. Whole runs of all four with ``--record`` on the
development build passed every check:

.. code-block:: text

   SIGNOFF PASS polc_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polc_partition_strip_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polc_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS polc_top_strip_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 64 changes      (top; 36 in the partition)
           note: logic: frozen.except allows 64 changes

The exceptions are the pool's flip-flops. Sign-off counted no spare as an
unconstrained endpoint, an unread input or an added clock sink: structure,
constrained and clocks passed with no entry for the pool, and equiv proved
every spared netlist equal to its released reference. The record of
``polc_partition_spares`` in ``runs/signoff.csv`` was put back from that
run's own ``--record`` output after a stray checkout reverted the file; its
lines are the run's, figure for figure.

.. list-table:: Released and spared layouts, sign-off's figures
   :header-rows: 1

   * - Figure
     - Partition, base
     - Partition, strip
     - Top, base
     - Top, strip
   * - Setup, func, SS
     - +30.8, +30.8 ps
     - +33.8, +33.7 ps
     - +26.7, +26.6 ps
     - +47.7, +47.7 ps
   * - Hold, func, FF
     - +9.2, +9.2 ps
     - +9.5, +9.5 ps
     - +10.0, +10.0 ps
     - +9.1, +9.1 ps
   * - Setup, shift, SS
     - +3,628.7, +3,628.1 ps
     - +3,624.8, +3,624.7 ps
     - +324.8, +324.8 ps
     - +325.8, +325.8 ps
   * - Cells placed
     - 30,092, 30,632
     - 30,425, 30,965
     - 29,912, 30,428
     - 29,772, 30,288
   * - Cell area
     - 4,382.6, 4,445.4 um2
     - 4,390.1, 4,452.9 um2
     - 4,657.4, 4,723.0 um2
     - 4,701.6, 4,767.3 um2
   * - Wire length
     - 444,996, 445,340 um
     - 477,563, 477,909 um
     - 619,850, 620,208 um
     - 602,076, 602,433 um
   * - Leakage at TT
     - 1.7182, 1.7208 mW
     - 1.7182, 1.7209 mW
     - 1.2500, 1.2523 mW
     - 1.3000, 1.3023 mW
   * - Power at the workload
     - 91.81, 91.82 mW
     - 91.90, 91.90 mW
     - 429.43, 429.44 mW
     - 429.99, 430.00 mW
   * - Static IR drop
     - 0.81%, 0.81%
     - 0.64%, 0.64%
     - 1.40%, 1.40%
     - 1.29%, 1.29%
   * - Cells added, removed, resized, moved
     - 540, 0, 0, 0
     - 540, 0, 0, 0
     - 516, 0, 0, 0
     - 516, 0, 0, 0
   * - Nets rerouted (bound)
     - 146 (500)
     - 152 (500)
     - 194 (460)
     - 120 (460)

The released figures are those of release 1.1's run (run record "Release
1.1"). The pool's leakage at TT, sign-off's power corner, is about 2.6 uW in
each partition and 2.3 uW at the top, so 12.9 uW over the block, and the
workload's power moves by at most 0.02 mW.

Own checks
----------

``make own-checks-spares`` on both revisions of the development build gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Flat setup, func, SS
     - +4.5 ps
     - +20.4 ps
   * - Flat hold, func, SS and FF
     - +26.2 and +9.1 ps
     - +26.8 and +9.0 ps
   * - Flat timing, shift, setup at SS and hold at FF
     - +324.8 and +9.1 ps
     - +325.8 and +9.0 ps
   * - ``clk_core`` insertion delay and skew, SS
     - 550.5 and 85.8 ps
     - 527.0 and 65.2 ps
   * - ``clk_core`` insertion delay and skew, FF
     - 421.5 and 73.3 ps
     - 401.9 and 70.3 ps
   * - SLVT share, block, top alone and partition
     - 12.8%, 19.2%, 11.2%
     - 15.2%, 30.2%, 11.5%
   * - Partition utilization
     - 45.69%
     - 47.74%
   * - Four-state reset check on the final netlists
     - pass
     - pass
   * - Scan shift, partition and top chains
     - 4 of 4, 8 of 8
     - 4 of 4, 8 of 8
   * - North pins against the base
     - not applicable
     - pass
   * - Spare reach
     - pass
     - pass

Against release 1.1, flat setup in the strip moved from +21.0 to +20.4 ps
and flat hold at FF in the base from +9.2 to +9.1 ps; every other figure is
unchanged. The router moved 120 to 194 released nets beside the tie nets,
and sign-off's extraction of the moved wires is the likely cause; the paths
were not traced.

Not run
-------

No second mutant draw was judged on the spared configurations, whose RTL
and benches are those of releases 1.0 and 1.1. CI runs the spare
configurations' lock and early checks only, since it builds no spared
layout.
