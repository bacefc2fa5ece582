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
``--record`` on it.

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
