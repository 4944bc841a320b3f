release-6: release run of release 1.2.1
=======================================

``signoff run signoff/prbx_eco.toml --release -j 5 --out build/signoff/release-eco`` on signoff-12's build (clean
clone of commit dd53dff), started once signoff-12's ECO layout was complete and while its sign-off runs went on, so
that at most two sign-off runs shared the machine::

    SIGNOFF PASS prbx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 19 of 19 figures against runs/signoff.csv (signoff-12's, equal to signoff-11's), and the
goals 11 of 11. Setup +13.6 ps at SS, hold +10.4 ps at FF, power 44.82 mW, mutants 27 of 30 and 19 of 20. The run
took 2 h 38 min beside signoff-12 and other jobs.
