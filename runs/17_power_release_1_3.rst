Release 1.3's power by kind, by unit and by workload window
============================================================

Before any RTL change for release 2.0, release 1.3's power was read from
the layouts and sign-off runs of run 16 (the clean ``make signoff`` of
a42ad44) and measured again over three windows of the workload. Nothing
of the power check's settings differs from the release configurations
but the window.

What was run
------------

* ``scripts/power_breakdown.py`` on the whole runs of ``bcr_lane_spare``
  and ``bcr_top_metal`` (the top with ``--partition-run`` on the partition's
  run), which ``make power-tables`` now repeats.
* Six side runs of the power check, ``signoff run CONFIG --only power -j 4
  --out FOLDER``, each configuration holding only ``include`` of the
  release configuration and ``[power]`` with ``from_ns`` and ``to_ns``.
  ``make power-windows`` writes those configurations and runs them. Each
  run builds its own layout export, parasitics and activity simulation in
  its folder, took 3.5 to 7 minutes, and ended with its power check
  passing (SIGNOFF PARTIAL, since only power ran).
* The windows came from a cycle log of the workload run
  (``tests/run_workload_slots.sh``, which also counts the slots), whose
  finish time (2,224.17 ns) and idle words are those of the sign-off's
  bench run.

Results
-------

::

   bcr_lane_spare            whole   start-up  burst   tail
   power_mw                  18.137  11.043    20.445  10.482
   bcr_top_metal
   power_mw                  180.656 175.864   182.000 176.466

   workload slots: window   from ns   to ns  slots  no word written  no word read  neither
     startup                   0.0    169.3    189              189           189      189
     burst                   169.3   1892.0   1938              134           134       19
     tail                   1892.0   2224.2    374              374           374      374
     whole run: 2501 slots, 1804 carry a word, 697 (27.9%) carry none

The energies of the three windows add up to the whole run's within 0.6%
at the partition (40.57 against 40.34 nJ) and 0.03% at the block. The
tables by kind and by unit are in the specification (Power, Where the
power goes). The units of each table add up to the run's ``power_mw`` to
within 0.000001 mW.

Two findings shape the recovery plan. The top's power check counts every
partition at the 18.14 mW of the partition's own whole run, also in a
window, so a window of the block must be read with the partition's run of
the same window (147.5, 191.2 and 145.9 mW). The SRAMs' 97.7 mW is their
clock pins' Liberty power (6.05 mW each) and the limits' fixed 48 mW, so
only the clock pins can be gated down.

What was not checked
--------------------

The savings of the recovery plan are estimates: 85% of a unit's idle power
taken as stopped by its gate, leaf buffers of a gated branch stopped with
it, 2 uW a gate. No gated netlist had been built. Glitch power is not in
the check, whose activity comes from a simulation without cell delays.
