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

DRC draws with ``--seed`` 1 and 2 were started beside it, each with its
own ``--out``, and had not ended when this record was written; seeds 3 and
4 were not run. Release 1.3's default draw passed in ``make signoff``.
