Whole sign-off run of the late change, not finished
===================================================

``signoff run signoff/foehn_dec_eco.toml --record`` was started at commit
02eb8a3 at 04:33, alone, on the late change that ``make views`` built from
b05a501 on the 1.1 base (run record 20). It had not ended at 10:25, when
the session had to land, so it has no verdict and wrote nothing to
``runs/signoff.csv``. The rows of the late change there are still those of
release 1.0.

By then 23 checks had passed and 3 were not applicable (rebuilt, antenna
and levels aside, which had not printed)::

    PASS  frozen       6 of 6 items passed, 1926 s
            note: pins: frozen.except allows 329 changes
    PASS  mutants      2 of 2 items passed, 2265 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 3746 s
    PASS  rtl          7 of 7 items passed, 5734 s
    PASS  slack        45 of 45 items passed, 7135 s
    PASS  corners      11 of 11 items passed, 7138 s
    PASS  ir           2 of 2 items passed, 14970 s

The others that passed were lock, size, design, bench, placement,
structure, coverage, grid, equiv, crossings, power, drc, lvs, electrical,
parasitics and macros. The mutant draw with the revision bench caught 28
of 30 and 18 of 20, with the same two survivors of each draw as the base
(run record 19). The workload gave 1.622 relaxations a cycle, as on the
base. The drop analysis logs give a worst static drop of 12.0 mV on VDD and
14.8 mV on VSS (1.71% and 2.11% of 0.7 V) at 162 mW.

Not reached: clocks, sdc, constrained, exceptions, routing and the goals.
The audits ran one after the other here, shift then func, about two hours
each, where the base's ran side by side. The func audit was about half
done at 10:21, by the length of its table against the shift audit's, and
the routing check's strips were still queued.
