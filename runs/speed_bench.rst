=====================================================================
Release 2.0's bench at 6.666 ns: the scenarios' clock, not the design
=====================================================================

This run was sign-off's bench of release 2.0, ``signoff run
signoff/lough_pmx_150.toml --only lock,design,bench -j 4``, at commit
c265ec2 with release 1.1's patched sources copied to
``build/speed_150/src``. Release 2.0's design description gives ``clk`` at
6.666 ns and ``pat_clk`` at 13.332 ns, and sign-off passes the bench
``+period_ns=6.666``, from which the bench derives both clocks. ``lock`` and
``design`` passed, and 8 of the 12 bench runs failed:

==================  ====================================================================
Run                 First failure at 6.666 ns
==================  ====================================================================
``x1``              ``edge_data 10008100, expected 10000100 (expected entry 531)``
``x2``              ``window 1 (expected entry 415) matches none of its 7 alternatives``
``modes``           ``window 1 (expected entry 217) matches none of its 7 alternatives``
``spi``             ``window 1 (expected entry 251) matches none of its 7 alternatives``
``link``            ``command tape late: tape entry 314 already played at wait for 301``
``resets``          ``command tape late: tape entry 1011 already played at wait for 942``
``bist``            ``window 2 (expected entry 2581) matches none of its 7 alternatives``
``mask``            ``mask window 1 (expected entry 254) ... misses the first load``
``workload``        Passed, ``bench_vector_cycles=2``
``scan``            Passed
``spi_reset``       Passed
``bist_fault``      Passed
==================  ====================================================================

Cause
=====

Each failure is a window of expected beats or a command tape that the
stimulus no longer meets, and ``x1``'s is one beat with channel 3's nibble
set where the scenario still expects it clear. The scenario generator,
``tests/cases/generate_scenarios.py``, sets ``CLK = 7.272`` and ``BEAT = 2 *
CLK`` as its bench timing, and from them works out the beat at which each
SPI write, pattern-clock step or reset takes effect and where each window of
expected beats begins. The bench plays the stimulus at its own clock, so at
6.666 ns these events meet the pattern stream at other beats than the
scenario expects.

The generator, the scenarios and the bench are locked with release 1.0's
RTL, so no file of them changes here. To show that the misses are the
scenarios' clock and not the design, the same signoff command ran on a
scratch copy of the sources in which the generator's ``CLK`` was 6.666 and
the scenarios were written again with the locked model. All 12 runs passed
there (``BENCH PASS`` in each log, ``bench_vector_cycles=2``).

Fix
===

Release 2.0's source copy runs the locked generator with ``CLK = 6.666``
(``flow/speed_150/rules.mk``, rule for ``build/speed_150/src/design.json``),
so sign-off's bench, the sustained x4 workload and the power activity all
run at 150 MHz on scenarios timed for 150 MHz. The rule stops when the line
``CLK = 7.272`` is not found. The locked files in the repository are
untouched, and ``signoff --only lock`` passes. Releases 1.0 and 1.1 still run
the scenarios at 7.272 ns.

Not checked
===========

The 150 MHz change plan and its review take the bench's period from
``+period_ns`` alone (finding S1) and did not name the generator's constant.
No scenario was written for a clock other than 7.272 ns and 6.666 ns.
