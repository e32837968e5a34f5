Power
=====

``montargis_icp`` draws most of its power in the standard cells of the datapath while a frame streams in, and
little once the frame is done, because every pipeline stage stops its own clock when no valid data enters it (see
:doc:`specification`, Clocks and resets). The requirement is that standard-cell power at idle, with the clock
running and no points, is at most 15% of standard-cell power at full load. Both figures are taken at TT from the
gate-level activity of the workload test. The twelve SRAMs are counted apart at 3 mW each, the figure that the
power grid is sized for in :doc:`specification`, Power grid.

Measuring power
---------------

``make idle-power`` measures both figures on a routed layout and fails if the requirement is not met. It runs these
steps:

1. The netlist of the layout is written with plain instance and net names, and simulation models of its cells are
   made from the kit's TT Liberty.
2. The workload test runs on the RTL, built at ``MAC_CELLS``, and prints the start and end of its full-load and idle
   windows.
3. The workload runs again on the layout's netlist, from a random two-state start, without delays. The toggles and
   the high and low time of every net are counted over each whole window.
4. The counts become the activity of every connected pin, one SAIF file per window.
5. OpenROAD reads the layout, the functional constraints, the extracted parasitics and the TT libraries, annotates
   each window's activity and reports its power.
6. The report is written to ``idle_power.rpt`` in the run's folder and printed.

The target takes its inputs from make variables:

=======================  ==============================  ===============================================================
variable                 default                         use
=======================  ==============================  ===============================================================
``POWER_DEF``            ``build/flow/final.def``        routed layout
``POWER_SPEF``           ``build/flow/11_eco.spef``      extracted parasitics, estimated from placement when empty
``MAC_CELLS``            7                               size of the RTL and of the bench, which must match the netlist
``POWER_RUN``            ``idle-power``                  name of the run, printed in the report
``POWER_DIR``            ``build/verif/power``           folder of the run
``POWER_LIMIT``          15                              largest idle share of full load in %
``POWER_MIN_ANNOTATED``  95                              smallest share of pins with annotated activity in %, each window
``POWER_SRAM_MW``        3                               power of one SRAM in mW
``POWER_SEED``           1                               seed of the random start state
``POWER_THREADS``        4                               threads of the layout and power steps
=======================  ==============================  ===============================================================

To measure another layout, give its files and its size::

    make idle-power MAC_CELLS=14 POWER_DEF=path/final.def POWER_SPEF=path/11_eco.spef POWER_RUN=name \
      POWER_DIR=build/verif/power_name

A run takes about 6 minutes and 3 GB at 7 MAC cells, and 5 minutes and 4 GB at 14. The full-load window dumps
several GB of value changes, which pass through a pipe into a small counter and never reach the disk.

Windows
-------

Full load lasts from the first to the last source word of the workload frame (10,240 points at one point every
P = 56 / ``MAC_CELLS`` cycles). Idle starts once the results have been read and the ring has drained, with
``iter_done`` high and the clock running, and lasts 3 us. Each window is measured whole, so its figure is the mean
over the window. The window times come from the RTL run, and the check fails unless the gate-level run prints the
same times.

Results
-------

The figures below are from run power_windows_mac14, on the routed layout at ``MAC_CELLS`` = 14 after its timing ECO
(die 379.188 x 254.340 um, 126,995 cells without fill and taps), with its extracted parasitics, at commit 4f314b4
with local changes. The layout to be signed off, at the planned size of 7 MAC cells, is not measured here. The
windows were:

===========  =========  =========  ==================
window       from (ns)  to (ns)    annotated pins
===========  =========  =========  ==================
full load    3,302      32,542     494,107 of 494,123
idle         33,182     36,181     494,107 of 494,123
===========  =========  =========  ==================

The 16 pins without activity have no net in the netlist. Power at TT (0.70 V, 25 C), in mW:

==================  =========  =========
part                full load  idle
==================  =========  =========
clock network       15.481     2.791
sequential          31.528     1.701
combinational       41.329     0.000
leakage             0.240      0.371
standard cells      88.579     4.863
SRAMs (12 x 3 mW)   36         36
==================  =========  =========

Clock network, sequential and combinational are dynamic power, internal and switching. The clock network is the
clock buffers and clock gates, and the flops' own clock pins count as sequential. Leakage is that of all standard
cells. It depends on the state of each cell's inputs, which is why it is higher at idle. Idle standard-cell power is
5.49% of full load, against the limit of 15%.

The report of the run reads::

    window       from ns    to ns           annotated pins
    full load       3302    32542    494107/494123 99.997%
    idle           33182    36181    494107/494123 99.997%

    mW            clock network      sequential   combinational         leakage           total
    full load            15.481          31.528          41.329           0.240          88.579
    idle                  2.791           1.701           0.000           0.371           4.863

    Clock network, sequential and combinational are dynamic power (internal and switching), leakage is that of all three.
    SRAMs        12 x 3 mW = 36 mW, apart from the standard cells

    idle / full load  5.49%  (limit 15%)
    annotated pins    99.997%  (at least 95%)

    IDLE POWER PASS

To bring this section up to date, run ``make idle-power`` on the layout and take its figures from the lines of
``idle_power.rpt`` above, with the run, layout and commit from its first lines.

When the check fails
--------------------

The report ends in ``IDLE POWER PASS`` or ``IDLE POWER FAIL`` with the reasons. The check fails when:

- idle standard-cell power is over ``POWER_LIMIT`` percent of full load,
- either window annotates fewer than ``POWER_MIN_ANNOTATED`` percent of pins,
- more than 1% of nets have no extracted parasitics,
- the RTL or gate-level workload does not end in ``BENCH PASS``, or the gate-level windows differ from the RTL's,
- the value change dump ends inside a window or gives other windows than asked for,
- the layout, the parasitics or any report of a step is missing, or a step stops.

Accuracy
--------

The gate-level run has no delays, so glitches are not counted, and the power of a window is its mean, so a short
peak is not seen. SRAM power is the fixed figure above and not the
macro's own Liberty figure.
