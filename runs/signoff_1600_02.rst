Sign-off run signoff_1600_02 and power probe ir_1600_01
=======================================================

``make signoff SIGNOFF_JOBS=6`` on the build of commit 74c453c, which places every pin from release 1.2's
pin-and-outline DEF (the layout was rebuilt from the floorplan for it), both modes at SS, TT and FF::

    PASS  frozen       4 of 4 items passed, 136 s
    PASS  slack        36 of 36 items passed, 563 s
    PASS  drc          3 of 3 items passed, 3640 s
    PASS  mutants      2 of 2 items passed, 3749 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF OPEN montargis_icp_1600 (not signed off): 26 passed; open: power, ir, goals;
    not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +17.0 ps (func, SS), hold +5.2 ps, 15,462.7 um2 of cells, 96,248 placed cells (86,153
synthesized, 19,338 registers), utilization 65.4%, port-register skew 10.6 ps, 938,650 um of wire, mutants 29 of 30
and 20 of 20, lines 100% and branches 99.47%. The frozen check found no change to the ports, pins, pin order and
outline against release 1.2's layout. The project's checks on the same layout passed: clock insertion 303.2 to
335.7 ps and skew 32.5 ps, slice sites 0.000 um, spares within 43.1 um (island and ``clk_core`` flop) and 36.9 um
(``clk_ring`` flop), 16 chains flushed, 94.97% of flops gated, 5.87% SLVT, reset from X, and idle power 8.09% of
full load (57.758 and 4.674 mW of standard cells at TT).

Power and static drop
---------------------

The three open items have one cause. The locked limits name the workload run ``test=workload``, while every bench
run of the grade carries ``+period_ns=0.625`` and is named with it, so the power check finds no run::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.625, ...

To measure them, sign-off's power and ir checks were run on the same layout (run ir_1600_01) under a scratch
configuration made for the purpose and deleted afterwards: the grade's configuration with a copy of the locked
limits in which the workload reads ``test=workload,period_ns=0.625``, nothing else changed::

    PASS  power        4 of 4 items passed, 684 s
            total: 107.1 mW on the run test=workload,period_ns=0.625, mode func, corner TT
    PASS  ir           2 of 2 items passed, 911 s
            drop/VDD: 1.993 % (at most 2.5), 14 mV at clkbuf_leaf_62_clk_core (144.342, 5.13)
            drop/VSS: 1.8687 % (at most 2.5), 13.1 mV at u_jacobian.late_unit[0].unit_b[24]$_DFF_P_ (123.795, 37.26)

Of the 107.1 mW, 49.9 mW are the SRAMs (41.2 mW of the limits' 3.43 mW each and the rest from their Liberty pins),
10.4 mW the clock network, 21.2 mW sequential and 25.7 mW combinational. The goal of 106 mW is missed by 1.1 mW. The
goal allows the energy per point of the 1.40 GHz goal and 5% for added registers; the grade added 1,635 flops
(9.2%), and with their clock they take more than the 5%. Release 1.2 drew 88.28 mW at 714 ps, 100.9 mW when scaled
to 625 ps. No second attempt at the power was made in this run. The items stay in tb/pending with these figures.
