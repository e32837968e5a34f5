Sign-off run signoff_1600_01, the first full pass of the 1.60 GHz grade
=======================================================================

``make signoff SIGNOFF_JOBS=8`` on the layout of commit c2f491a (the flow of trial_1600_11, rebuilt at the default
eight threads, with the same result), both modes at SS, TT and FF. The verdict::

    SIGNOFF FAIL montargis_icp_1600 (not signed off): 25 passed; failed: frozen, power, ir, goals;
    not applicable: antenna, rebuilt, levels, faults, record

Timing, area and function passed: setup +17.0 ps (func, SS; goal 15 ps), hold +5.1 ps, 15,516.0 um2 of standard
cells (goal 16,000 um2), die 88,533.6 um2, clock insertion 288 ps and skew 42.0 ps at SS, port-register skew
15.6 ps, utilization 65.5%. Bench 16 of 16 (125 points per kcycle), gate simulation 24 of 24, equivalence, RTL
comparison, crossings, electrical, routing, LVS and DRC passed. Mutants: 29 of 30 caught, with one equivalent
survivor (the reset term of the START edge detector, as in release 1.2), 20 of 20 in control. Lines 100%, branches
99.47%. Synthesis 86,153 cells with 19,338 registers; 97,262 placed cells.

Failures
--------

Frozen pins and pin order::

    fail pins: 323 changes: iter_done (was M5 194.256 0.0 ..., is M5 189.072 0.0 ...), ring_in_data[0] ...
    fail pin_order: 262 changes: clk_core (was bottom edge after ring_out_data[12], is ... after ring_out_data[10]) ...

The flow still placed the pins by edge constraints and put the scan pins at the ends of their chains, which moved
with the new placement. Commit 74c453c places every signal pin from the pin-and-outline DEF of release 1.2 instead.

Power, static drop and the power goal::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.625, ...
    error power_mw: this run measured no figure power_mw

The locked limits name the workload run ``test=workload``. Every bench run of the grade carries
``+period_ns=0.625``, so the workload's run is named ``test=workload,period_ns=0.625`` and the check finds no run
of that name. A run named ``test=workload`` would run at the testbench's default period of 714 ps, which the power
check refuses (it runs the clock at the SDC's period). The configuration may not set another workload, so both
items and the goal stay open in tb/pending with this reason. The figures are measured by ``make idle-power`` on the
same window, and by sign-off's own power and IR checks under a scratch configuration outside the repository whose
only difference is the workload's name (run ir_1600_01).
