First change after release: STATUS fields 14 and 15 as an ECO
===============================================================

Release 1.1 adds STATUS fields 14 (``commands_saturated``) and 15
(``latency_max``) to both revisions' released top layouts, without a rebuild.
The released RTL, scripts and layouts stay as they are, and ``make`` still
rebuilds release 1.0's databases. Everything that the change adds lives in
``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``eco/rtl.patch``
     - The RTL change: the clip count in the integrator, the new
       ``polc_latency_monitor``, the two fields in the decoder and the
       command output
   * - ``eco/model.patch``, ``eco/bench.patch``
     - The reference model's field 14 and the bench's checks of both fields
       (run record "STATUS fields 14 and 15 in the testbench")
   * - ``eco/eco.mk``
     - ``make eco-source`` applies the patches to a copy in
       ``build/eco/source``, ``make eco-synth`` synthesizes the patched top,
       ``make eco-reference`` writes the equivalence reference and ``make
       eco-top`` runs the ECO on a revision's released top
   * - ``eco/eco_edits.py``
     - Works out the netlist edits from the patched top's netlist and the
       released netlist
   * - ``eco/eco_top.tcl``, ``eco/settings.tcl``
     - The ECO step on the released ``6_final.odb``
   * - ``eco/eco_synth.tcl``
     - The same edits on the released synthesized netlist, as the
       equivalence reference

Unless a line says otherwise, every figure below comes from the ECO built by
``make eco-top`` at ``THREADS=4`` on the released layouts of commit 1e43863,
which the development build reproduces byte for byte, and from whole sign-off
runs of ``signoff/polc_top_eco1.toml`` and ``signoff/polc_top_strip_eco1.toml``
with ``--record`` on those layouts, at commit 9d5b760 with the size goals
added.

The edits
---------

Synthesis of the patched RTL keeps every register name of the release, so
the 104 registers that it adds are those whose names the released netlist
lacks. ``eco_edits.py`` copies each one's fan-in cone from the patched
netlist back to the released registers that launch into it, 321 cells, and
checks that the new registers reach no released register but bits 127 to 96
of the command output's output and skid registers. Those bits were 0 in the
STATUS reply's second payload beat, so each D pin gets an AND-OR that adds the
snapshot bit in that beat, selected by 8 cells built from the command output's
state registers and the integrator's beat tag. No released gate is removed or
changed.

.. list-table:: Edits, the same in both revisions
   :header-rows: 1

   * - Part
     - Count
   * - New registers
     - 104
   * - Cells of their cones
     - 321
   * - Cells for the second payload beat
     - 104
   * - Cells added before repair
     - 529
   * - Released registers with a new D net
     - 64
   * - Released nets with new loads (launching registers' outputs or their
       buffered copies)
     - 122

A new load goes on the buffered copy of its net nearest to it, but never
after a hold buffer, which delays its copy on purpose.

The ECO step
------------

``eco_top.tcl`` reads the released ``6_final.odb`` and its SPEF, removes the
fillers and applies the edits inside an incremental global route. It places
each new cell at the centre of what it connects to and legalizes the new
cells with every released cell locked, so no released cell moves. Each new
register then takes an existing leaf of its clock: the snapshot bits the
snapshot gate's leaf, the clip flags their slices' leaves, and the counter
and the latency monitor the leaf within 40 um whose arrival lies nearest the
mean arrival at the released registers that launch into their group. Repair
then works on the new cells and nets and on the released nets that gained
loads, with every other released cell and net held by ``dont_touch``. The
nets whose pins changed lose their wires, the incremental global route ends,
the detailed router routes them, and the rows are filled again.

.. list-table:: The ECO step, router's timer on its own extraction
   :header-rows: 1

   * - Figure
     - Base, released
     - Base, ECO
     - Strip, released
     - Strip, ECO
   * - Setup, SS
     - +14.1 ps
     - +7.4 ps
     - +30.0 ps
     - +24.3 ps
   * - Hold, FF
     - +8.9 ps
     - +9.0 ps
     - +7.5 ps
     - +7.5 ps
   * - ``clk_core`` top registers, SS
     - 439.8 to 474.9 ps
     - 440.4 to 475.2 ps
     - 415.1 to 445.9 ps
     - 415.1 to 453.5 ps
   * - Nets routed
     - 
     - 680
     - 
     - 684
   * - Router violations
     - 
     - 0
     - 
     - 0
   * - Run time
     - 
     - about 2 minutes
     - 
     - about 2 minutes

The base's worst ECO path runs from ``next_state[31]`` of the low update
datapath through the clip comparison, the count of the beat's clipped
commands and the 16-bit add into ``commands_saturated[14]``.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and fix
   * - New loads on any buffered copy of a launching net
     - SS setup -59.9 ps
     - The nearest copy of ``next_state[19]`` came after five hold buffers
       (185 ps). Copies after hold buffers are passed over.
   * - Cells of the payload beat named like their nets
     - Sign-off's netlist reader stopped (a cell named like a signal)
     - The select cells take the prefix ``eco1_g_``.
   * - Each new register on the leaf nearest it
     - SS setup -13.7 ps, from ``oldest_age[0]`` to ``oldest_age[14]``
     - The two leaves arrived 51 ps apart. The counter and the latency
       monitor now take the leaf whose arrival matches their launching
       registers.
   * - Leaf arrivals read before the released SPEF was loaded
     - Arrivals about 120 ps early, SS setup -10.7 ps
     - The step reads the released SPEF first.
   * - Leaves matched to the latest launching arrival
     - SS setup -57.6 ps, between latency monitor registers
     - The latest arrival drew the group onto leaves far apart in arrival;
       the mean over the group's launching registers serves better.
   * - Synthesis of the patched RTL as the equivalence reference
     - Sign-off's equivalence left 192 registers undecided, all of
       ``u_covariance.u_datapath.product_0``
     - The patched synthesis maps the covariance multipliers anew (467 cells
       in one product bit's cone against 453), even with the latency monitor
       instantiated last or the integrator left as released, and two
       multiplier structures can't be paired. The reference is now the
       released synthesized netlist with the same edits, whose new cones
       come from the patched synthesis. Sign-off's rtl check compares the ECO
       netlists with the patched RTL itself.
