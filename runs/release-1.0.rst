Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
3680d07 (tag ``v1.0``), with an empty build folder. The release bars allow no
open item, and the run's figures were held to ``runs/signoff.csv`` of the
clean-checkout run, which the sign-off command's ``record`` check passed for
both outlines. The make target took 42 minutes on 8 cores and ended with
``signoff: both outlines signed off, own checks pass``::

    SIGNOFF PASS tomato_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layouts are the same as in the clean-checkout run (final DEF checksums
0fb3c0ec and d80a8f57), and so is every figure: setup +55.8 and +59.2 ps at
SS, hold +14.0 and +13.2 ps at FF, utilization 50.22% and 52.89%, static
drop 1.62% and 1.63%, 0 router violations and 0 judged DRC markers, 29 of 30
mutants caught. The run record "Clean-checkout sign-off of both outlines"
gives the rest. The own checks passed on both layouts and failed on each bad
input, and the views of both outlines were built and read back::

    readback: base PASS, 0 faults; largest differences SS -1.05 ps over 1936 figures, FF -0.77 ps over 1936 figures
    readback: narrow PASS, 0 faults; largest differences SS -4.39 ps over 1936 figures, FF -1.42 ps over 1936 figures

Not run or not judged: as in the clean-checkout run. The DRC deck of the
release run, too, covered 80 of the die's 400 windows. Three more draws of
80 windows on the base outline (``signoff run signoff/tomato_sra.toml --only
drc --seed N`` for N = 2, 3, 4) and one on the revision (seed 2), on the same
layouts, found no judged marker either. How far the draws overlap was not
computed, so part of the die may still be unchecked by the deck.
