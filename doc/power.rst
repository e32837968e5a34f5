Power
=====

``montargis_icp`` draws most of its power in the standard cells of the datapath while a frame streams in, and
little once the frame is done, because every pipeline stage stops its own clock when no valid data enters it (see
:doc:`specification`, Clocks and resets). The requirement is that standard-cell power at idle, with the clock
running and no points, is at most 15% of standard-cell power at full load. Both figures are taken at TT from the
gate-level activity of the workload test at 625 ps. The twelve SRAMs are counted apart at 3.43 mW each, the figure that the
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
``POWER_SPEF``           ``build/flow/12_extract.spef``  extracted parasitics, estimated from placement when empty
``MAC_CELLS``            7                               size of the RTL and of the bench, which must match the netlist
``POWER_RUN``            ``idle-power``                  name of the run, printed in the report
``POWER_DIR``            ``build/verif/power``           folder of the run
``POWER_LIMIT``          15                              largest idle share of full load in %
``POWER_MIN_ANNOTATED``  95                              smallest share of pins with annotated activity in %, each window
``POWER_SRAM_MW``        3.43                            power of one SRAM in mW, 3 mW at 1.40 GHz scaled with the clock
``POWER_SEED``           1                               seed of the random start state
``POWER_THREADS``        4                               threads of the layout and power steps
=======================  ==============================  ===============================================================

To measure another layout, give its files and its size::

    make idle-power MAC_CELLS=14 POWER_DEF=path/final.def POWER_SPEF=path/12_extract.spef POWER_RUN=name \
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

The figures below are from ``make idle-power`` on the layout of run signoff_1600_05 (commit 5014b4b, release 2.1,
1,127 spare cells among its cells), with its extracted parasitics, at 625 ps. The windows were:

===========  =========  =========  ==================
window       from (ns)  to (ns)    annotated pins
===========  =========  =========  ==================
full load    2,963      54,232     383,123 of 384,145
idle         54,887     57,886     383,123 of 384,145
===========  =========  =========  ==================

The 1,022 pins that carry no activity are open outputs, most of them on spare cells.

Power at TT (0.70 V, 25 C), in mW:

=====================  =========  =========  ====================
part                   full load  idle       1.40 GHz, full load
=====================  =========  =========  ====================
clock network          9.723      3.060      8.535
sequential             22.100     2.059      16.422
combinational          22.919     0.000      19.764
leakage                0.130      0.195      0.084
standard cells         54.872     5.315      44.806
SRAMs                  41.16      41.16      36 (12 x 3 mW)
=====================  =========  =========  ====================

Clock network, sequential and combinational are dynamic power, internal and switching. The clock network is the
clock buffers and clock gates, and the flops' own clock pins count as sequential. Leakage is that of all standard
cells. It depends on the state of each cell's inputs, which is why it is higher at idle. Idle standard-cell power is
9.69% of full load, against the limit of 15%. Against release 1.2 at 714 ps (run signoff_mac7_04), full load rose
by 10.07 mW, 22%: 14% from the clock alone, and the rest from the 1,747 added flops of the deeper pipeline and the
clock tree that reaches them, less what the isolated entry adders of the MAC cells and the smaller roots of the
gated clock nets save (runs/power_1600.rst). Idle rose by 1.22 mW, mostly in the clock network and in the 112
entry-select copies, which are clocked on every cycle.

The report of the run reads::

    run          idle-power, commit b1ca5f5
    layout       build/flow/final.def
    parasitics   build/flow/12_extract.spef (156 drivers without parasitics, 1022 open outputs apart)

    window       from ns    to ns           annotated pins
    full load       2963    54232    383123/384145 99.734%
    idle           54887    57886    383123/384145 99.734%

    mW            clock network      sequential   combinational         leakage           total
    full load             9.723          22.100          22.919           0.130          54.872
    idle                  3.060           2.059           0.000           0.195           5.315

    SRAMs        12 x 3.43 mW = 41.16 mW, apart from the standard cells

    idle / full load  9.69%  (limit 15%)
    annotated pins    99.734%  (at least 95%)

    IDLE POWER PASS

The report names commit b1ca5f5 because the clone was moved on to it while the check ran. The commits after 5014b4b
change only the sign-off configuration, the tool notes and runs/signoff.csv, none of them an input of the check. With
the SRAMs the block draws 96.0 mW over the full-load window by this count. Sign-off's own power check on the same
layout reads 104.2 mW against the goal of 106 mW: it adds the SRAMs' Liberty pin power (8.75 mW) to their 41.16 mW
and counts the clock network, sequential and combinational parts as 9.73, 21.68 and 22.92 mW. Its static drop is
2.02% on VDD and 2.07% on VSS.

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
