Idle and full-load power over whole windows
===========================================

``make idle-power`` used to measure power on 1 us in the middle of each window of the workload test, because the
dump of a whole full-load window was thought too large. It now counts the activity of every net over both whole
windows. Both ways ran on the same routed layout at ``MAC_CELLS`` = 14 after its timing ECO (die 379.188 x 254.340
um, 126,995 cells without fill and taps), with its extracted parasitics, the same bench and RTL, at commit 4f314b4
with local changes. The run with whole windows is power_windows_mac14. All tool runs used four threads.

Cause and fix
-------------

The full-load window is 29.2 us long at 14 cells and about 58.5 us at 7. Its net-level dump is about 6 GB at 14
cells, where the 1 us dump was 230 MB. At the rate of the old Python reader (a minute for the 1 us dump), it would
have taken about half an hour to read. Two ways of counting inside the simulator were tried first and were far
slower than a dump. The simulator's own SAIF writer took 10.5 minutes and 8.0 GB for the full-load window alone, and
a generated module with one process per net had not left the full-load window after 30 minutes.

The bench now dumps both whole windows into a named pipe, and a small C counter (``tests/power/toggle_count.c``)
reads the pipe as it is written and keeps, for each net bit, its toggles and its high and low time within each
segment between ``$dumpvars`` or ``$dumpon`` and ``$dumpoff``. The dump never reaches the disk. On the 1 us dump of
the old run, the counter gave the same counts as the old Python reader, and the SAIF files written from them were
identical byte for byte. The RTL run that gives the window times is now built at ``MAC_CELLS`` and the bench is told
the size, and the report fails unless the gate-level run prints the same windows as the RTL run::

    windows: full window 3302 to 32542 ns
    windows: idle window 33182 to 36181 ns
    toggle count: segment 0, 3302000 to 32542000 ps, written to .../full.toggles
    toggle count: segment 1, 33182000 to 36181000 ps, written to .../idle.toggles
    activity: full window 3302 to 32542 ns, 139168 nets, 1291292432 toggles, 494107 of 494107 pins written ...
    activity: idle window 33182 to 36181 ns, 139168 nets, 1359743 toggles, 494107 of 494107 pins written ...

Before and after
----------------

==============================  ====================  ====================
figure                          1 us windows          whole windows
==============================  ====================  ====================
full-load window counted (ns)   17,422 to 18,422      3,302 to 32,542
idle window counted (ns)        34,181 to 35,181      33,182 to 36,181
full-load toggles per ns        44,992                44,163
idle toggles per ns             453                   453
full load, standard cells (mW)  89.863                88.579
idle, standard cells (mW)       4.863                 4.863
idle over full load             5.41%                 5.49%
annotated pins, each window     99.997%               99.997%
run time                        5 min 26 s            5 min 19 s
peak memory                     3.9 GB                3.7 GB
dump on disk                    230 MB                none
==============================  ====================  ====================

The run time of the old way is that of a run alone on the machine, with the bench one change older, and the run on
the same bench took 6 min 29 s beside other runs. The middle microsecond of the full-load window toggles 1.9% more
than the window's mean, and the idle window is periodic, so its figure does not change. The whole windows split as
follows (mW):

==============  =============  ==========  =============  =======  ======
window          clock network  sequential  combinational  leakage  total
==============  =============  ==========  =============  =======  ======
full load       15.481         31.528      41.329         0.240    88.579
idle            2.791          1.701       0.000          0.371    4.863
==============  =============  ==========  =============  =======  ======

Faulty inputs
-------------

With ``POWER_LIMIT=5``, below the measured figure, the same layout failed and make stopped with exit code 2::

    idle / full load  5.49%  (limit 5%)
    IDLE POWER FAIL: idle power is 5.49% of full load, over the 5% limit

A copy of the layout had the test enables of the 86 clock gates of the multiplier stages and delay chains moved from
the scan enable tree to ``rst_core_n``, which is high after reset, so that those gates stay open. The gate-level
workload then read wrong results (``BENCH FAIL: 59 errors``, first ``result 20 reads 0000200f, expected 000022a3``),
and the check stopped with ``idle-power: FAIL, gate-level workload``. With the remaining steps taken by hand, that
copy draws 27.32 mW at idle against 97.32 mW at full load (28.07%), so the check would have failed the limit as
well. With all 273 gates open, configuration reads already failed, the bench stopped inside the idle window, and the
counter failed too::

    BENCH FAIL: more than 60 errors, stopped in idle
    toggle count: FAIL, the dump ends inside a segment
    idle-power: FAIL, gate-level workload

A simulator that stops before it opens the dump leaves the counter waiting on the pipe. The recipe then writes
nothing into the pipe, so that the counter sees its end and fails. An invalid seed (``POWER_SEED=x``) made the
simulator stop at once, and the check ended after 25 seconds with no process left behind::

    toggle count: FAIL, .../activity.vcd gives no timescale
    idle-power: FAIL, gate-level workload

Run time at 7 cells
-------------------

A trial run, power_windows_mac7_trial, took a routed layout at 7 cells (die 363.528 x 243.540 um) that was not yet
the one to be signed off. Its full-load window of 58.5 us went through the pipe, and the run took 5 min 54 s and
2.9 GB, with 104,041 nets counted. Its figures are not recorded here.

Not checked
-----------

The fall-back to parasitics estimated from placement, with ``POWER_SPEF`` empty, was not run again.
