release-9: release run of release 1.2.3
=======================================

``signoff run signoff/prbx.toml --release -j 8 --out build/signoff/prbx-release`` in the clean clone of commit
65ba7a1, on signoff-14's build and with the runs/signoff.csv that signoff-14 wrote, 64 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff-14's (setup +26.7 ps at SS, hold +10.2 ps at FF, power 44.83 mW, mutants 86.7% and
95%). The release bars left nothing open: signoff/pending holds no prbx row.
