Release 1.3
===========

Release 1.3 is the ECO layout of commit a25e7d4: release 1.2's routed
layout with the Doppler class override (ECO record of release 1.3).

``make signoff`` ran on a clean clone of a25e7d4 with an empty build
folder. It rebuilt release 1.2's final DEF (sha256
8bded7535627e1c9ef3921119c51434dcf52a5e94e3976ef7dac319cbf45d3aa, as in the
clean clone of cd1392a that made release 1.2), built the ECO, and ran the
whole sign-off of ``signoff/agusan_slrx_eco1.toml`` with ``--record`` at
``-j 10`` (run signoff-a25e7d4)::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
            note: nets_rerouted = 538, with no bound
    SIGNOFF PASS agusan_slrx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its first invocation stopped at the sign-off step with ``SIGNOFF ERROR``:
the output folder held files of a run that had been ended earlier in the
same build folder. The folder was removed and ``make signoff`` ran again in
the same clone, with every stage up to date. The own checks then passed
but clock-duty and modeswitch-timed, which stay open:

::

    eco1-check-layout pass
    eco1-check-scan pass
    eco1-netsim pass
    eco1-modeswitch pass
    eco1-resets pass
    eco1-clock-duty FAIL, open in signoff/pending
    eco1-modeswitch-timed FAIL, open in signoff/pending
    eco1-views-check pass
    eco1-equiv pass

The ECO's final DEF of the clean clone equals that of the working tree
(sha256 76376ab4c66604b3647e...).

The release run, ``signoff run signoff/agusan_slrx_eco1.toml --release -j 6``
on that layout with its own ``--out``, started beside the own checks:

it ended in SIGNOFF PASS with the release bars, 30 checks passed and the
record equal (antenna, rebuilt, levels and faults not applicable), in
75 minutes::

    SIGNOFF PASS agusan_slrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3's default draw passed in ``make signoff``. The draws with
``--seed`` 1 and 2 started beside the release run were ended with the
session, so all four were run again later on the same clone of a25e7d4 and
its layout (``signoff run signoff/agusan_slrx_eco1.toml --only drc --seed N
-j 2``, each with its own ``--out``, four side by side, 47 to 50 minutes
each). All four passed with no marker of a judged rule::

    PASS  drc          3 of 3 items passed, 2823 s      (seed 1)
    PASS  drc          3 of 3 items passed, 2791 s      (seed 2)
    PASS  drc          3 of 3 items passed, 2932 s      (seed 3)
    PASS  drc          3 of 3 items passed, 2981 s      (seed 4)

The unjudged markers, in the 15 or 16 rules that stock blocks break too,
were 78,866, 78,027, 80,523 and 80,128. With the default draw of
``signoff-a25e7d4`` the five draws checked 312 distinct windows of the
die's 726 (runs/drc_windows.py: 146, then 68, 55, 25 and 18 new windows),
the same windows as release 1.2's draws.

Release 1.3's sign-off passed ``signoff lock`` when it was run. A clean
clone of a25e7d4 no longer passes it, because the
specification's lock now holds the RTL and cases with the class override,
which release 2.0 carries in its sources and release 1.3 only in its patch.
The layout, its records and these draws do not depend on the lock.

Figures of the targets not given above, from ``signoff-a25e7d4`` and its
own checks: sign-off power 63.33 mW in the fast mode at SS (macros 36.2,
sequential 11.0, combinational 10.8, clock 5.3, leakage 4.3 mW); the bench
span of 5,088 REs in 5,087 cycles (1.000 RE per lane per cycle) and 28
cycles of latency; no unknown control output after reset in 95,829 and
44,705 samples, and 72,804 and 172,876 in the ahb and patterns runs; every
hand-off view read back and agreeing within 1.5 ps.
