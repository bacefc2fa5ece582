Hand-off views of both revisions
================================

The east neighbour (mirror drive) and the north neighbour (host interface)
take Rosestone-POLC by its views, and chip integration balances its eight
channels by the block's clock figures. ``make handoff`` builds those views for
both floorplan revisions, and ``make handoff REVISION=strip`` (or ``base``) builds
one. Nothing under ``build/handoff/`` is committed.

The figures below come from ``make handoff THREADS=4`` and ``make
handoff-clock-tree`` with the scripts of commit 565c52a, on the base and strip
layouts of the signed-off runs at f9cb9f8. The manifests name 4255d38, the
commit checked out during that run, which changes only this record. No flow
script has changed since f9cb9f8, so the layouts in ``build/pnr`` were marked
current with ``make -t finish-partition views-partition finish-top`` for each
revision instead of being rebuilt. A
run from an empty ``build/handoff`` at f1271c1, which still kept the two
clocks' crossing exceptions in the SDC, gave byte-identical views and
parasitics and the same comparison and clock logs.

What make handoff builds
------------------------

Each revision gets a folder ``build/handoff/REVISION/`` with 26 files and a
manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/polc_top.gds``, ``gds/polc_partition.gds``
     - The flow's final GDS of each level, the top's with the four
       partitions merged in
   * - ``lef/polc_top.lef``
     - The top's abstract, with its 285 signal pins and its VDD and VSS
       straps as placed on M6 and M7, and M1 to M7 blocked over the die
   * - ``lef/polc_partition.lef``
     - The partition's abstract that the top was built with
   * - ``lib/polc_top_SS.lib``, ``_TT``, ``_FF``
     - The top's timing model, written from the flat design of both levels
       in the functional mode
   * - ``lib/polc_partition_SS.lib``, ``_TT``, ``_FF``
     - The partition's timing views that the top was built with
   * - ``netlist/LEVEL.v``, ``netlist/LEVEL_pg.v``
     - The final netlist of each level, plain (without taps and fillers)
       and with supply pins (every cell)
   * - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of each level
   * - ``sdc/polc_top_MODE_CORNER.sdc``
     - The top's clocks and port budgets in the func and shift modes at each
       corner, as an integrator loads them
   * - ``manifest.txt``
     - The revision, the commit and each file's sha256, in the form that
       ``sha256sum --check`` reads in that folder

Every timing view is written in a session of its own with one corner loaded,
from constraints without ``set_driving_cell``. The top's model comes from both
levels' netlists and parasitics read as the flat timing check reads them, so
it carries the clock latency and port arcs of flat timing across the
hierarchy. The partition's views are the flow's, and they still give about
25 ps less clock latency inside the partition than flat timing does.

The parasitics are extracted again from each level's final database with the
kit's extraction rules. Those rules hold a single model, so the kit has no
RC corners, and the three SPEF files of a level are the same extraction under
three names. The plain netlists are byte-identical to the flow's ``6_final.v``.
The partition's SPEF has the flow's total capacitance on every net. The top's
differs from the flow's ``6_final.spef`` on about 1,000 of some 35,000 nets, by
at most 0.8% (base) and 1.0% (strip).

Port budgets at the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count each port budget from a register near the
mean clock arrival, which names a pin inside the block. In the hand-off SDC
each delay counts from the clock edge at the block's port. The early or late
arrival at that register, as the check uses it, is added to each input delay
and taken off each output delay. Since the arrival changes with the corner,
each mode gets one SDC per corner. The derates, the lists of SRAM cells, the
driving cell and the exceptions between ``clk_link`` and ``clk_core``, which
cover the crossings inside the block, are left out. The bounds on the raw
resets stay, since they name only ports.

Both forms were timed flat by hand on the files of that run. Inputs give the
same slack under both forms of the budgets. Outputs come out 6 to 41 ps more
pessimistic at the parent, because the project's form gets clock
reconvergence credit between the output register and the reference register,
which a parent can't have. The largest loss is in the strip revision at SS,
where the reference register of ``clk_core`` sits in ``u_integrator`` beside
the command outputs.

.. list-table:: Output slack lost by moving the budgets to the port, flat timing, functional mode
   :header-rows: 1

   * - Revision, corner
     - ``cmd_`` outputs
     - ``link_ready``
     - ``scan_out``
   * - base SS
     - 8.4 ps
     - 9.6 ps
     - 8.4 to 14.3 ps
   * - base FF
     - 6.0 ps
     - 6.0 ps
     - 6.0 to 38.6 ps
   * - strip SS
     - 33.0 to 40.6 ps
     - 17.3 to 20.3 ps
     - 8.5 to 36.2 ps
   * - strip FF
     - 6.0 ps
     - 6.0 ps
     - 6.0 to 10.2 ps

The top's model against flat timing
-----------------------------------

``checks/view_ports.tcl`` times the top's ports twice at each corner under the
hand-off SDC of the functional mode. The flat side reads both levels with
every derate of the project's constraints. The model side wraps the top's
Liberty in a netlist of its ports and applies the 5% derates on cell and net
delay, which is what you must do at the parent too. The model's delay arcs
and clock tree paths are written without the on-chip variation derates,
while its setup and hold arcs already hold them. ``checks/compare_views.py``
then compares each port's worst setup and hold slack and each clock's
earliest and latest register, and fails on any difference over 5 ps. ``make
handoff`` writes the manifest only after all three corners pass.

The two raw resets are not compared. Their bound is a maximum delay that
ignores clock latency, and the model's recovery arc counts the latency in, so
the model shows 100 to 150 ps more slack on ``rst_core_n`` and ``rst_link_n``
than flat timing. Their flat setup slack is at least 480.9 ps
(``rst_core_n``, base, SS), so take the resets' figures from flat timing, not
from the model.

.. list-table:: Largest difference between model and flat timing
   :header-rows: 1

   * - Revision
     - Corner
     - Port slack
     - Clock latency
     - Result
   * - base
     - SS
     - 0.8 ps (``scan_out``)
     - 0.0 ps
     - pass
   * - base
     - TT
     - 0.8 ps (``scan_out``)
     - 0.0 ps
     - pass
   * - base
     - FF
     - 0.7 ps (``cmd_data``)
     - 0.0 ps
     - pass
   * - strip
     - SS
     - 0.8 ps (``scan_out``)
     - 0.0 ps
     - pass
   * - strip
     - TT
     - 1.0 ps (``scan_out``)
     - 0.0 ps
     - pass
   * - strip
     - FF
     - 0.6 ps (``cmd_data``, ``scan_out``)
     - 0.0 ps
     - pass

A view from the wrong corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the comparison fail, the model side was run by hand on the files of
that run with the base SS model under the FF budgets, and compared with flat
timing at FF::

    compare_views: group        dir    ports setup flat    model  hold flat    model largest diff
    compare_views: cmd_data     output   128      292.3     20.2       58.6    268.2        281.8
    compare_views: cmd_ready    input      1      265.9    296.3       52.6    -64.5        117.0
    compare_views: link_data    input    128      486.7    430.5       24.3    -17.2         56.3
    compare_views: scan_out     output     8      281.5    -25.1       62.0    297.2        335.4
    compare_views: base FF flat against the SS view clk_core latest register flat 356.6 ps, model 508.0 ps, difference 151.4 ps
    compare_views: base FF flat against the SS view FAIL, 507 differences over 5.0 ps

Figures for integration
-----------------------

The tables below are from the layouts of f9cb9f8. ``make handoff`` on the
clean checkout of 5da1942, whose layouts have the partition's new clock tree
and the top's chains stitched by clock gate, passed the comparison at SS, TT
and FF in both revisions, again within 1 ps on every port group, and the
integration notes give its figures.


The insertion delay and skew of ``clk_core`` are those of the project's clock
tree check, from the clock port with its driving cell, without derates, over
every register and SRAM clock pin of both levels. They are measured on the
hand-off's parasitics, which are the router's extraction, because these
layouts have no sign-off run in ``build/``. Sign-off's own parasitics give far
later figures on the same base layout, 582.9 ps and 91.9 ps of skew at SS in
the clean run of the README's results, against 498.7 ps and 69.0 ps here. The
record of the partition's clock trunk traces part of such a gap to sign-off
reading the trunk's wide wires at their normal width. Take the balancing
figures from a sign-off run once the layouts are rebuilt.

The model's clock latency is what the top's Liberty carries, from an undriven
clock port with the 5% derates applied. Port slacks are flat timing under the
hand-off SDC, worst over each group, in the functional mode.

.. list-table:: Clock figures, functional mode
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk_core`` insertion, earliest to latest register
     - ``clk_core`` skew
     - ``clk_core`` in the model, earliest to latest
     - ``clk_link`` in the model, earliest to latest
   * - base
     - SS
     - 429.7 to 498.7 ps
     - 69.0 ps
     - 384.3 to 508.0 ps
     - 149.8 to 172.9 ps
   * - base
     - TT
     - 344.7 to 397.0 ps
     - 52.3 ps
     - 311.2 to 406.5 ps
     - 117.1 to 135.6 ps
   * - base
     - FF
     - 298.5 to 346.5 ps
     - 48.1 ps
     - 271.2 to 356.6 ps
     - 100.0 to 116.3 ps
   * - strip
     - SS
     - 423.9 to 503.8 ps
     - 79.9 ps
     - 381.9 to 513.3 ps
     - 150.3 to 172.7 ps
   * - strip
     - TT
     - 342.2 to 399.4 ps
     - 57.2 ps
     - 310.2 to 409.0 ps
     - 116.4 to 134.7 ps
   * - strip
     - FF
     - 299.4 to 348.9 ps
     - 49.5 ps
     - 272.3 to 359.1 ps
     - 98.3 to 115.4 ps

.. list-table:: Worst setup and hold slack by port group, flat timing under the hand-off SDC
   :header-rows: 1

   * - Revision
     - Corner
     - ``link_data``, ``link_type``, ``link_valid``
     - ``link_ready``
     - ``cmd_ready``
     - ``cmd_data``, ``cmd_type``, ``cmd_valid``
     - ``scan_in``
     - ``scan_out``
   * - base
     - SS
     - +341.6 / +32.2 ps
     - +174.7 / +340.2 ps
     - +148.7 / +68.3 ps
     - +153.4 / +120.9 ps
     - +68.3 / +14.4 ps
     - +108.0 / +150.1 ps
   * - base
     - TT
     - +428.4 / +29.6 ps
     - +316.2 / +247.6 ps
     - +222.9 / +56.4 ps
     - +241.7 / +80.4 ps
     - +182.9 / +16.1 ps
     - +223.7 / +92.7 ps
   * - base
     - FF
     - +475.8 / +24.3 ps
     - +393.5 / +194.8 ps
     - +265.9 / +52.6 ps
     - +292.3 / +58.6 ps
     - +245.5 / +16.7 ps
     - +281.5 / +62.0 ps
   * - strip
     - SS
     - +383.9 / +34.0 ps
     - +350.2 / +189.2 ps
     - +146.1 / +72.3 ps
     - +180.2 / +113.6 ps
     - +88.2 / +4.3 ps
     - +93.2 / +175.8 ps
   * - strip
     - TT
     - +452.2 / +31.4 ps
     - +431.8 / +145.8 ps
     - +222.6 / +60.9 ps
     - +268.0 / +78.3 ps
     - +199.7 / +7.3 ps
     - +203.3 / +111.6 ps
   * - strip
     - FF
     - +490.9 / +26.6 ps
     - +475.7 / +121.2 ps
     - +264.6 / +54.7 ps
     - +314.9 / +57.2 ps
     - +255.0 / +7.8 ps
     - +264.0 / +72.2 ps

Not checked
-----------

- The sign-off command was not run on these layouts or on the hand-off
  files, and the clock figures above are not sign-off's.
- The shift-mode SDC files were written but not timed against a model, since
  the top's model is written in the functional mode only.
- The partition's views were not compared with flat timing.
- The top's abstract was not checked against its GDS, and the netlists with
  supply pins were not simulated or compared with the layout.
- The model's tables were compared at an undriven clock port, undriven inputs
  and a 10 fF load only, not over their whole range.
- The model was compared only with the project's 5% derates applied at the
  parent. Its check arcs hold those derates whatever the parent applies.
- Hold at the ``scan_in`` ports of the strip revision keeps only 4.3 ps at SS
  and 7.3 ps at TT under the hand-off SDC.
