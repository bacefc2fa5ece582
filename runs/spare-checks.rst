Spare-pool checks and release checksums
=======================================

Release 1.2 adds a spare-cell pool by ECO to the partition and the top of
both revisions. Three checks judge it: ``make spare-reach`` (distance from the
logic to the nearest spare of each kind), ``make spare-compare`` (the pools of
the two revisions match spare by spare and pin by pin) and ``make
release-checksums`` (the rebuilt databases of releases 1.0 and 1.1 equal the
released ones). The spared layouts did not exist yet, so the first two checks
were run on synthetic pools that ``tests/spares/add_spares.py`` adds to copies
of the released DEFs and netlists. All figures below come from the scripts of
commit cedcfb1 on release 1.1's build (commit 4751f77).

How the reach check measures
----------------------------

Distances run between cell centres, taken from the DEF placement and the
LEF sizes. The general kinds are measured from every standard cell of the
level, except tap, filler, decap and tie cells, macros, the partitions and
the clock tree's buffers and inverters (a BUF, INV or CKINV cell whose pin A
is on a net with ``USE CLOCK``). The kinds fa and maj are measured from the
full adders and majority cells alone (FAx, MAJx and HAxp5 cells). The 95th
percentile is taken by nearest rank. A missing kind, a level without spares, a
cell whose master has no LEF size and an unreadable DEF fail the check.

Synthetic pools
---------------

Each synthetic cluster sits at the centre of the cells of one tile, and the
tiles are chosen so that every new one lies farthest from those already taken.
The top gets 36 general and 16 arithmetic clusters and the partition 32 and
16. These pools are test inputs, not a proposal for the ECO. With the
placeholder limits (25 and 60 um general, 15 and 30 um for fa and maj) all four
passed.

.. list-table::
   :header-rows: 1

   * - Layout copied
     - Measured cells
     - inv p95 / largest, um
     - fa p95 / largest, um
     - Worst general p95, um
   * - base top (ECO'd)
     - 29,299
     - 19.8 / 33.9
     - 9.6 / 16.7
     - 21.5 (sdff)
   * - strip top (ECO'd)
     - 29,158
     - 19.0 / 28.3
     - 12.8 / 15.7
     - 20.8 (buf_strong, sdff)
   * - base partition
     - 29,774
     - 18.9 / 38.3
     - 11.7 / 14.0
     - 18.9 (inv, nand2, oa21)
   * - strip partition
     - 30,116
     - 22.5 / 32.1
     - 11.6 / 17.9
     - 22.7 (buf, buf_strong, ao22)

The top's port buffers stand at the die edges, far from the spine. An earlier
version of the generator, which took the 40 fullest tiles of the base top,
gave a p95 of 17.3 um but a largest distance of 257 um, at
``cmd_ready_port_buffer``. The
specification's limits must either count those buffers, so that the pool
reaches the die edges, or say that they are left out. The check counts them
as it stands.

One reach run takes 3 to 4 s on a final DEF of 670,000 to 830,000
components, and one comparison about 3 s.

Bad inputs
----------

``make spare-checks-selftest SPARES_TEST_RELEASE=<release 1.1 build>`` ran 12
cases in 87 s, and each ended as expected.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Line of the check
   * - reach on the base top and base partition
     - pass
     - ``spare_reach: PASS``
   * - kind xor2 left out
     - fail
     - ``spare_reach: FAIL (xor2 missing)``
   * - spare_a00_fa moved to (590, 420) um
     - fail
     - ``spare_reach: FAIL (fa p95 9.7 largest 40.7 um at _41891_)``
   * - comparison of both tops and of both partitions
     - pass
     - ``spare_compare: PASS``
   * - spare_g05_nand2 resized in the strip
     - fail
     - ``spare_g05_nand2 is a NAND2xp5_ASAP7_75t_R in base and a NAND2xp33_ASAP7_75t_R in strip``
   * - spare_g07_ao22.B1 on the other tie net in the strip
     - fail
     - ``spare_g07_ao22.B1 is on spare_g07_lo1 in base and on spare_g07_lo0 in strip``
   * - spare_g08_inv.Y on a net in the strip
     - fail
     - ``strip: output spare_g08_inv.Y is on spare_g08_lo0, not open``
   * - the partition's GDS with every date changed
     - pass
     - ``release_checksums: PASS (2 files)``
   * - the partition's GDS with one point moved by one database unit
     - fail
     - ``DIFFERS  build/6_final.gds``
   * - the committed list with the base partition's SS view altered
     - fail
     - ``release_checksums: FAIL (1 of 41 files missing or different)``

Release checksums
-----------------

``spares/released.sha256`` lists 41 files: both synthesized netlists, the
equivalence reference, the odb, DEF, Verilog, SPEF and GDS of the partition,
the top and the ECO'd top of both revisions, and the partition's LEF and
Liberty views of both revisions. It was written by ``make
release-checksums-list`` with ``RELEASE_ROOT`` at a checkout of 4751f77 whose
build is release 1.1's. One file of that checkout, the netlist figures of the runs
folder, differs from the commit, and no build step reads it. A second build of the
same commit passed ``make release-checksums`` with all 41 files equal, in
33 s, and so did release 1.1's own build.

The six GDS files of the two builds differ as plain files. Every differing
byte lies in the date words of a BGNLIB or BGNSTR record, and with those
words set to zero each pair hashes alike.

.. list-table::
   :header-rows: 1

   * - GDS
     - Bytes that differ
     - Undated hash
   * - base partition
     - 1,380
     - equal
   * - base top
     - 1,686
     - equal
   * - base ECO'd top
     - 1,686
     - equal
   * - strip partition
     - 1,392
     - equal
   * - strip top
     - 1,728
     - equal
   * - strip ECO'd top
     - 1,734
     - equal

Not yet run
-----------

The reach and comparison checks have not run on real spared layouts, which
the ECO has yet to build. The reach limits are placeholders until the
specification fixes them.
