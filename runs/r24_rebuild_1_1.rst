R24: release 1.1 rebuilt on a new machine, commit 04aa477
=========================================================

The machine of R23 was replaced, and its build folder went with it. R24 ran
``make finish`` in ``/work/main`` at commit 04aa477, whose release 1.1 files
equal those of commit 46176a6, with ``build/`` a link to an empty folder, from
21:32 to 22:33 UTC on four threads (eight in detailed routing). The final DEF
has the SHA-256 ``059e8e20a5e49baf...`` of R22 and R23, so the flow repeats
exactly on this machine.

``signoff run signoff/gftt.toml`` on that database then gave, from 00:15 to
00:30 UTC::

    SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of ``runs/signoff.csv`` unchanged: setup +52.25 ps at SS,
hold +10.31 ps at FF, 77.104 mW, 7,895.5 um2 of standard cells and
365,700 um of wire. The own checks were not rerun on this database, since it
equals R23's. The ECO of release 1.2 starts from this database.
