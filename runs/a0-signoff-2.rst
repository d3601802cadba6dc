A0 sign-off 2: SIGNOFF PASS on the layout of route 9
=====================================================

Commit f802482 (the flow and layout of commit 2adfa3f, run route 9, in
``build/flow``; ``signoff/pending`` empty since commit e1a02ef). Command::

    make signoff-a0 SIGNOFF_FLAGS=--record

which ran ``signoff run signoff/tme_a0.toml -j 8 -D build=build/flow --out
build/signoff --record`` in 69 minutes. It ended **SIGNOFF PASS tme_a0: 28
passed** (frozen, antenna, rebuilt, levels, faults and record not applicable).
The excerpt is ``signoff-excerpt.txt``; the figures are the ``tme_a0`` rows of
``signoff.csv``: setup slack 69.1 ps at 1041.6 ps, hold 12.6 ps, power 85.8
mW, die 77,942 um2, 63,711 cells after synthesis, spread-bin interval 4.616
cycles.

The same layout's first run (``a0-signoff-1.rst``) had failed only on the
stale pending row; ``make signoff-all``'s own checks (measurements, scan
shift test, four-state reset simulation, IR per rail) passed on it.
