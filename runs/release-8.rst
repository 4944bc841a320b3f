release-8: release run of release 1.2.2
=======================================

``signoff run signoff/prbx.toml --release -j 8`` in the clean clone of commit 97014ad, on signoff-13's build and
with the runs/signoff.csv that signoff-13 wrote, about 55 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff-13's (setup +41.5 ps at SS, hold +10.8 ps at FF, power 44.64 mW). The release bars
left nothing open: signoff/pending holds no prbx row.
