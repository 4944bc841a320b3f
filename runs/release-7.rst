release-7: release run of release 1.2
=====================================

``signoff run signoff/prbx.toml --release -j 5 --out build/signoff/release-base`` on signoff-12's build (clean
clone of commit dd53dff, route-11 rebuilt byte for byte), started once signoff-12's base sign-off run had ended and
release-6 was the only other sign-off run on the machine::

    SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 19 of 19 figures against runs/signoff.csv, and the goals 6 of 6. Setup +25.3 ps at SS,
hold +10.4 ps at FF, power 44.82 mW, mutants 27 of 30 and 19 of 20, as in signoff-8 and release-4. The run took
1 h 33 min. It replaces release-5, which the out-of-memory killer stopped in the previous round.
