Partition reset exit
====================

``polc_partition`` registers ``rst_core_n`` once more (``reset <=
!rst_core_n``) and resets its input registers from that register. At the
first rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high,
``reset`` is still high, so the valids and pulses sampled there are cleared.
The interface specification did not say so. Its section Partition ports now
states that a partition takes transfers from the second such edge on, and
that a transfer sampled at the first edge or while ``rst_core_n`` is low is
dropped.

The holding registers of ``down_kind``, ``down_addr``, ``down_data`` and
``bcast_data`` have no reset and load a dropped transfer's values. This was
checked in the RTL and found harmless. The prediction unit reads
``down_data`` outside a valid beat only for a pending beat, and the pending
flag is reset. Coefficient writes are gated by the registered valid, and the
broadcast queue pushes only on the registered ``bcast_valid``. The next
transfer that is taken loads the registers again.

Partition bench
---------------

The partition bench's monitor now takes no inputs at the first edge after a
release. The new run ``+test=release +seed=5`` offers a residual beat and a
drain together at that edge, waits for the zeroing and 64 cycles more, and
requires that no POL slope and no sum pair came. It then sends another beat
and drain, which must return that beat's slopes and pair 0. After a second
reset it offers the same pair one cycle later, at the second edge, and
requires eight POL slopes (on zero predictions) and one pair. The run is in
``make bench-partition`` and in the extra bench of both partition sign-off
configurations.

::

   [      18.7 ns] release: residual beat 0 and a drain at the first edge after the release, both to be dropped
   [     150.5 ns] release: residual beat 0 and a drain after the zeroing, to return the new beat's slopes and pair 0
   [     177.8 ns] release: residual beat 0 and a drain at the second edge after the release, both to be taken
   [     305.1 ns] release: all checks passed: 2 residual beats, 0 R passes, 0 prediction passes, 1 sum pairs
   BENCH PASS

Each check was run once against a bad input, from scratch copies that were
not committed.

.. list-table::
   :header-rows: 1

   * - Scratch change
     - What the run printed
   * - Bench, the transfer that must be taken moved to the first edge
     - ``ERROR release: no POL slope within 143 cycles of its residual beat``, BENCH FAIL
   * - Bench, the transfer that must be dropped moved to the second edge
     - ``ERROR release: the transfer at the first edge after the release gave 8 POL slopes and 1 sum pairs``, BENCH FAIL
   * - RTL, input registers reset from ``rst_core_n`` directly
     - ``ERROR release: sum_valid with no drain pending (0 drains, 0 pairs)``, eight ``pol_valid with no residual beat pending`` and the first-edge error, 10 errors, BENCH FAIL
   * - Bench, a residual beat and a drain at the first edge at which ``rst_core_n`` is sampled low (the edge of entry)
     - ``after the release: 0 POL slopes, 0 sum pairs``, BENCH PASS, so these are dropped as well

Top level
---------

A monitor in a scratch copy of the main bench watched the four partitions'
``rst_core_n`` and their five valids and pulses inside ``polc_top``. It
failed the run whenever one of them was high at an edge whose previous edge
had sampled ``rst_core_n`` low. On the RTL it passed all eleven runs of
``make bench`` and the four-state run ``+test=xcheck``, 35 releases of the
core reset in all, 21 of them in ``+test=resets``. With a drain forced on
``u_partition_2`` before the first edge after each release, every one of the
twelve runs failed, for example:

::

   [      23.7 ns] ERROR resets: partition 2 offered a transfer at the first edge after its reset (down, bcast, R pass start, prediction pass start, drain: 00001)
   BENCH FAIL

The sign-off's design check forbids a bench that reaches inside the design,
and with the monitor in ``tb/polc_tb.sv`` it failed:

::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 24 places where the bench reaches inside the design: tb/polc_tb.sv:249 dut.u_partition_3, ...

The check therefore stands in a file of its own,
``tb/polc_partition_entry_monitor.sv``, which ``make bench`` compiles with the
main bench and binds into every partition instance, and which sign-off's
bench leaves out. It stops the run with ``$fatal`` when a partition's
``down_valid``, ``bcast_valid``, ``ctl_rpass_start``, ``ctl_ppass_start`` or
``ctl_drain`` is high at an edge after one that sampled its ``rst_core_n``
low. A transfer at the edge where a reset begins is cut by that reset with
everything else in flight, so the monitor passes it. ``make bench`` passed
all eleven runs with the monitor bound in, and CI runs ``make bench``. On a
scratch copy of the RTL that ORs a pulse at the first edge after each release
into ``u_partition_2``'s ``ctl_drain``, both runs tried failed:

::

   %Fatal: polc_partition_entry_monitor.sv:20: Assertion failed in polc_tb.dut.u_partition_2.u_entry_monitor: ERROR polc_tb.dut.u_partition_2.u_entry_monitor: transfer offered at the first edge after its reset (down, bcast, R pass start, prediction pass start, drain: 00001)

The sign-off runs themselves don't carry this check.

Results
-------

Sign-off runs with ``--only lock,design,bench,coverage,mutants`` on the
base configurations, of ``polc_partition`` at commit 55e1d78 and of
``polc_top`` at c1ee080, which differ only in the interface specification.
The lock check is not applicable, since no lock file is present.

.. list-table::
   :header-rows: 1

   * - Figure
     - At the release
     - After
   * - Partition bench runs, all passing
     - 4
     - 5
   * - ``polc_partition`` lines and branches covered
     - 100% and 100%
     - 100% (378 of 378) and 100% (181 of 181)
   * - ``polc_partition`` mutants, default draw, all modules and control
     - 29 of 30 and 17 of 20 (27 and 16 by the main bench alone)
     - 29 of 30 and 17 of 20 (90.0% and 80.0% by the main bench alone)
   * - ``polc_top`` lines and branches covered
     - 99.5% and 98.9%
     - 99.503% (1,201 of 1,207) and 98.944% (562 of 568)
   * - ``polc_top`` mutants, default draw, all modules and control
     - 30 of 30 and 16 of 20
     - 30 of 30 and 16 of 20

The release run caught no mutant of the default draw that another run had
not caught first. It does not exercise ``ctl_rpass_start``,
``ctl_ppass_start`` or ``bcast_valid`` at the first edge, since a dropped
pass start shows at the outputs only through a whole pass. These three share
the reset branch of ``down_valid`` and ``ctl_drain`` in the RTL. The strip
configurations, the second mutant draw and the gate-level runs were not run.
