Release 1.0
===========

Release 1.0 is commit 1e43863. ``make signoff THREADS=4 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--release`` ran on a fresh clone of it with an empty
``build/``, and ``make handoff THREADS=4``, ``make netlist-figures`` and
``make handoff-clock-tree`` (once for each revision) then ran on the same
checkout. ``make signoff`` took 86 minutes of wall time and ended with
status 0; ``make handoff`` took 2.4 minutes and ended with status 0. The
commits after 1e43863 change only documents, records and a timing probe in
``tools/``, which no target runs.

Commit 1e43863 differs from the clean run's commit 5da1942 (record "Both
revisions from one clean build") only in documents and records, and in the
Makefile's ``SIGNOFF_FLAGS``, which passes ``--release`` to every sign-off
run.

What the release bars change
----------------------------

With ``--release`` nothing may stand open: ``signoff/pending`` is empty, and
there is no testbench pending list. It does not count a configuration's
extra benches towards coverage and mutants, so the partition's own bench
(``tb/polc_partition_tb.sv``, four runs) was not counted there; the main
bench, which reaches each partition through the top, alone caught 27 of the
30 mutants drawn over the partition's modules (bar 26) and 16 of the 20 in
control logic (bar 14), against 29 and 17 with the partition bench in the
clean run. Its coverage check passed on the main bench alone, with 100% of
the partition's lines and branches. The configurations have no fault
entries, so nothing ran only at the release.

Sign-off
--------

Every layout of the run equals, byte for byte (DEF), the layouts of the
clean run at 5da1942. The hand-off's netlists, LEF, Liberty, SPEF and SDC
have the same checksums as that run's, and its GDS files differ only in the
dates of the library and structure records (a comparison record by record
of all four GDS files of each revision).

::

   SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_partition_strip: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS polc_top_strip: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` of the run says ``"release": true``. Its figures equal
those of the clean run at 5da1942 except the run times and the partition's
mutant shares (90% and 80% at the release, 96.7% and 85% with the partition
bench).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Strip partition
     - Strip top
   * - Setup WNS, func, SS
     - +30.8 ps
     - +26.4 ps
     - +33.8 ps
     - +54.5 ps
   * - Hold WNS, func, FF
     - +9.2 ps
     - +10.0 ps
     - +9.5 ps
     - +9.1 ps
   * - Static IR drop
     - 0.81%
     - 1.40%
     - 0.64%
     - 1.29%
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Power at the workload
     - 91.8 mW
     - 429.3 mW
     - 91.9 mW
     - 429.8 mW
   * - Cells after routing
     - 30,092
     - 29,380
     - 30,425
     - 29,239
   * - Die area
     - 47,716 um2
     - 250,927 um2
     - 45,686 um2
     - 240,685 um2
   * - Mutants caught, default draw, all modules and control logic
     - 27 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - Frame and latency cycles, gate-level runs of the final netlist
     - 2,151 and 115
     - 2,151 and 115
     - 2,151 and 115
     - 2,151 and 115

The top's power counts its four partitions at their own sign-off power. It
counts every SRAM twice, by its own Liberty view and again by the
specification's figure for the macro, so power and the static IR drops are
upper estimates (section "Power breakdown" below).
``make netlist-figures`` wrote the same 64 lines as runs/netlist-figures.txt
(``frame_cycles 2151`` and ``latency_cycles 115`` from every start state of
every final netlist).

Own checks
----------

::

   base:  flat_timing: func SS setup WNS 4.5 ps, TNS 0.0 ps, pass
   base:  flat_timing: func SS hold WNS 26.2 ps, TNS 0.0 ps, pass
   base:  flat_timing: func FF hold WNS 9.2 ps, TNS 0.0 ps, pass
   base:  flat_timing: shift SS setup WNS 324.8 ps, TNS 0.0 ps, pass
   base:  flat_timing: shift FF hold WNS 9.2 ps, TNS 0.0 ps, pass
   base:  clock_tree: SS insertion delay 550.4 ps, limit 595.0 ps, pass
   base:  clock_tree: SS skew 85.8 ps, limit 100.0 ps, pass
   base:  clock_tree: FF insertion delay 421.5 ps, limit 595.0 ps, pass
   base:  clock_tree: FF skew 73.3 ps, limit 100.0 ps, pass
   base:  vt_mix: block with 4 partitions: 149748 cells, LVT 22334, RVT 108245, SLVT 19169 (12.8%), limit 35.0%, pass
   base:  utilization: 21523.6 um2 placed in a core of 47244.1 um2, 45.56%, target 46.0% +- 1.0, pass
   base:  reset check: PASS in 3 s
   base:  scan shift: PASS (partition, 4 chains), PASS (top, 8 chains)
   strip: flat_timing: func SS setup WNS 21.0 ps, TNS 0.0 ps, pass
   strip: flat_timing: func SS hold WNS 26.8 ps, TNS 0.0 ps, pass
   strip: flat_timing: func FF hold WNS 9.0 ps, TNS 0.0 ps, pass
   strip: flat_timing: shift SS setup WNS 368.1 ps, TNS 0.0 ps, pass
   strip: flat_timing: shift FF hold WNS 9.0 ps, TNS 0.0 ps, pass
   strip: clock_tree: SS insertion delay 527.0 ps, limit 595.0 ps, pass
   strip: clock_tree: SS skew 65.2 ps, limit 100.0 ps, pass
   strip: clock_tree: FF insertion delay 401.9 ps, limit 595.0 ps, pass
   strip: clock_tree: FF skew 70.3 ps, limit 100.0 ps, pass
   strip: vt_mix: block with 4 partitions: 150939 cells, LVT 19757, RVT 108212, SLVT 22970 (15.2%), limit 35.0%, pass
   strip: utilization: 21525.1 um2 placed in a core of 45223.0 um2, 47.60%, target 47.6% +- 1.0, pass
   strip: reset check: PASS in 3 s
   strip: scan shift: PASS (partition, 4 chains), PASS (top, 8 chains)
   strip: revision_pins: pass, the die keeps its west, south and east edges and the north pins moved with the edge

The base's flat setup of 4.5 ps is one lane sum path of ``u_partition_0``;
the same path reads 35.6, 35.6 and 26.5 ps in the other copies. A probe of
the router's timer on these netlists and sign-off's parasitics (described in
``tools/README.rst``, with its excerpt) shows why: the timer counts two
inputs of each of the path's three full adders as switching together in copy
0, which adds 9 to 10 ps to each arc at the same table delay, and not in
copy 1. With that term off, all four copies read 37.2 ps and the design's
worst flat setup 26.2 ps. The flat timing check keeps the term.

Hand-off
--------

``make handoff`` built both revisions' views. The top's timing model agreed
with flat timing at every corner, within the tolerance of 5.0 ps that the
integration notes state:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Largest port difference
     - Largest clock latency difference
     - Verdict
   * - base
     - SS, TT, FF
     - 0.8, 0.7, 0.6 ps
     - 0.0 ps
     - pass at each
   * - strip
     - SS, TT, FF
     - 0.7, 0.8, 0.7 ps
     - 0.0 ps
     - pass at each

The partition's views were each written in a session with one corner
loaded: the FF view's clock-to-output at ``pol_valid`` starts at 201.4 ps,
the SS view's at 324.6 ps. ``make handoff-clock-tree`` on the hand-off's
netlists and the router's extraction gave an insertion delay of 482.9 ps
(base) and 452.9 ps (strip) at SS, with 87.9 and 68.2 ps of skew, the same as
on the clean run's hand-off.

The manifests (``build/handoff/REVISION/manifest.txt``, written by
``make handoff``)::

   # revision base
   # commit 1e43863747c8bbcd644371d61961c4cf385e250a
   # sha256 and path, for sha256sum --check in this folder
   61e41238324447bf7317ec80dc1a4b3e5dd3bd04fe38ff14631eea01cfcce4b8  gds/polc_partition.gds
   c8c1936883a1f64008bdfaca823d0605fbec16e570a93919edf700568ef91851  gds/polc_top.gds
   4af33adae320200d5856903292716ea188fff99faea888f6be344a2ac65db0d2  lef/polc_partition.lef
   92ad1cdb88423951775039ccc3135b43a525536eeeedbfab4a8e6354d402f053  lef/polc_top.lef
   e64fbe4632a53afe6f99080824c4768189988a717a4f5034e2f99009e9a2ada6  lib/polc_partition_FF.lib
   6e853906cc36765624da2a9db97d8d39ee49a6b247c7084377306a4e0d7fe29f  lib/polc_partition_SS.lib
   dcd11807b4532e583c9b7a09127bbc6a1948d596d315f0b7aa9720fc110fa3c1  lib/polc_partition_TT.lib
   c654a5cfa1dfb60903156e9c748f9b70b7f02ef50675c5bb32efc68b1f4a328a  lib/polc_top_FF.lib
   6e968dacc213d44d275ccec56ba452a821fc340870e0a9edc4c1c47ab18f35ba  lib/polc_top_SS.lib
   5d440a238d76144e6d4c263aeeef3b7ea7d42fa85bbbf0d571ace42547045f64  lib/polc_top_TT.lib
   e86065c3550775b08bfd1123e08efaf2e719e9891afd494671997d322f5be570  netlist/polc_partition.v
   a18b062aa57fbe8542606b11f4f435d02729555b7ef2d10701f9bde895ce36e5  netlist/polc_partition_pg.v
   bcb7dd4c3ff6ec4a53714c04939ad5f0c9472b683a1caddf85845acbb535c8c4  netlist/polc_top.v
   e005b8c460473ec4b2b216248568e275fe45b8975b0d763d3ae7b020f5e8269d  netlist/polc_top_pg.v
   760f9cb142760645cca54b52f192911b93eacd92d9f49c9232162a00b6cac0e1  sdc/polc_top_func_FF.sdc
   3186e32b37e35a5c1c2942cc0b74ab08ac30ae324d2d51ae24e593c9099d6b68  sdc/polc_top_func_SS.sdc
   8b9be4c5004ec715e7ba7491ee35d64f403ed0907048a413c239c3841456e4a2  sdc/polc_top_func_TT.sdc
   c55908418cdd3e3f9054d3373a2fa2b7f231c8aae1dd7b4a12904964d599fb18  sdc/polc_top_shift_FF.sdc
   245548d892fcce9ef825d709262bad096c40c98abf66d4b4e949808ec2944ca6  sdc/polc_top_shift_SS.sdc
   7edc4ff13f00f0b5fcf379e9abcc9cc24283547b4d6b82cd31e93ab13c280313  sdc/polc_top_shift_TT.sdc
   4046fd94fd2433ae8d7fac3a20e224982a462e1ceed7e123268e057042d9342e  spef/polc_partition_FF.spef
   4046fd94fd2433ae8d7fac3a20e224982a462e1ceed7e123268e057042d9342e  spef/polc_partition_SS.spef
   4046fd94fd2433ae8d7fac3a20e224982a462e1ceed7e123268e057042d9342e  spef/polc_partition_TT.spef
   885d65729d57dfbd6132822aa69811d84d6d18d2af2db15bfd8828e488cfa19a  spef/polc_top_FF.spef
   885d65729d57dfbd6132822aa69811d84d6d18d2af2db15bfd8828e488cfa19a  spef/polc_top_SS.spef
   885d65729d57dfbd6132822aa69811d84d6d18d2af2db15bfd8828e488cfa19a  spef/polc_top_TT.spef

::

   # revision strip
   # commit 1e43863747c8bbcd644371d61961c4cf385e250a
   # sha256 and path, for sha256sum --check in this folder
   8fd739b7f415176a21cb2e677504a8a81a731baee586d278851fd48defae810b  gds/polc_partition.gds
   845adc762099cdf602e93e47e9dd9c10008c33dbb50319aa8f62665e5045e636  gds/polc_top.gds
   204997f004928a6bbab6da2882217a533a04f243ca58dfedbdb0ce8ffb10381b  lef/polc_partition.lef
   1769b0d0c1ed9308ce0003c25b2c018e52509a10feec26d8e302e0b74bb9cc79  lef/polc_top.lef
   b9d944d86e072e2ba95268c2506a5beb3c7624a16f1430ec0edaba50265e96e2  lib/polc_partition_FF.lib
   01416b61863570e9404d1552b904b99fc09d08641ab7efa9dbc0b0d12cd3226b  lib/polc_partition_SS.lib
   a0fe874b96bbf8c3f3447bf6cec2843bba311c6887fc7c44035bf33ea1e77899  lib/polc_partition_TT.lib
   358c49641df3314b455baca88d71aacb0adb799c784241807a38dbb0831b5434  lib/polc_top_FF.lib
   587b5dee0b58cb7ee167877b383d04dfa9fb6de2c4616c47d982e41907bf2f3e  lib/polc_top_SS.lib
   e9964b422c5c70100054b41b20ed36fe1a37d65e0de85829b59a0b602d00d6b9  lib/polc_top_TT.lib
   02cc794865266e2ce63728f1531ce872649a3542b742a868a8c8d566a1f9c0c6  netlist/polc_partition.v
   a0e88511f9379135f682e4fda2166c6ed63a34a408db1c7fbd649e54bbc07402  netlist/polc_partition_pg.v
   9c51ec221bb63ec0928af8511ddcdd060b0f9170ec62adc119255192befb4759  netlist/polc_top.v
   4549d154f990f275e724dfd1513f7bd533991a811066461b24df873913c2975b  netlist/polc_top_pg.v
   e76ea08c098d8993c08361114777febbfc54e9926bee1f754b80e2ff0be486b0  sdc/polc_top_func_FF.sdc
   8e258a326ca3775eaacab91be13006e7fb0f8a62f738ce3b11193a42443e4562  sdc/polc_top_func_SS.sdc
   fbe6c89c33ad29b117759832ebc554c03a6f9f2593b0fdc4dbd1664a354cc73b  sdc/polc_top_func_TT.sdc
   80937317fbd6a3b70554a332e15c958de4761fce9d4b022dd994d42329dbd031  sdc/polc_top_shift_FF.sdc
   7b11d1ff951246e02188f03e1d7a03f754e2cb46731852a5cfc36980e7cd4279  sdc/polc_top_shift_SS.sdc
   354c1c330fd4825399fcd65d1c0a9a2c3f74394c6b4dab77de51085e7b3a5652  sdc/polc_top_shift_TT.sdc
   6d416b292b882908eba67170f8805bfb0d274530eb6d732b86b226de0eb01d09  spef/polc_partition_FF.spef
   6d416b292b882908eba67170f8805bfb0d274530eb6d732b86b226de0eb01d09  spef/polc_partition_SS.spef
   6d416b292b882908eba67170f8805bfb0d274530eb6d732b86b226de0eb01d09  spef/polc_partition_TT.spef
   23a7180ae0aac28c6b35c4d1ead10a14159125cbf1187d1ac65a79dcbff39707  spef/polc_top_FF.spef
   23a7180ae0aac28c6b35c4d1ead10a14159125cbf1187d1ac65a79dcbff39707  spef/polc_top_SS.spef
   23a7180ae0aac28c6b35c4d1ead10a14159125cbf1187d1ac65a79dcbff39707  spef/polc_top_TT.spef

The three SPEF files of each level share one checksum because the router's
extraction has one set of rules for the kit; the Liberty views and SDC
differ by corner.

Power breakdown
---------------

Sign-off's ``macro_power_mw`` of the base top, 418.9 mW, had been read in
the integration notes as about 419 mW of SRAM power. It holds the four
partitions at 91.8 mW each, 34.7 mW from the top's nine SRAMs' Liberty views
and 17 mW of the specification's figures, which sign-off adds to each SRAM
on top of its view. The partitions' 91.8 mW likewise holds 40.2 mW from
their 13 SRAMs' views and 37 mW of added figures.

``make power-breakdown``, added after the release, reads the kept files of
this run (final netlist, typical parasitics, workload activity and the
run's macro views) and splits each level's power with OpenSTA's
``report_power``. It was run with ``PARTITION_SIGNOFF_OUT`` and
``TOP_SIGNOFF_OUT`` set to this run's sign-off folders of each revision.
Every group total that it prints equals sign-off's figure to within 0.001
mW. The base's lines, the partition's first:

::

   power_breakdown: 30105 cells, 0 pins without workload activity
   power_breakdown: clock internal 1.8554 switching 2.1640 leakage 0.0101 total 4.0295 mW
   power_breakdown: sequential internal 6.2408 switching 0.5115 leakage 0.0038 total 6.7562 mW
   power_breakdown: combinational internal 1.3398 switching 2.4148 leakage 0.0286 total 3.7833 mW
   power_breakdown: macro internal 38.4725 switching 0.0973 leakage 1.6757 total 40.2455 mW

   power_breakdown: 29393 cells, 0 pins without workload activity
   power_breakdown: clock internal 1.3770 switching 1.2819 leakage 0.0238 total 2.6828 mW
   power_breakdown: sequential internal 2.7195 switching 0.2072 leakage 0.0037 total 2.9304 mW
   power_breakdown: combinational internal 1.1313 switching 3.5479 leakage 0.0621 total 4.7412 mW
   power_breakdown: macro internal 33.1299 switching 0.3725 leakage 1.1601 total 34.6625 mW

The integration notes give the breakdown of both revisions (section
"Power"). Of the base's 429.3 mW, 165.0 mW are the added figures, so the same
run without them gives 264.3 mW.

Not run or not checked
----------------------

- The partition bench's mutant figures at the release (29 of 30 and 17 of
  20 in the clean run) are not judged there, by design of the release bars.
- The equivalence of the routed netlists with the RTL rests on the sign-off
  command's equiv and rtl checks, which passed at all four configurations;
  the project's own equivalence run covers only the partition's placed
  netlist, in CI.
- The hold buffers of the final layouts were not counted again; the layouts
  are those of the clean run, whose counts the README gives.
- Continuous integration (``make ci`` through ``.ci/run``, on a clean clone
  with an empty home folder) ran at 791c25b, two commits after the release,
  which add the timing probe in ``tools/`` and documents: 11 passed, 0
  failed, in 1,266 s. It was not run at 1e43863 itself.
- No run tells whether the SRAMs' Liberty power or the specification's
  figure is the better estimate. Sign-off's power and IR figures were not
  rerun without the added figures, and the 264.3 mW above is the
  difference of the reported figures.
