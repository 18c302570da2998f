.. ---------------------------------------------------------------------------
.. held_dispatch_limit.rst -- bench of releases 3.0 and 3.1, new held dispatch bound
.. ---------------------------------------------------------------------------

=======================================
Bench runs with the held dispatch bound
=======================================

The reference model bounds the dispatches that the formatter still starts
after ``rst_fab_n`` falls (Interface Specification, section 9). Up to this
change it accepted any number of them within 10 ns of the pin. It now
accepts a start up to 9 ns after the pin, counts the dispatches started
after the pin, clears the count at every clear, and fails a dispatch beyond
the fourth (testbench README, section 5). The model in ``model/`` is the
locked copy with this change, and nothing else in it changed.

1. Runs
=======

The model was copied at commit ``617acf4``, whose ``rtl/`` is that of
release 3.0. The release 3.1 patch applied to that tree without fuzz (one
hunk of the model at an offset of two lines, one of the bench at an offset
of one). The sign-off command's lock, design and bench checks then ran on a
checkout of ``617acf4``, the two release 3.0 configurations side by side
and then the two release 3.1 ECO configurations, whose bench is the patched
copy with the serial and serial_toggle steps::

   signoff run signoff/NAME.toml --only lock,design,bench --out build/i30/NAME

The results are given in the following table.

=====================  ==========  ===========  ======================  ==============
Configuration          Release     Lock         Bench                   Time of bench
=====================  ==========  ===========  ======================  ==============
skipjack_kle           3.0         3 of 3       16 of 16 runs passed    958 s
skipjack_kle_1ghz      3.0         3 of 3       16 of 16 runs passed    981 s
skipjack_kle_eco       3.1         2 of 2       16 of 16 runs passed    1,017 s
skipjack_kle_1ghz_eco  3.1         2 of 2       16 of 16 runs passed    1,017 s
=====================  ==========  ===========  ======================  ==============

The launch figures equal those of the release 3.0 sign-off: 3.428 and
3.449 cycles at the 64-cycle trip and 3.691 and 3.688 cycles at the
80-cycle trip, for 800 MHz and 1.0 GHz. No run started a fifth dispatch
after a fabric reset or one later than 9 ns after the pin, since the model
fails either.

2. Not run
==========

Coverage, mutants and the layout checks were not run with the new model,
and the bench logs do not print how many dispatches started after each
reset, so the margin to the bound of four is not known from these runs.
