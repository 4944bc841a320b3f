release-4: release run of release 1.2
=====================================

``signoff run signoff/prbx.toml --release -j 5 --out build/signoff/release`` on signoff-8's build (clean clone of
commit 526de0c, route-11), after signoff-8 had written runs/signoff.csv::

    SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 19 of 19 figures against runs/signoff.csv, and the goals 6 of 6. The deck ran on 143 of the
die's 714 windows (the command's own sample).
