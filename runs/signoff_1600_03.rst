Sign-off run signoff_1600_03: one router violation left by the ECO
===================================================================

``make signoff SIGNOFF_JOBS=6`` from a clean checkout of commit b03a51c, the first with the entry isolation of the
MAC cells and the gated-net roots sized by load (runs/power_1600.rst). The clone lay outside the project's usual
folder, so sign-off found no locked files beside it and reported the lock item as not applicable (N/A, nothing
compared)::

    PASS  power        4 of 4 items passed, 1576 s
    PASS  ir           2 of 2 items passed, 2327 s
    FAIL  routing      5 of 6 items passed, 2691 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_band_buffer.g_row_parity[0].g_column_parity[0].g_field[0].u_sram.u_macro and u_band_buffer._01825_ at 52.590 115.407 um
    PASS  mutants      2 of 2 items passed, 4015 s
            note: survivor 9 (all): rtl/icp_control.sv:65: u_control.rst stuck at 0 in '!rst', in the logic of u_control.start_event
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL montargis_icp_1600 (not signed off): 27 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

Everything else passed, the three power items among them: 103.29 mW on the workload (goal 106 mW), a static drop of
2.01% (limit 2.5%), setup +17.0 ps at SS, hold +5.2 ps at FF, 15,488.2 um2 of cells, 86,513 synthesized cells with
19,450 registers, mutants 29 of 30 (the known survivor) and 20 of 20. The run was stopped during the project checks,
once the cause was known; the clock check had passed (insertion up to 326.7 ps, skew 39.5 ps) and so had the slice
check (0.000 um).

Cause
-----

The violation was in the flow's own reports, which no step read. The ECO's second round had padded hold at an SRAM
write-data pin with a delay cell and routed its net down the SRAM's west edge on M3, with a 0.18 um M2 jog beside
the macro's M2 obstruction. The router reported it and kept it::

    reports/11_eco_round2.drc.rpt
    violation type: Metal Spacing
        srcs: net:u_band_buffer._01825_ inst:u_band_buffer.g_row_parity\[0\].g_column_parity\[0\].g_field\[0\].u_sram.u_macro
        bbox = (52.5830, 115.3980) - (52.5960, 115.4160) on Layer M2

The project's ``make route-check`` reads these reports and would have failed on it, but ``make signoff`` does not
run that step.

Fix
---

Commit 48948cb: after each ECO round's detailed routing, the wires of every net in the router's report are taken
up, the nets are routed again, up to three passes, and the ECO stops if a violation is left. On the same layout
the net routed clean in the first pass::

    eco: 1 nets with router violations routed again, pass 1: u_band_buffer._01825_
    check_route: 0 router violations in build/flow/reports/11_eco_round3.drc.rpt
    check_route: worst setup slack 17.0 ps, worst hold slack 5.2 ps
    check_route: PASS

The next sign-off (signoff_1600_04) was made from a clean checkout in the project's folder, so that the lock item
compares the locked files.
