Mutants: first run
==================

``signoff run signoff/texture_cache.toml --only
lock,design,bench,coverage,mutants`` on commit f41293c: coverage passed
(90% of lines and branches), and the benches caught 24 of 30 mutants over
all modules (80%, at least 85% needed) and 18 of 20 in control logic.

Survivors and what followed:

=========================================== ===========================================
survivor                                    answer
=========================================== ===========================================
STATUS hold relay bit 6 stuck at 0           cold start must now show the hold of all
                                             eight banks
tag compare bit 10 stuck at 0                blocks one tag bit apart must each be
                                             fetched (formats)
PLRU victim choice inverted                  open: the interface does not fix the tree
two PLRU touch conditions stuck at 1         open: as above
reset of the hub's east credit register      open: needs a core reset while an L2
                                             credit is in the hub's pipeline
=========================================== ===========================================

Both new checks were seen to fail on their mutant.
